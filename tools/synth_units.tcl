# Trial synthesis with the units kept apart, for the area table of each unit

set out $::env(SYNTH_OUT)
file mkdir $out

read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_SLOW_LIB)
set channel [open $::env(DONT_USE_LIST)]
set excluded [split [string trim [read $channel]] "\n"]
close $channel
set_dont_use $excluded
read_lef $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEF)

# Units stay as modules, placed where they stand and timed with the whole design
set_keep_hierarchy -in_place {puw_regs puw_ctrl puw_f2_in puw_win_store puw_f1_in puw_f1_store
    puw_match puw_min_tree puw_warp puw_unwrap puw_vote puw_out puw_sad_lane}
set parameters [lmap assignment $::env(SYNTH_PARAMETERS) {list -parameter $assignment}]
read_rtl -top $::env(SYNTH_TOP) {*}[concat {*}$parameters] {*}$::env(RTL_FILES)

set_thread_count 4
set_reset_inputs {rst_n hresetn}
set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI} -per_port
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells sg13g2_slgcp_1

foreach sdc $::env(SYNTH_SDC) {
    read_sdc -read_dir /opt/signoff $sdc
}

synthesize
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
write_netlist $out/units.v
