# Picture of the ECO's new cells, highlighted in the routed layout around them

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set left ""
foreach inst [$block getInsts] {
  if {![string match eco1* [$inst getName]]} continue
  set box [$inst getBBox]
  if {$left eq ""} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
  }
  set left [expr {min($left, [$box xMin])}]
  set bottom [expr {min($bottom, [$box yMin])}]
  set right [expr {max($right, [$box xMax])}]
  set top [expr {max($top, [$box yMax])}]
}
if {$left eq ""} {
  error "no ECO cell in $::env(LAYOUT_DEF)"
}

# A view 40 um wider than the new cells on every side
set dbu [$block getDbUnitsPerMicron]
set margin [expr {40 * $dbu}]
gui::select -type Inst -name eco1* -highlight 0
save_image -area [list [expr {($left - $margin) / double($dbu)}] [expr {($bottom - $margin) / double($dbu)}] \
  [expr {($right + $margin) / double($dbu)}] [expr {($top + $margin) / double($dbu)}]] \
  -width 900 -display_option {Misc/* false} $::env(PICTURE)
