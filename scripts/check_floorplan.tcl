# Floorplan and scan targets on a placed layout

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

proc rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc box_of {object} {
  return [rect [$object getBBox]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc covers {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  return [expr {$ox0 <= $ix0 && $oy0 <= $iy0 && $ox1 >= $ix1 && $oy1 >= $iy1}]
}

# Outline
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set ratio [expr {double([$die dx]) / [$die dy]}]
result outline [expr {abs($ratio - 1.5) <= 0.0075}] \
  "[um [$die dx]] x [um [$die dy]] um, ratio [format %.4f $ratio]"

# The level's flow settings
set settings [dict create]
foreach file $::env(FLOW_CONFIG) {
  set channel [open $file r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
      dict set settings $key $value
    }
  }
  close $channel
}

# The outline fixed at the level's RTL freeze
if {[dict exists $settings FROZEN_DIE_WIDTH]} {
  set frozen_die [list [dict get $settings FROZEN_DIE_WIDTH] [dict get $settings FROZEN_DIE_HEIGHT]]
  result outline_frozen [expr {[um [$die dx]] == [lindex $frozen_die 0] && [um [$die dy]] == [lindex $frozen_die 1]}] \
    "[um [$die dx]] x [um [$die dy]] um, frozen at [lindex $frozen_die 0] x [lindex $frozen_die 1] um"
} else {
  puts "INFO outline_frozen: [um [$die dx]] x [um [$die dy]] um follows the netlist, since the level's RTL is not frozen"
}

# Core from the rows
set rows [$block getRows]
set core_box {}
foreach row $rows {
  set box [box_of $row]
  if {$core_box eq {}} {
    set core_box $box
  }
  lassign $core_box x0 y0 x1 y1
  lassign $box bx0 by0 bx1 by1
  set core_box [list [expr {min($x0, $bx0)}] [expr {min($y0, $by0)}] [expr {max($x1, $bx1)}] [expr {max($y1, $by1)}]]
}
lassign $core_box core_x0 core_y0 core_x1 core_y1
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Keep-out
set keepout [list [$die xMin] [$die yMin] \
  [expr {[$die xMin] + int(ceil([$die dx] / 4.0))}] [expr {[$die yMin] + int(ceil([$die dy] / 3.0))}]]
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1

set blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [box_of $blockage] $keepout]} {
    set blocked 1
  }
}
result keepout_placement $blocked "hard placement blockage over [um $keepout_x1] x [um $keepout_y1] um"

foreach layer {Metal1 Metal2 Metal3 Metal4} {
  set blocked 0
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq [$tech findLayer $layer]} {
      if {[covers [box_of $obstruction] $keepout]} {
        set blocked 1
      }
    }
  }
  result keepout_$layer $blocked "routing blockage on $layer"
}

set intruders {}
foreach inst [$block getInsts] {
  if {[overlap [box_of $inst] $keepout]} {
    lappend intruders [$inst getName]
  }
}
result keepout_cells [expr {[llength $intruders] == 0}] "[llength $intruders] instances inside [lrange $intruders 0 4]"

# Cells' own shapes on Metal1 to Metal4, which can reach beyond their boxes
# (the rails by half their width), for the cells within a row of the keep-out
proc master_box {inst box} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] x y
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  switch [$inst getOrient] {
    R0 { return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
    MX { return [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]] }
    MY { return [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]] }
    R180 { return [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]] }
    default { return {} }
  }
}

set cell_layers [lmap name {Metal1 Metal2 Metal3 Metal4} {$tech findLayer $name}]
lassign $keepout kx0 ky0 kx1 ky1
set near [list $kx0 $ky0 [expr {$kx1 + 4 * $row_height}] [expr {$ky1 + 4 * $row_height}]]
set intruders {}
set unknown {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![overlap [box_of $inst] $near]} continue
  set boxes [[$inst getMaster] getObstructions]
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if {[$box getTechLayer] ni $cell_layers} continue
    set placed [master_box $inst $box]
    if {$placed eq {}} {
      lappend unknown [$inst getName]
      break
    }
    if {[overlap $placed $keepout]} {
      lappend intruders [$inst getName]
      break
    }
  }
}
result keepout_cell_shapes [expr {[llength $intruders] == 0 && [llength $unknown] == 0}] \
  "[llength $intruders] cells with Metal1 to Metal4 shapes inside [lrange $intruders 0 4], [llength $unknown] of unknown orientation"

