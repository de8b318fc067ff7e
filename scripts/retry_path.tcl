# Retry decision path at the slow corner, in one cycle and without exceptions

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

# Parasitics
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
} else {
  source $::env(RC_FILE)
  estimate_parasitics -placement
}
if {$::env(PROPAGATED_CLOCKS)} {
  set_propagated_clock [all_clocks]
}

set failures 0
proc fault {text} {
  incr ::failures
  if {$::failures <= 20} {
    puts "FAIL $text"
  }
}

# Ends of the path
set residuals [get_cells *u_unwrap.residual_q*]
set macros [get_cells -filter "ref_name == $::env(SRAM_MASTER)" *u_win_store.*]
set port_b [get_pins -of_objects $macros -filter "name == B_MEN || name =~ B_ADDR*"]
set period [get_property [get_clocks clk] period]
puts "Residual registers: [llength $residuals], window macros: [llength $macros], port-B pins: [llength $port_b]"
set address_bits [llength [get_lib_pins $::env(SRAM_MASTER)/B_ADDR\[*\]]]
if {[llength $residuals] == 0 || [llength $macros] != 6 || $address_bits == 0 || [llength $port_b] != 6 * ($address_bits + 1)} {
  fault "the path's registers or pins are missing from the layout"
}

# The path by structure alone, so that an exception cannot hide any of it
set retry_pins {}
set pairs 0
foreach pin $port_b {
  set starts {}
  foreach cell [get_fanin -to $pin -flat -only_cells -startpoints_only -trace_arcs all] {
    if {[string match *u_unwrap.residual_q* [get_full_name $cell]]} {
      lappend starts $cell
    }
  }
  if {[llength $starts] > 0} {
    lappend retry_pins [list $pin $starts]
    incr pairs [llength $starts]
  }
}
set names [lsort -unique [lmap entry $retry_pins {get_property [lindex $entry 0] lib_pin_name}]]
puts "On the path: [llength $retry_pins] port-B pins ([join $names {, }]), $pairs register-to-pin pairs"
if {[llength $retry_pins] == 0} {
  fault "no port-B pin is reached from the residual registers"
}

# Worst path in full
report_checks -path_delay max -from $residuals -to [lmap entry $retry_pins {lindex $entry 0}] \
  -format full_clock_expanded -fields {fanout} -digits 3

# The capture edge is the required time without the clock's latency and the
# library check. Uncertainty and pessimism removal stay in it, but both lie far
# below half a period, while a multicycle path moves the edge by whole periods.
proc capture_edge {end} {
  set check [expr {[$end check_role] eq "hold" ? -[$end margin] : [$end margin]}]
  return [expr {([$end data_required_time] + $check - [$end target_clk_delay]) * 1e9}]
}

# Every register-to-pin pair on its own, in setup and in hold
set worst [dict create max "" min ""]
foreach entry $retry_pins {
  lassign $entry pin starts
  foreach start $starts {
    set pair "[get_full_name $start] to [get_full_name $pin]"
    foreach {delay wanted} [list max $period min 0.0] {
      set end [lindex [find_timing_paths -path_delay $delay -from $start -to $pin] 0]
      if {$end eq ""} {
        fault "$pair: no timed $delay path"
        continue
      }
      if {[$end is_path_delay]} {
        fault "$pair: a delay bound replaces the clock"
      }
      set edge [capture_edge $end]
      if {abs($edge - $wanted) > $period / 2} {
        fault "$pair: $delay check at [format %.3f $edge] ns, not at [format %.3f $wanted] ns"
      }
      set slack [expr {[$end slack] * 1e9}]
      if {$slack < 0 && $::env(JUDGE_SLACK)} {
        fault "$pair: $delay slack [format %.3f $slack] ns"
      }
      if {[dict get $worst $delay] eq "" || $slack < [dict get $worst $delay]} {
        dict set worst $delay $slack
      }
    }
  }
}

if {[dict get $worst max] ne ""} {
  puts [format "Retry path worst slack: setup %.3f ns in one cycle of %.3f ns, hold %.3f ns%s" \
    [dict get $worst max] $period [dict get $worst min] \
    [expr {$::env(JUDGE_SLACK) ? "" : " (reported, not judged before the tree and its repair)"}]]
}
if {$failures > 0} {
  puts "Retry path: FAIL ($failures faults)"
  exit 1
}
puts "Retry path: PASS"
