# Macro clock lead and hold at the macro inputs

source [file join [file dirname [info script]] .. flow clock_arrival.tcl]

set sram RM_IHPSG13_2P_512x32_c2_bm_bist
set macros [get_cells -filter "ref_name == $sram" *]

foreach corner {slow fast} {
  set registers [register_arrival clk $corner]
  puts [format "Macro clock lead, %s corner, clk registers at %.3f ns" $corner $registers]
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
  puts [format "  lead from %.3f to %.3f ns" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]

  foreach group {A_DIN A_BM A_ADDR B_ADDR} {
    set pins [get_pins -of_objects $macros -filter "lib_pin_name =~ ${group}*"]
    with_output_to_variable text {report_checks -path_delay min -to $pins -scene $corner -digits 3}
    if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
      set slack "no path"
    }
    puts "  worst hold slack at $group: $slack"
  }
}
