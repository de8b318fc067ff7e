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
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  }
}

# Rows around the main band
set south_top 0.0
set south_row {}
set south_west $die_right
set north_bottom $die_top
set outer_y 0.0
foreach box $macros {
  lassign $box x0 y0 x1 y1
  if {$y0 < $die_top / 2} {
    set south_top [expr {max($south_top, $y1)}]
    set south_west [expr {min($south_west, $x0)}]
    if {$y0 < $halo} {
      lappend south_row $box
    }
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

# Gaps of the outer north row, west to east
set north_gaps {}
for {set index 1} {$index < [llength $outer]} {incr index} {
  lappend north_gaps [list [expr {[lindex $outer [expr {$index - 1}] 2] + $clearance}] [expr {[lindex $outer $index 0] - $clearance}]]
}

# Test ports in the widest free span of the south edge east of the keep-out
set south_row [lsort -real -index 0 $south_row]
set test_spans [list [list [expr {$die_right / 4 + $halo}] [expr {$south_west - $halo}]]]
for {set index 1} {$index < [llength $south_row]} {incr index} {
  lappend test_spans [list [expr {[lindex $south_row [expr {$index - 1}] 2] + $clearance}] [expr {[lindex $south_row $index 0] - $clearance}]]
}
set test_span [lindex $test_spans 0]
foreach candidate $test_spans {
  if {[lindex $candidate 1] - [lindex $candidate 0] > [lindex $test_span 1] - [lindex $test_span 0]} {
    set test_span $candidate
  }
}

proc span {edge range} {
  return [format "%s:%.2f-%.2f" $edge [lindex $range 0] [lindex $range 1]]
}

set_io_pin_constraint -pin_names clk -region [span left [list [expr {$clock_y - 10}] [expr {$clock_y + 10}]]]
set_io_pin_constraint -pin_names {rst_n f2_*} -region [span left $band_west]
set_io_pin_constraint -pin_names {depth_*} -region [span right $band_east]
# The frame store in the west gap and the bus in the east one, where the
# register file sits. A bus pin in a gap further west had its input buffer
# placed at the register file, and the wire across the macro between them
# broke the antenna rule on Metal5.
set_io_pin_constraint -pin_names {f1_*} -region [span top [lindex $north_gaps 0]]
set_io_pin_constraint -pin_names {h* irq} -region [span top [lindex $north_gaps end]]
set_io_pin_constraint -pin_names {test_mode scan_*} -region [span bottom $test_span]

# Pins at a frozen level's places
# Where the outline is frozen, the chip's routing to the block expects its
# pins where the table puts them, so each pin in the table is placed there.
# The pin placer then leaves it, and places only a pin that the table lacks.
if {![info exists ::env(PIN_PLACES)]} {
  return
}
set table [open $::env(PIN_PLACES)]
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