set intruders 0
foreach row $rows {
  if {[overlap [box_of $row] $keepout]} {
    incr intruders
  }
}
result keepout_rows [expr {$intruders == 0}] "$intruders rows inside"

# Metal1 to Metal4 shapes of the grid, the pins and the signal wires
set lower_layers [lmap name {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4} {$tech findLayer $name}]
set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![overlap [rect $sbox] $keepout]} continue
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$sbox getTechLayer]]
      }
      foreach layer $layers {
        if {$layer in $lower_layers} {
          incr shapes
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] in $lower_layers && [overlap [rect $box] $keepout]} {
        incr shapes
      }
    }
  }
}
result keepout_grid_and_pins [expr {$shapes == 0}] "$shapes supply or pin shapes on Metal1 to Metal4 inside"

# Signal wires, once routed: every path point and via is tested, and so is
# the segment between two points.
set wired 0
set shapes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set wired 1
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
      continue
    }
    if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      lassign [$decoder getPoint] x y
      if {$previous eq {}} {
        set segment [list $x $y [expr {$x + 1}] [expr {$y + 1}]]
      } else {
        lassign $previous px py
        set segment [list [expr {min($x, $px)}] [expr {min($y, $py)}] [expr {max($x, $px) + 1}] [expr {max($y, $py) + 1}]]
      }
      if {[$decoder getLayer] in $lower_layers && [overlap $segment $keepout]} {
        incr shapes
      }
      set previous [list $x $y]
    }
  }
  odb::delete_dbWireDecoder $decoder
}
if {$wired} {
  result keepout_wires [expr {$shapes == 0}] "$shapes signal wire points or segments on Metal1 to Metal4 inside"
}

# Utilization against the synthesized netlist
set cell_area 0.0
set channel [open $::env(SYNTH_NETLIST) r]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(sg13g2_\w+)\s} $line -> name]} {
    set master [[ord::get_db] findMaster $name]
    if {$master ne "NULL"} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
}
close $channel

set macros {}
set macro_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
  } elseif {![$master isFiller]} {
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set core_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set keepout_area [expr {double(min($keepout_x1, $core_x1) - max($keepout_x0, $core_x0)) * (min($keepout_y1, $core_y1) - max($keepout_y0, $core_y0))}]
set free_area [expr {$core_area - $keepout_area}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $free_area}]
set placed [expr {100.0 * ($placed_area + $macro_area) / $free_area}]
result utilization [expr {abs($utilization - 52.0) <= 1.0}] \
  [format "%.2f%% synthesized (%.0f um2 of cells), %.2f%% as placed" $utilization [expr {$cell_area / $dbu / $dbu}] $placed]

# Macros
set names [lsort -dictionary [lmap inst $macros {$inst getName}]]
set window [lsearch -all -inline -glob $names *win_store*]
set first [lsearch -all -inline -glob $names *f1_store*]
set vote [lsearch -all -inline -glob $names *vote*]
set count_ok [expr {[llength $window] == 6 && [llength $first] == 3 && [llength $vote] == 1}]
result macro_count $count_ok "[llength $window] window, [llength $first] first-frequency, [llength $vote] vote"

set turned [lmap inst $macros {expr {[$inst getOrient] in {R0 MX} ? [continue] : "[$inst getName] [$inst getOrient]"}}]
result macro_unrotated [expr {[llength $turned] == 0}] "[llength $macros] macros, turned: [lrange $turned 0 4]"

set grid [$tech getManufacturingGrid]
set macro_rows {}
if {$count_ok && [$block getName] eq "puw_vga"} {
  set macro_rows [list \
    north1 R0 [concat [lmap index {3 4 5} {lindex $window $index}] $vote] \
    north2 R0 [lmap index {0 1 2} {lindex $window $index}] \
    south1 MX $first]
} elseif {$count_ok} {
  set macro_rows [list \
    north1 R0 [lmap index {3 4 5} {lindex $window $index}] \
    north2 R0 [lmap index {0 1 2} {lindex $window $index}] \
    south2 MX [list [lindex $first 0] [lindex $vote 0]] \
    south1 MX [list [lindex $first 1] [lindex $first 2]]]
}

