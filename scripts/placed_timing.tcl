# Setup and hold of a placed layout in one mode and corner, on placement
# parasitics and ideal clocks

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
source $::env(RC_FILE)
estimate_parasitics -placement

set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
foreach check {max min} name {setup hold} {
  set wns [expr {min(0.0, [worst_slack -$check])}]
  set tns [total_negative_slack -$check]
  set failing [llength [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
  puts [format "PLACED %s %s %s worst %.3f ns, total %.3f ns, %d failing endpoints" $mode $corner $name \
    [worst_slack -$check] $tns $failing]
}

# The twelve worst ends of setup, one path each
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max [expr {[worst_slack -max] + 0.5}] -sort_by_slack]
set ends [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $ends]
foreach end [lrange $ends 0 11] {
  set path [$end path]
  puts [format "END %.3f %s -> %s" [expr {[$end slack] * 1e9}] \
    [get_full_name [[$path start_path] pin]] [get_full_name [$end pin]]]
}
