# Scan chains stitched by placement

# Chain 7 holds the hclk flops alone and chains 0 to 6 share the clk flops,
# west to east, within one flop of each other. Each chain goes north through
# the west half of its strip and back south through the east half, so both of
# its ends lie at the south end of the strip. Chain i runs from scan_in[i] to
# scan_out[i].
set block [ord::get_db_block]

proc clock_root {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc stitch_order {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set north [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  set order [concat $north $south]

  # A chain never ends on a synchronizer's first stage
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [string match *stage1* [[lindex $order $last 0] getName]]} {
    incr last -1
  }
  set end_flop [lindex $order $last]
  set order [concat [lreplace $order $last $last] [list $end_flop]]
  return [lmap flop $order {lindex $flop 0}]
}

proc output_net {block flop} {
  set q [$flop findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
    $q connect $net
  }
  return $net
}

proc remove_undriven_logic {net} {
  if {[$net getBTermCount] > 0} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set driver [$net getFirstOutput]
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} return
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    remove_undriven_logic $input
  }
}

# Scan flops by domain, with their places
set core_flops {}
set bus_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set place [concat [list $inst] [$inst getLocation]]
  set root [clock_root [$inst findITerm CLK]]
  switch -- $root {
    clk {lappend core_flops $place}
    hclk {lappend bus_flops $place}
    default {utl::error FLW 721 "Scan flop [$inst getName] is clocked from '$root'"}
  }
}

# Seven strips of the core flops, west to east
set chains {}
set core_flops [lsort -integer -index 1 $core_flops]
set count [llength $core_flops]
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $count / 7}]
  set last [expr {($chain + 1) * $count / 7 - 1}]
  lappend chains [stitch_order [lrange $core_flops $first $last]]
}
lappend chains [stitch_order $bus_flops]

# Stitch
set chain 0
foreach flops $chains {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $flops {
    [$flop findITerm SCD] connect $net
    set net [output_net $block $flop]
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $net
  remove_undriven_logic $tied

  puts "Scan chain $chain: [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
  incr chain
}
