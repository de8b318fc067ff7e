# Worst setup and hold slack into the changed registers, at one corner

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(LAYOUT_DEF)
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
read_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]

set ends [get_pins -of_objects [get_cells $::env(REGISTERS)] -filter "name == D"]
if {[llength $ends] == 0} {
  error "no D pin on $::env(REGISTERS)"
}
foreach {kind delay} {setup max hold min} {
  set path [lindex [find_timing_paths -to $ends -path_delay $delay] 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "%s %s: %s slack %.3f ns, %s to %s" $::env(CORNER) [file tail [file dirname $::env(LAYOUT_DEF)]] $kind $slack $start $end]
}
