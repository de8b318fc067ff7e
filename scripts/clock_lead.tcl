# Macro clock lead and hold at the macro inputs

source [file join [file dirname [info script]] .. flow clock_arrival.tcl]

set macros [get_cells -filter "ref_name == $::env(SRAM_MASTER)" *]

# Lead window at the slow corner, the same at both levels, from the read data into the pin
# registers and the address, enable and data into the macros (doc/spec.rst).
# A lead outside it stops the flow. The limits can be overridden only to see
# the check fail.
set lead_min [expr {[info exists ::env(MACRO_LEAD_MIN)] ? $::env(MACRO_LEAD_MIN) : 0.90}]
set lead_max [expr {[info exists ::env(MACRO_LEAD_MAX)] ? $::env(MACRO_LEAD_MAX) : 1.50}]

foreach corner {slow fast} {
  set registers [register_arrival clk $corner]
  puts [format "Macro clock lead, %s corner, clk registers at %.3f ns" $corner $registers]
  puts [format "  hclk registers at %.3f ns" [register_arrival hclk $corner]]
  set leads {}
  foreach macro $macros {
    set line [format "  %-40s" [get_full_name $macro]]
    foreach pin {A_CLK B_CLK} {
      set arrival [clock_arrival [get_pins -of_objects $macro -filter "lib_pin_name == $pin"] $corner]
      lappend leads [expr {$registers - $arrival}]
      append line [format "  %s %.3f lead %.3f" $pin $arrival [expr {$registers - $arrival}]]
    }
    puts $line
  }
  set lead_low [tcl::mathfunc::min {*}$leads]
  set lead_high [tcl::mathfunc::max {*}$leads]
  puts [format "  lead from %.3f to %.3f ns" $lead_low $lead_high]
  if {$corner eq "slow"} {
    set window_failed [expr {$lead_low < $lead_min || $lead_high > $lead_max}]
    puts [format "  window %.2f to %.2f ns: %s" $lead_min $lead_max [expr {$window_failed ? "FAIL" : "pass"}]]
  }

  foreach group {A_DIN A_BM A_ADDR B_ADDR} {
    set pins [get_pins -of_objects $macros -filter "lib_pin_name =~ ${group}*"]
    with_output_to_variable text {report_checks -path_delay min -to $pins -scene $corner -digits 3}
    if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
      set slack "no path"
    }
    puts "  worst hold slack at $group: $slack"
  }

  # Setup into the macros and out of them
  set inputs [get_pins -of_objects $macros -filter "direction == input && lib_pin_name !~ *CLK && lib_pin_name !~ *BIST*"]
  with_output_to_variable text {report_checks -path_delay max -to $inputs -scene $corner -digits 3}
  regexp {(-?[0-9.]+)\s+slack} $text -> slack
  puts "  worst setup slack at the macro inputs: $slack"
  set outputs [get_pins -of_objects $macros -filter "direction == output"]
  with_output_to_variable text {report_checks -path_delay max -through $outputs -scene $corner -digits 3}
  regexp {(-?[0-9.]+)\s+slack} $text -> slack
  puts "  worst setup slack from the macro outputs: $slack"
}

if {$window_failed} {
  utl::error FLW 733 [format "Macro clock lead outside %.2f to %.2f ns at the slow corner" $lead_min $lead_max]
}
