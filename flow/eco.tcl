# ECO: new input cones into the routed database, placed and routed incrementally

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_route.sdc

set block [ord::get_db_block]
set db [ord::get_db]

# The library's fanout limit, which sign-off also holds nets to
set max_fanout 8

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && ![$master isSequential]}]
}

proc cell_kind {inst} {
  set lib_cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
  if {[$lib_cell is_buffer]} { return buffer }
  if {[$lib_cell is_inverter]} { return inverter }
  return logic
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Nets of a buffer tree with their polarity against its root
proc tree_nets {net polarity} {
  set found [list [list $net $polarity]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![is_logic $inst]} continue
    set kind [cell_kind $inst]
    if {$kind eq "logic"} continue
    set output [output_of $inst]
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    set next [expr {$kind eq "inverter" ? 1 - $polarity : $polarity}]
    lappend found {*}[tree_nets [$output getNet] $next]
  }
  return $found
}

# Cone description from the resynthesized netlist
set registers {}
set gates {}
set gate_pins {}
set leaves {}
proc eco_register {name net} { dict set ::registers $name $net }
proc eco_gate {name master} { dict set ::gates $name $master }
proc eco_pin {gate pin net} { dict lappend ::gate_pins $gate [list $pin $net] }
proc eco_leaf {net inst pin polarity} { dict set ::leaves $net [list $inst $pin $polarity] }
source $::env(ECO_CONE)

# Routing settings of the flow, then the router follows every edit below
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Free the changed registers' D pins
set anchor_x 0.0
set anchor_y 0.0
set freed {}
dict for {name cone_net} $registers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "register $name of the cone is not in the database"
  }
  set iterm [$inst findITerm D]
  lappend freed [[$iterm getNet] getName]
  $iterm disconnect
  lassign [centre $inst] x y
  set anchor_x [expr {$anchor_x + $x / [dict size $registers]}]
  set anchor_y [expr {$anchor_y + $y / [dict size $registers]}]
}

# Remove the gates left without loads, back to the first net that keeps one
set removed {}
set removed_nets 0
set touched {}
while {[llength $freed]} {
  set name [lindex $freed end]
  set freed [lrange $freed 0 end-1]
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set driver [driver_of $net]
  if {[load_count $net] > 0 || $driver eq "" || ![is_logic [$driver getInst]]} {
    dict set touched $name 1
    continue
  }
  set inst [$driver getInst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend freed [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
  lappend removed [list [$inst getName] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed_nets
  dict unset touched $name
}

# Cone inputs: each on the nearest net of its register's buffer tree with the
# same polarity and room for the new loads
set new_loads {}
dict for {gate pins} $gate_pins {
  foreach pin $pins {
    lassign $pin pin_name net
    if {[dict exists $leaves $net]} {
      dict incr new_loads $net
    }
  }
}
set leaf_nets {}
set leaf_loads {}
dict for {net leaf} $leaves {
  lassign $leaf root_name root_pin polarity
  if {$root_name eq ""} {
    set root [[$block findBTerm $root_pin] getNet]
  } else {
    set root_inst [$block findInst $root_name]
    if {$root_inst eq "NULL"} {
      error "cone input $root_name is not in the database"
    }
    set root [[$root_inst findITerm $root_pin] getNet]
  }
  set best ""
  set best_distance 0
  foreach candidate [tree_nets $root 0] {
    lassign $candidate tree_net tree_polarity
    if {$tree_polarity != $polarity} continue
    set taken [expr {[dict exists $leaf_loads $tree_net] ? [dict get $leaf_loads $tree_net] : 0}]
    if {[load_count $tree_net] + $taken + [dict get $new_loads $net] > $max_fanout} continue
    set driver [driver_of $tree_net]
    if {$driver eq ""} {
      lassign [[lindex [$tree_net getBTerms] 0] getFirstPinLocation] found x y
    } else {
      lassign [centre [$driver getInst]] x y
    }
    set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $tree_net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no net of [$root getName]'s tree has polarity $polarity and room for [dict get $new_loads $net] loads"
  }
  dict set leaf_nets $net $best
  dict incr leaf_loads $best [dict get $new_loads $net]
}

# New gates and their nets
set added {}
set new_nets {}
dict for {gate master_name} $gates {
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master eco1$gate]
  dict set added $gate $inst
}
proc database_net {net} {
  global block leaf_nets new_nets
  if {[dict exists $leaf_nets $net]} {
    return [dict get $leaf_nets $net]
  }
  if {![dict exists $new_nets $net]} {
    dict set new_nets $net [odb::dbNet_create $block eco1$net]
  }
  return [dict get $new_nets $net]
}
dict for {gate pins} $gate_pins {
  set inst [dict get $added $gate]
  foreach pin $pins {
    lassign $pin pin_name net
    [$inst findITerm $pin_name] connect [database_net $net]
  }
}
dict for {name cone_net} $registers {
  [[$block findInst $name] findITerm D] connect [database_net $cone_net]
}

# Targets: each new gate at the mean position of what it connects to, found
# by repeated averaging from the registers' centre
set fixed {}
set neighbours {}
dict for {gate pins} $gate_pins {
  dict set fixed $gate {}
  dict set neighbours $gate {}
  foreach pin $pins {
    set net [database_net [lindex $pin 1]]
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$other eq [dict get $added $gate]} continue
      if {[string match eco1* [$other getName]]} {
        dict lappend neighbours $gate [string range [$other getName] 4 end]
      } elseif {[$iterm isOutputSignal] || [dict exists $registers [$other getName]]} {
        dict lappend fixed $gate [centre $other]
      }
    }
  }
}
set position {}
dict for {gate inst} $added {
  dict set position $gate [list $anchor_x $anchor_y]
}
for {set round 0} {$round < 50} {incr round} {
  set next {}
  dict for {gate inst} $added {
    set points [dict get $fixed $gate]
    foreach neighbour [dict get $neighbours $gate] {
      lappend points [dict get $position $neighbour]
    }
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0] / [llength $points]}]
      set y [expr {$y + [lindex $point 1] / [llength $points]}]
    }
    dict set next $gate [list $x $y]
  }
  set position $next
}

