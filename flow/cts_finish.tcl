# Macro clock branch, root delays and repair after the tree

source [file join [file dirname [info script]] clock_arrival.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set clk_net [[$block findBTerm clk] getNet]
set hclk_net [[$block findBTerm hclk] getNet]

# Macro clock branch
# The twenty macro clock pins hang on a net of their own behind a buffer on
# the clock port, and the tree builder gives that net a tree with one leaf
# buffer for the two clock pins of each macro.
set macro_net [odb::dbNet_create $block macro_clock]
$macro_net setSigType CLOCK
foreach item $::macro_clock_pins {
  lassign $item name pin
  [[$block findInst $name] findITerm $pin] connect $macro_net
}
set macro_root [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] macro_clock_root]
[$macro_root findITerm A] connect $clk_net
[$macro_root findITerm X] connect $macro_net
$macro_root setLocation {*}[[[lindex [$clk_net getITerms] 0] getInst] getLocation]
$macro_root setPlacementStatus PLACED

clock_tree_synthesis -clk_nets macro_clock -sink_clustering_size 2 -max_slew 0.2 -max_skew 0.04
detailed_placement
estimate_parasitics -placement

# Repair would spend the branch on setup at the macros, so it is held as built
set branch {}
set nets [list $macro_net]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} continue
    lappend branch [$inst getName]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend nets [$output getNet]
      }
    }
  }
}
set_dont_touch [concat macro_clock_root $branch]

# Mean macro clock arrival
set macros [get_cells -filter "ref_name == $::env(SRAM_MASTER)" *]
set macro_pins [get_pins -of_objects $macros -filter "lib_pin_name == A_CLK || lib_pin_name == B_CLK"]
set macro_arrival 0.0
foreach pin $macro_pins {
  set macro_arrival [expr {$macro_arrival + [clock_arrival $pin slow] / [llength $macro_pins]}]
}

# Buffers between a clock port and its register tree, each new one next to
# the port, until the tree's arrival has grown by the shortfall to within half
# a stage. The macro branch root stays on the port.
proc delay_tree_root {block port_net shortfall name} {
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[[$iterm getInst] getName] ne "macro_clock_root"} {
      lappend loads $iterm
    }
  }
  set probe [lindex $loads 0]
  set probe_pin "[[$probe getInst] getName]/[[$probe getMTerm] getName]"
  set port_box [[lindex [$port_net getBTerms] 0] getBBox]
  set location [list [$port_box xMin] [$port_box yMin]]
  set start [clock_arrival $probe_pin slow]
  set added 0.0
  # one stage at the slow corner, until the first is measured
  set stage 0.1
  set buffers {}
  set count 0
  while {$shortfall - $added > $stage / 2} {
    set buffer [odb::dbInst_create $block $master "${name}_$count"]
    set net [odb::dbNet_create $block "${name}_net_$count"]
    $net setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    lappend buffers [$buffer getName]
    set loads [list [$buffer findITerm A]]

    detailed_placement
    estimate_parasitics -placement
    set previous $added
    set added [expr {[clock_arrival $probe_pin slow] - $start}]
    set stage [expr {$added - $previous}]
    incr count
  }

  # The last stage takes the size that comes nearest the shortfall
  if {$count > 0} {
    set best [list [expr {abs($shortfall - $added)}] $added $master]
    foreach size {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_8} {
      set trial_master [[ord::get_db] findMaster $size]
      $buffer swapMaster $trial_master
      detailed_placement
      estimate_parasitics -placement
      set trial [expr {[clock_arrival $probe_pin slow] - $start}]
      if {abs($shortfall - $trial) < [lindex $best 0]} {
        set best [list [expr {abs($shortfall - $trial)}] $trial $trial_master]
      }
    }
    lassign $best error added best_master
    $buffer swapMaster $best_master
    detailed_placement
    estimate_parasitics -placement
    set_dont_touch $buffers
  }
  puts [format "Root delay %s: %d stages, %.3f ns for %.3f ns" $name $count $added $shortfall]
  return $added
}

# Register tree delays
# clk waits for the macro lead, and hclk follows clk. The shift mode times the
# synchronizers' first stages between the two trees with hold, because the
# tester drives both clocks from one source. Without the hclk stages those
# paths would miss hold by about 0.5 ns at the fast corner.
# The routed macro branch comes out about 0.08 ns faster than its estimate
# here, so we aim at 1.15 ns for a lead of about 1.23 ns after extraction,
# inside the window of 0.87 to 1.52 ns that 144 MHz leaves.
set macro_lead 1.15
set clk_arrival [register_arrival clk slow]
set clk_delay [delay_tree_root $block $clk_net [expr {$macro_arrival + $macro_lead - $clk_arrival}] clk_root_delay]
set hclk_arrival [register_arrival hclk slow]
delay_tree_root $block $hclk_net [expr {$clk_arrival + $clk_delay - $hclk_arrival}] hclk_root_delay
global_connect

# Constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Timing repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] .. scripts clock_lead.tcl]
