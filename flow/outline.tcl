# Outline from the synthesized area

# The starting utilization counts standard cells and macros against the core
# less the fuse keep-out. The die is 1.5:1, the keep-out a quarter of its width
# by a third of its height, and the core sits one margin inside the die. We
# widen the die one site at a time until the free core holds the netlist at
# 52%, with the height rounded to whole rows.
set target_utilization 0.52
set aspect 1.5
set site_width 0.48
set row_height 3.78
set margin_x [expr {16 * $site_width}]
set margin_y [expr {2 * $row_height}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set needed_area [expr {($cell_area + $macro_area) / $target_utilization}]

proc outline_height {width aspect margin_y row_height} {
  set rows [expr {round(($width / $aspect - 2 * $margin_y) / $row_height)}]
  return [expr {2 * $margin_y + $rows * $row_height}]
}

# A level's outline is fixed at its RTL freeze, from the netlist of that day
# (FROZEN_DIE_WIDTH). The search below derived it, and from then on only the
# utilization follows the netlist.
set width [expr {$site_width * ceil(sqrt($needed_area * $aspect) / $site_width)}]
while {1} {
  set height [outline_height $width $aspect $margin_y $row_height]
  set core_area [expr {($width - 2 * $margin_x) * ($height - 2 * $margin_y)}]
  set keepout_area [expr {($width / 4 - $margin_x) * ($height / 3 - $margin_y)}]
  if {$core_area - $keepout_area >= $needed_area} break
  set width [expr {$width + $site_width}]
}
if {[info exists ::env(FROZEN_DIE_WIDTH)]} {
  if {abs($width - $::env(FROZEN_DIE_WIDTH)) > 0.001} {
    puts [format "Outline: this netlist would want a die %.2f um wide; the frozen outline stays" $width]
  }
  set width $::env(FROZEN_DIE_WIDTH)
}
set height [outline_height $width $aspect $margin_y $row_height]
set core_area [expr {($width - 2 * $margin_x) * ($height - 2 * $margin_y)}]
set keepout_area [expr {($width / 4 - $margin_x) * ($height / 3 - $margin_y)}]

set utilization [expr {($cell_area + $macro_area) / ($core_area - $keepout_area)}]
puts [format "Outline: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um, free core %.0f um2, utilization %.2f%%" \
  $cell_area $macro_area $width $height [expr {$core_area - $keepout_area}] [expr {100 * $utilization}]]

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $width $height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
