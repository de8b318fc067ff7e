# Scan chain lengths of a netlist, as simulator arguments for the shift bench

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

set block [ord::get_db_block]

# The next scan input or scan output along a net, through the buffers and
# inverters that repair may have put between two flops
proc next_step {net} {
  set nets [list [list $net 0]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [list flop $inst $inverted]
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
        set output [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
        if {$output ne "NULL"} {
          lappend nets [list $output [expr {$inverted ^ ($kind eq "inv")}]]
        }
      }
    }
  }
  return {}
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}

set arguments {}
set faults 0
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set inverted 0
  set end ""
  while {$length <= $scan_flops} {
    set step [next_step $net]
    if {$step eq {}} break
    lassign $step kind object step_inverted
    set inverted [expr {$inverted ^ $step_inverted}]
    if {$kind eq "port"} {
      set end $object
      break
    }
    incr length
    set net [[$object findITerm Q] getNet]
    if {$net eq "NULL"} break
  }
  puts "Chain $chain: $length flops[expr {$inverted ? ", inverted" : ""}], ends at '$end'"
  if {$end ne "scan_out\[$chain\]"} {
    puts "FAIL chain $chain does not reach scan_out\[$chain\]"
    incr faults
  }
  incr chained $length
  lappend arguments "+chain${chain}_length=$length" "+chain${chain}_inverted=$inverted"
}

if {$chained != $scan_flops} {
  puts "FAIL $chained of $scan_flops scan flops lie on the chains"
  incr faults
}
if {$faults > 0} {
  exit 1
}

set file [open $::env(CHAINS_FILE) w]
puts $file [join $arguments "\n"]
close $file
