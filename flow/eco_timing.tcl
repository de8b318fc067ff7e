# ECO stage: the routed database repaired in place on sign-off's parasitics,
# cells sized and buffers added, the changed nets routed again

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_eco_start.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# Cells and connections as routed
set start_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc connections {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set start_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set start_nets [$net getName] [connections $net]
}

# The clock network stays as built: its nets and every cell that drives one
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend clock_cells [[$iterm getInst] getName]
    }
  }
  set_dont_touch [get_nets [$net getName]]
}
set_dont_touch [get_cells $clock_cells]
puts "ECO: [llength $clock_cells] clock cells held"

# Parasitics from sign-off's extraction of the routed layout
proc read_extraction {} {
  read_spef -corner slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
  read_spef -corner fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
}

# Shift mode first: hold at the fast corner, where the reset pin's removal
# check into the synchronizer misses
set ::clock_tree_built 1
foreach sdc $::env(ECO_SHIFT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_extraction
report_worst_slack -min -digits 3

remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Only the ends under the margin get hold buffers. The router's own options
# for that come from ECO_HOLD_ARGS.
set hold_margin $::env(ECO_HOLD_MARGIN)
set hold_args $::env(ECO_HOLD_ARGS)
set setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $hold_margin -skip_last_gasp {*}$hold_args -verbose
report_worst_slack -min -digits 3

# Functional mode: setup at the slow corner by sizing, then hold
# The first mode of the session is replaced, so only the functional constraints remain.
set_mode func
foreach sdc $::env(ECO_FUNC_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffering -skip_buffer_removal \
  -skip_gate_cloning -match_cell_footprint -verbose
repair_timing -hold -hold_margin $hold_margin -skip_last_gasp {*}$hold_args -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Only new and resized cells move, every other cell is locked while the
# detailed placer legalizes them
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} continue
  if {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Changes against the start
set added {}
set resized {}
set moved {}
set removed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $start_cells $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
  } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    lappend moved $name
  }
}
dict for {name cell} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}
foreach name [concat $resized $moved] {
  if {$name in $clock_cells} {
    error "ECO: clock cell $name was changed"
  }
}
if {[llength $moved] > 0} {
  error "ECO: cells that repair kept were moved: [join $moved {, }]"
}

# Nets whose pins changed lose their wires and are routed again
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [connections $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getName] in $resized} {
        set changed 1
        break
      }
    }
  }
  if {!$changed} continue
  lappend rerouted $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "ECO: nets are left unrouted"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# Record
set channel [open $::env(REPORTS_DIR)/5_4_eco.rpt w]
puts $channel "cells_added [llength $added]"
puts $channel "cells_resized [llength $resized]"
puts $channel "cells_removed [llength $removed]"
puts $channel "nets_rerouted [llength $rerouted]"
foreach name $added {
  set inst [$block findInst $name]
  puts $channel "added $name [[$inst getMaster] getName]"
}
foreach name $resized {
  set inst [$block findInst $name]
  puts $channel "resized $name [lindex [dict get $start_cells $name] 0] [[$inst getMaster] getName]"
}
foreach name $removed {
  puts $channel "removed $name [lindex [dict get $start_cells $name] 0]"
}
foreach name $rerouted {
  puts $channel "rerouted $name"
}
close $channel
puts "ECO: [llength $added] cells added, [llength $resized] resized, [llength $removed] removed, [llength $rerouted] nets rerouted"

write_db $::env(RESULTS_DIR)/5_route.odb
