# Verilog netlist of a DEF, for simulation

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
write_verilog $::env(NETLIST)