set row_gaps {}
set previous_y {}
foreach {row orient members} $macro_rows {
  set boxes [lmap name $members {box_of [$block findInst $name]}]
  set ys [lsort -unique [lmap box $boxes {lindex $box 1}]]
  set xs [lmap box $boxes {lindex $box 0}]
  set in_order [expr {[llength $ys] == 1 && $xs eq [lsort -integer $xs]}]
  if {$previous_y ne {} && $in_order} {
    set in_order [expr {[lindex $ys 0] < $previous_y}]
  }
  set previous_y [lindex $ys 0]
  result macro_${row}_order $in_order "[llength $members] macros, west to east at y [join [lmap y $ys {um $y}] ,]"

  set gaps {}
  for {set index 1} {$index < [llength $boxes]} {incr index} {
    lappend gaps [list [lindex $boxes [expr {$index - 1}] 2] [lindex $boxes $index 0]]
  }
  dict set row_gaps $row $gaps
  set narrow [lmap gap $gaps {expr {[lindex $gap 1] - [lindex $gap 0] < 120 * $dbu ? $gap : [continue]}}]
  result macro_${row}_gaps [expr {[llength $narrow] == 0}] \
    "widths [join [lmap gap $gaps {um [expr {[lindex $gap 1] - [lindex $gap 0]}]}] {, }] um"

  foreach name $members box $boxes {
    set inst [$block findInst $name]
    set placed_ok [expr {[$inst getOrient] eq $orient}]
    result macro_orient "$placed_ok" "$name [$inst getOrient], wanted $orient"
    set on_grid [expr {[lindex $box 0] % $grid == 0 && [lindex $box 1] % $grid == 0}]
    set on_rows [expr {([lindex $box 0] - $core_x0) % $site_width == 0 && ([lindex $box 1] - $core_y0) % $row_height == 0}]
    set inside [covers $core_box $box]
    result macro_place [expr {$on_grid && $on_rows && $inside && ![overlap $box $keepout]}] \
      "$name at [um [lindex $box 0]] [um [lindex $box 1]], grid $on_grid, rows $on_rows, inside $inside"
  }
}
# Each gap of a paired row continues in the other row, where that row has
# the macro beside it
set straight 1
foreach {upper lower} {north1 north2 south2 south1} {
  if {![dict exists $row_gaps $upper] || ![dict exists $row_gaps $lower]} continue
  set shorter [expr {min([llength [dict get $row_gaps $upper]], [llength [dict get $row_gaps $lower]]) - 1}]
  if {[lrange [dict get $row_gaps $upper] 0 $shorter] ne [lrange [dict get $row_gaps $lower] 0 $shorter]} {
    set straight 0
  }
}
result macro_channels $straight "gaps of paired rows line up"

# Halos
set halo [expr {40 * $dbu}]
set macro_boxes [lmap inst $macros {box_of $inst}]
set crowding {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  lassign [box_of $inst] x0 y0 x1 y1
  foreach box $macro_boxes {
    lassign $box mx0 my0 mx1 my1
    if {$x1 > $mx0 - $halo && $x0 < $mx1 + $halo && $y1 > $my0 - $halo && $y0 < $my1 + $halo} {
      lappend crowding [$inst getName]
      break
    }
  }
}
result macro_halos [expr {[llength $crowding] == 0}] "[llength $crowding] cells within 40 um of a macro [lrange $crowding 0 4]"

# Pins by edge
set south_top $core_y0
set north_bottom $core_y1
set outer_y 0
foreach box $macro_boxes {
  lassign $box x0 y0 x1 y1
  if {$y0 < ([$die yMin] + [$die yMax]) / 2} {
    set south_top [expr {max($south_top, $y1)}]
  } else {
    set north_bottom [expr {min($north_bottom, $y0)}]
    set outer_y [expr {max($outer_y, $y0)}]
  }
}
set outer [lsort -integer -index 0 [lmap box $macro_boxes {expr {[lindex $box 1] == $outer_y ? $box : [continue]}}]]
set north_gaps {}
for {set index 1} {$index < [llength $outer]} {incr index} {
  lappend north_gaps [list [lindex $outer [expr {$index - 1}] 2] [lindex $outer $index 0]]
}