# Nets whose pins change, and the other nets around them, whose wires stay
set rerouted {}
foreach name [dict keys $touched] {
  dict set rerouted $name [$block findNet $name]
}
dict for {net db_net} $leaf_nets {
  dict set rerouted [$db_net getName] $db_net
}
dict for {net db_net} $new_nets {
  dict set rerouted [$db_net getName] $db_net
}
set left ""
dict for {name net} $rerouted {
  foreach iterm [$net getITerms] {
    if {[string match eco1* [[$iterm getInst] getName]]} continue
    lassign [centre [$iterm getInst]] x y
    if {$left eq ""} {
      lassign [list $x $y $x $y] left bottom right top
    }
    set left [expr {min($left, $x)}]
    set bottom [expr {min($bottom, $y)}]
    set right [expr {max($right, $x)}]
    set top [expr {max($top, $y)}]
  }
}
set margin 20000
set left [expr {$left - $margin}]
set bottom [expr {$bottom - $margin}]
set right [expr {$right + $margin}]
set top [expr {$top + $margin}]
proc inside_region {box} {
  global left bottom right top
  return [expr {[$box xMax] >= $left && [$box xMin] <= $right && [$box yMax] >= $bottom && [$box yMin] <= $top}]
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $rerouted [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL" && [inside_region [$wire getBBox]]} {
    lappend held_nets $net
  }
}

# Rows of the region, with the cells and the held Metal2 shapes in each
remove_fillers
set metal2 [[$db getTech] findLayer Metal2]
set row_height 0
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {![inside_region $box]} continue
  set row_height [expr {[$box yMax] - [$box yMin]}]
  dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
