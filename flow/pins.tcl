# Pin regions from the macro rows

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set halo 40.0
set clearance 10.0

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    set box [$inst getBBox]
    lappend macros [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  }
}

# Rows around the main band
set south_top 0.0
set south_west $die_right
set north_bottom $die_top
set outer_y 0.0
foreach box $macros {
  lassign $box x0 y0 x1 y1
  if {$y0 < $die_top / 2} {
    set south_top [expr {max($south_top, $y1)}]
    set south_west [expr {min($south_west, $x0)}]
  } else {
    set north_bottom [expr {min($north_bottom, $y0)}]
    set outer_y [expr {max($outer_y, $y0)}]
  }
}
set outer {}
foreach box $macros {
  if {[lindex $box 1] == $outer_y} {
    lappend outer $box
  }
}
set outer [lsort -real -index 0 $outer]

# Clock in the middle of the band, at the root of its tree
set keepout_top [expr {$die_top / 3}]
set band_west [list [expr {$keepout_top + $halo}] [expr {$north_bottom - $halo}]]
set band_east [list [expr {$south_top + $halo}] [expr {$north_bottom - $halo}]]
set clock_y [expr {([lindex $band_west 0] + [lindex $band_west 1]) / 2}]

set west_gap [list [expr {[lindex $outer 0 2] + $clearance}] [expr {[lindex $outer 1 0] - $clearance}]]
set east_gap [list [expr {[lindex $outer 1 2] + $clearance}] [expr {[lindex $outer 2 0] - $clearance}]]
set test_span [list [expr {$die_right / 4 + $halo}] [expr {$south_west - $halo}]]

proc span {edge range} {
  return [format "%s:%.2f-%.2f" $edge [lindex $range 0] [lindex $range 1]]
}

set_io_pin_constraint -pin_names clk -region [span left [list [expr {$clock_y - 10}] [expr {$clock_y + 10}]]]
set_io_pin_constraint -pin_names {rst_n f2_*} -region [span left $band_west]
set_io_pin_constraint -pin_names {depth_*} -region [span right $band_east]
set_io_pin_constraint -pin_names {f1_*} -region [span top $west_gap]
set_io_pin_constraint -pin_names {h* irq} -region [span top $east_gap]
set_io_pin_constraint -pin_names {test_mode scan_*} -region [span bottom $test_span]

# Pins at release 3.0's places
# The outline is 3.0's, and the chip's routing to the block expects its pins
# where 3.0 put them, so each pin in the table is placed there. The pin
# placer then leaves it, and places only a pin that the table lacks.
set table [open [file join [file dirname [info script]] pin_places.txt]]
set fixed 0
foreach line [split [read $table] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  lassign $line name layer x y
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 752 "Pin $name of the table is not a port of the design"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  incr fixed
}
close $table
puts "Pins placed from the table: $fixed"
