# Worst path to every timing endpoint of a routed layout, one line each

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(LAYOUT_DEF)
read_spef $::env(SPEF_FILE)

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

set limit $::env(SLACK_LIMIT)
set channel [open $::env(ENDS_FILE) w]
puts $channel "check\tslack_ns\tstart\tend\tclock\tend_kind"

# One path per endpoint in each check, the worst first
foreach check {max min} {
  set ends [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $limit -sort_by_slack]
  foreach end $ends {
    set path [$end path]
    set start [get_full_name [[$path start_path] pin]]
    set pin [$end pin]
    set end_name [get_full_name $pin]
    if {[$end is_path_delay]} {
      set kind path_delay
    } elseif {[$end is_check]} {
      set kind [$end check_role]
    } elseif {[$end is_output_delay]} {
      set kind output
    } elseif {[$end is_gated_clock]} {
      set kind gating
    } else {
      set kind other
    }
    set clock [$end target_clk]
    set clock_name [expr {$clock in {"" NULL} ? "-" : [get_name $clock]}]
    puts $channel [format "%s\t%.4f\t%s\t%s\t%s\t%s" $check [expr {[$end slack] * 1e9}] $start $end_name $clock_name $kind]
  }
  puts "[llength $ends] endpoints of the $check check"
}
close $channel
