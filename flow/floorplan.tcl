# Keep-out, macro rows and scan flops

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set site_width [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]

# Fuse keep-out, rounded out to whole sites and rows
#
# The cells' Metal1 rails reach 0.22 um beyond their rows, so the first row
# above the keep-out must start at least that far above its edge. Where a
# third of the height falls on a row edge, as in 2.0's outline, this takes one
# more row.
set rail_overhang [expr {round(0.22 * $dbu)}]
set keepout_x [expr {[$core xMin] + int(ceil(([$die dx] / 4.0 - [$core xMin]) / $site_width)) * $site_width}]
set keepout_y [expr {[$core yMin] + int(ceil(([$die dy] / 3.0 + $rail_overhang - [$core yMin]) / $row_height)) * $row_height}]
odb::dbBlockage_create $block [$die xMin] [$die yMin] $keepout_x $keepout_y
foreach layer {Metal1 Metal2 Metal3 Metal4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] $keepout_x $keepout_y
}

# Wires on Metal2 to Metal4 crowd round the keep-out's corner, so the placer
# keeps cells 15 um off its edges where it can.
set keepout_halo [expr {15 * $dbu}]
set soft_halo [odb::dbBlockage_create $block [$die xMin] [$die yMin] \
  [expr {$keepout_x + $keepout_halo}] [expr {$keepout_y + $keepout_halo}]]
$soft_halo setSoft

# Rows give way to the keep-out
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_y || [$box xMin] >= $keepout_x} continue
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set y [$box yMin]
  set sites [expr {([$box xMax] - $keepout_x) / $site_width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $keepout_x $y $orient HORIZONTAL $sites $site_width
}

# Macros by name
set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_names [$inst getName]
  }
}
set macro_names [lsort -dictionary $macro_names]
set window [lsearch -all -inline -glob $macro_names *win_store*]
set first [lsearch -all -inline -glob $macro_names *f1_store*]
set vote [lsearch -all -inline -glob $macro_names *vote*]
if {[llength $window] != 6 || [llength $first] != 3 || [llength $vote] != 1} {
  utl::error FLW 701 "Expected 6 window, 3 first-frequency and 1 vote macro, found $macro_names"
}

set sram [[$block findInst [lindex $macro_names 0]] getMaster]
set macro_width [$sram getWidth]
set macro_height [$sram getHeight]
set halo [expr {40 * $dbu}]

# Macro rows of the level: a list of name, x, y and orientation
source $::env(MACRO_ROWS_TCL)

foreach {name x y orient} $places {
  place_macro -macro_name $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orient -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}

source [file join [file dirname [info script]] scan_swap.tcl]