proc in_spans {value spans} {
  foreach span $spans {
    if {$value >= [lindex $span 0] && $value <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          lappend misplaced "$name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  incr pin_count
  set shapes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
  if {[llength $shapes] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  lassign [rect [lindex $shapes 0]] x0 y0 x1 y1
  set layer [[[lindex $shapes 0] getTechLayer] getName]
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  if {$x0 == [$die xMin]} {
    set edge west
  } elseif {$x1 == [$die xMax]} {
    set edge east
  } elseif {$y1 == [$die yMax]} {
    set edge north
  } elseif {$y0 == [$die yMin]} {
    set edge south
  } else {
    set edge none
  }
  switch -glob -- $name {
    clk - rst_n - f2_* {set ok [expr {$edge eq "west" && $y > $keepout_y1 && $y < $north_bottom}]}
    depth_* {set ok [expr {$edge eq "east" && $y > $south_top && $y < $north_bottom}]}
    f1_* - h* - irq {set ok [expr {$edge eq "north" && [in_spans $x $north_gaps]}]}
    test_mode - scan_* {set ok [expr {$edge eq "south" && $x > $keepout_x1}]}
    default {set ok 0}
  }
  if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
    set ok 0
  }
  if {!$ok} {
    lappend misplaced "$name $edge [um $x] [um $y] $layer"
  }
}
result pins [expr {[llength $misplaced] == 0}] "$pin_count signal pins, misplaced: [lrange $misplaced 0 5]"

# Routing layers in the flow settings and the layout
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set settings_ok [expr {[dict exists $settings MAX_ROUTING_LAYER] && [dict get $settings MAX_ROUTING_LAYER] eq "Metal5"}]
foreach key {MIN_ROUTING_LAYER IO_PLACER_H IO_PLACER_V} {
  if {[dict exists $settings $key] && [dict get $settings $key] ni $signal_layers} {
    set settings_ok 0
  }
}
result routing_settings $settings_ok "MAX_ROUTING_LAYER [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : {unset}}]"

set top_shapes 0
set top_metal2 [$tech findLayer TopMetal2]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        if {[$via getTopLayer] eq $top_metal2} {
          incr top_shapes
        }
      } elseif {[$sbox getTechLayer] eq $top_metal2} {
        incr top_shapes
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        if {[[$decoder getLayer] getName] ni $signal_layers} {
          incr top_shapes
        }
      }
    }
    odb::delete_dbWireDecoder $decoder
  }
}
result routing_layers [expr {$top_shapes == 0}] "$top_shapes shapes on TopMetal2 or signal wires above Metal5"

# Scan
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master]} {
    lappend plain [$inst getName]
  }
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend scan_flops $inst
  }
}
result scan_flops [expr {[llength $plain] == 0}] "[llength $scan_flops] scan flops, [llength $plain] plain [lrange $plain 0 4]"

proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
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

# The next scan input or scan output along a net, through buffers and
# inverters that repair may have put into the chain
proc next_in_chain {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [list flop $inst]
      }
      if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return {}
}

set chained [dict create]
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    lappend chain_faults "no scan_in\[$chain\]"
    lappend lengths 0
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  set domains {}
  set end ""
  while {$length <= [llength $scan_flops]} {
    set step [next_in_chain $net]
    if {$step eq {}} {
      break
    }
    lassign $step kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[dict exists $chained $object]} {
      lappend chain_faults "chain $chain loops at [$object getName]"
      break
    }
    dict set chained $object $chain
    incr length
    set last $object
    lappend domains [clock_root [$object findITerm CLK]]
    set net [[$object findITerm Q] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  lappend lengths $length
  if {$end ne "scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain ends at '$end'"
  }
  set wanted [expr {$chain == 7 ? "hclk" : "clk"}]
  if {[lsort -unique $domains] ne [list $wanted]} {
    lappend chain_faults "chain $chain holds [lsort -unique $domains], wanted $wanted"
  }
  if {$last ne "" && [string match *stage1* [$last getName]]} {
    lappend chain_faults "chain $chain ends on [$last getName]"
  }
}
set core_lengths [lrange $lengths 0 6]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
if {$spread > 1} {
  lappend chain_faults "clk chains differ by $spread flops"
}
if {[dict size $chained] != [llength $scan_flops]} {
  lappend chain_faults "[expr {[llength $scan_flops] - [dict size $chained]}] scan flops on no chain"
}
result scan_chains [expr {[llength $chain_faults] == 0}] "lengths [join $lengths {, }] [lrange $chain_faults 0 5]"

if {$failures > 0} {
  puts "Floorplan check failed: $failures targets missed"
  exit 1
}
puts "Floorplan check passed"
