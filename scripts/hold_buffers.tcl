# Hold-repair buffers against the standard-cell area

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit_pct 8.0

# Hold repair names each buffer it inserts hold<N>. Fill, decap and antenna
# cells are left out of the cell area, so the share is the larger one.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters [dict create]
set faults {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master isFiller] || [$master getType] eq "CORE_ANTENNACELL"} continue

  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue

  set name [$master getName]
  if {![string match sg13g2_buf_* $name]} {
    lappend faults "[$inst getName] is a $name, not a buffer"
  }
  dict incr hold_masters $name
  set hold_area [expr {$hold_area + $area}]
  incr hold_count
}

set share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 100.0}]
puts [format "Standard-cell area: %.1f um2" $cell_area]
set kinds [lmap {name count} $hold_masters {format "%d %s" $count $name}]
puts [format "Hold buffers: %d, %.1f um2" $hold_count $hold_area][expr {$hold_count > 0 ? " ([join $kinds {, }])" : ""}]
puts [format "Hold buffer share: %.2f%% of the cell area, limit %.1f%%" $share $limit_pct]
foreach fault $faults {
  puts "FAIL $fault"
}
if {$cell_area == 0 || $share >= $limit_pct || [llength $faults] > 0} {
  puts "Hold buffers: FAIL"
  exit 1
}
puts "Hold buffers: PASS"