proc rows_of {y_min y_max} {
  global rows row_height
  set found {}
  dict for {y row} $rows {
    if {$y < $y_max && $y + $row_height > $y_min} {
      lappend found $y
    }
  }
  return $found
}
set occupied {}
set blocking {}
foreach y [dict keys $rows] {
  dict set occupied $y {}
  dict set blocking $y {}
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [string match eco1* [$inst getName]]} continue
  set box [$inst getBBox]
  if {![inside_region $box]} continue
  foreach y [rows_of [$box yMin] [$box yMax]] {
    dict lappend occupied $y [list [$box xMin] [$box xMax]]
  }
}
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach net $held_nets {
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [[$shape getVia] getTechVia]
      }
      if {$via eq "NULL" || ([$via getBottomLayer] ne $metal2 && [$via getTopLayer] ne $metal2)} continue
    } elseif {[$shape getTechLayer] ne $metal2} {
      continue
    }
    foreach y [rows_of [expr {[$shape yMin] - 400}] [expr {[$shape yMax] + 400}]] {
      dict lappend blocking $y [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}

# A pin can be entered where a Metal2 track over it is clear of held wires,
# with room for the via's pad and its spacing on either side
set clearance 360
set track_pitch 480
proc pins_clear {master x y orient} {
  global blocking clearance track_pitch row_height
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set entered 0
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set pin_left [expr {$x + [$geometry xMin]}]
        set pin_right [expr {$x + [$geometry xMax]}]
        if {$orient eq "MX"} {
          set pin_bottom [expr {$y + $row_height - [$geometry yMax]}]
          set pin_top [expr {$y + $row_height - [$geometry yMin]}]
        } else {
          set pin_bottom [expr {$y + [$geometry yMin]}]
          set pin_top [expr {$y + [$geometry yMax]}]
        }
        set track [expr {(($pin_left + $track_pitch - 1) / $track_pitch) * $track_pitch}]
        for {} {$track <= $pin_right} {incr track $track_pitch} {
          set clear 1
          foreach box [dict get $blocking $y] {
            lassign $box box_left box_bottom box_right box_top
            if {$box_right > $track - $clearance && $box_left < $track + $clearance &&
                $box_top > $pin_bottom - $clearance && $box_bottom < $pin_top + $clearance} {
              set clear 0
              break
            }
          }
          if {$clear} {
            set entered 1
            break
          }
        }
        if {$entered} break
      }
      if {$entered} break
    }
    if {!$entered} {
      return 0
    }
  }
  return 1
}
proc sites_free {y x_left x_right} {
  global occupied rows
  lassign [dict get $rows $y] row_left row_right
  if {$x_left < $row_left || $x_right > $row_right} {
    return 0
  }
  foreach span [dict get $occupied $y] {
    if {[lindex $span 1] > $x_left && [lindex $span 0] < $x_right} {
      return 0
    }
  }
  return 1
}

# Placement of the new gates alone: each at the free sites nearest its target
# whose pins can be reached, every other cell locked
set search 30000
dict for {gate inst} $added {
  lassign [dict get $position $gate] target_x target_y
  set master [$inst getMaster]
  set width [$master getWidth]
  set candidates {}
  dict for {y row} $rows {
    lassign $row row_left row_right orient site
    set row_distance [expr {abs($y + $row_height / 2.0 - $target_y)}]
    if {$row_distance > $search} continue
    set first [expr {$row_left + int(($target_x - $width / 2.0 - $search - $row_left) / $site) * $site}]
    for {set x $first} {$x <= $target_x + $search} {incr x $site} {
      lappend candidates [list [expr {abs($x + $width / 2.0 - $target_x) + $row_distance}] $x $y $orient]
    }
  }
  set placed 0
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate cost x y orient
    if {![sites_free $y $x [expr {$x + $width}]]} continue
    if {![pins_clear $master $x $y $orient]} continue
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend occupied $y [list $x [expr {$x + $width}]]
    set placed 1
    break
  }
  if {!$placed} {
    error "no free sites with reachable pins within [expr {$search / 1000}] um of $gate's target"
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco1* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Routing of the nets whose pins changed
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# The held wires stand as fixed special shapes while the detailed router
# works, because it would otherwise move them aside to make way. Their own
# wires are detached meanwhile and put back afterwards.
set held {}
foreach net $held_nets {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_detach $wire
  $net setSpecial
  lappend held $net $wire $swire
}
puts "ECO: [expr {[llength $held] / 3}] nets held around the edit"

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
foreach {net wire swire} $held {
  odb::dbSWire_destroy $swire
  $net clearSpecial
  odb::dbWire_attach $wire $net
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "the ECO left nets unrouted"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# Record
set channel [open $::env(REPORTS_DIR)/5_4_eco.rpt w]
puts $channel "registers [dict size $registers]"
puts $channel "cells_added [dict size $added]"
puts $channel "cells_removed [llength $removed]"
puts $channel "nets_added [dict size $new_nets]"
puts $channel "nets_removed $removed_nets"
puts $channel "nets_rerouted [dict size $rerouted]"
puts $channel "nets_held [expr {[llength $held] / 3}]"
foreach item $removed {
  puts $channel "removed $item"
}
dict for {gate inst} $added {
  lassign [centre $inst] x y
  lassign [dict get $position $gate] target_x target_y
  puts $channel [format "added %s %s at %.2f %.2f, %.2f um from its target" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {(abs($x - $target_x) + abs($y - $target_y)) / 1000.0}]]
}
dict for {net db_net} $leaf_nets {
  puts $channel "input $net [$db_net getName]"
}
dict for {name net} $rerouted {
  puts $channel "rerouted $name"
}
close $channel
puts "ECO: [dict size $added] cells added, [llength $removed] removed, $removed_nets nets removed, [dict size $rerouted] rerouted"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
