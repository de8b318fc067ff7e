# Constraints as OpenSTA reads them on the routed netlist, written back out
#   LIBS=... NETLIST=... SDC="..." OUT=... sta -no_init -exit scripts/readback_sdc.tcl

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
write_sdc -no_timestamp -digits 4 $::env(OUT)

# Unclocked or unconstrained items
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
set text [string trim $text]
if {$text ne ""} {
  puts $text
  puts "FAIL check_setup on [join $::env(SDC) {, }]"
  exit 1
}
puts "PASS check_setup on [join $::env(SDC) {, }]"
