# Hold between the clk and hclk trees in one mode and corner
#   LIBS=... LAYOUT_ODB=... SPEF=... SDC=... openroad -exit -no_init scripts/clock_pair_hold.tcl

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Root delay stages of each tree
foreach clock {clk hclk} {
  set stages [get_cells ${clock}_root_delay_*]
  puts [format "%s root delay stages: %d" $clock [llength $stages]]
}

# Worst hold between the trees' registers, both ways
foreach {from to} {clk hclk hclk clk} {
  set launch [all_registers -clock $from -edge_triggered -clock_pins]
  set capture [all_registers -clock $to -edge_triggered -data_pins]
  puts "hold from $from registers to $to registers:"
  report_checks -path_delay min -from $launch -to $capture -digits 3 -group_path_count 3 -endpoint_path_count 1 -format end
}
