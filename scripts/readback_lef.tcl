# Read-back of the hand-off LEF against the routed layout and the pin plan

read_lef $::env(TECH_LEF)
read_lef $::env(BLOCK_LEF)

set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set design $::env(DESIGN)
set master [$db findMaster $design]
if {$master eq "NULL"} {
  puts "FAIL macro: no macro $design in $::env(BLOCK_LEF)"
  exit 1
}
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

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc inside {point box} {
  lassign $point x y
  lassign $box x0 y0 x1 y1
  return [expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}]
}

# Area of the box left open by the rectangles, holes excepted, on a grid cut
# at every rectangle edge
proc uncovered {box rects holes} {
  lassign $box x0 y0 x1 y1
  set xs [list $x0 $x1]
  set ys [list $y0 $y1]
  foreach shape [concat $rects $holes] {
    lassign $shape sx0 sy0 sx1 sy1
    foreach x [list $sx0 $sx1] {
      if {$x > $x0 && $x < $x1} {
        lappend xs $x
      }
    }
    foreach y [list $sy0 $sy1] {
      if {$y > $y0 && $y < $y1} {
        lappend ys $y
      }
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set open 0.0
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set left [lindex $xs [expr {$i - 1}]]
    set right [lindex $xs $i]
    for {set j 1} {$j < [llength $ys]} {incr j} {
      set bottom [lindex $ys [expr {$j - 1}]]
      set top [lindex $ys $j]
      set centre [list [expr {($left + $right) / 2.0}] [expr {($bottom + $top) / 2.0}]]
      set covered 0
      foreach shape [concat $rects $holes] {
        if {[inside $centre $shape]} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        set open [expr {$open + double($right - $left) * ($top - $bottom)}]
      }
    }
  }
  return $open
}

# Die, pins and keep-out of the routed layout
set def_units 1000.0
set die {}
set keepout {}
set def_pins [dict create]
set section ""
set file [open $::env(ROUTED_DEF)]
while {[gets $file line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> value]} {
    set def_units [expr {double($value)}]
  } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu / $def_units)}}]
  } elseif {[regexp {^(PINS|BLOCKAGES) } $line -> section]} {
    continue
  } elseif {[regexp {^END (PINS|BLOCKAGES)} $line -> ended]} {
    set section ""
    if {$ended eq "BLOCKAGES"} break
  } elseif {$section eq "PINS" && [regexp {^\s*- (\S+) \+ NET .*\+ DIRECTION (\w+)} $line -> name direction]} {
    dict set def_pins $name $direction
  } elseif {$section eq "BLOCKAGES" && [regexp {^\s*- PLACEMENT RECT \( 0 0 \) \( (\d+) (\d+) \) ;} $line -> x y]} {
    set keepout [list 0 0 [expr {round($x * $dbu / $def_units)}] [expr {round($y * $dbu / $def_units)}]]
  }
}
close $file
if {$die eq {} || [dict size $def_pins] == 0 || $keepout eq {}} {
  puts "FAIL routed_def: die '$die', [dict size $def_pins] pins, keep-out '$keepout' in $::env(ROUTED_DEF)"
  exit 1
}

# The fuse keep-out itself is a quarter of the die's width by a third of its
# height. The routed blockage is that corner rounded out to the site grid, and
# the LEF may open anything up to the blockage.
set required [list 0 0 [expr {int(ceil([lindex $die 2] / 4.0))}] [expr {int(ceil([lindex $die 3] / 3.0))}]]
lassign $die die_x0 die_y0 die_x1 die_y1

# Macro
set origin [$master getOrigin]
set width [$master getWidth]
set height [$master getHeight]
result size [expr {$origin eq {0 0} && $die_x0 == 0 && $die_y0 == 0 && $width == $die_x1 && $height == $die_y1}] \
  "[um $width] x [um $height] um at origin [join [lmap value $origin {um $value}] {, }], routed die [um $die_x1] x [um $die_y1] um"
result class [expr {[$master getType] eq "BLOCK"}] "[$master getType]"
set outline [list 0 0 $width $height]

# Pin plan: edges from the pin script, layers from the flow settings
set channel [open $::env(PIN_SCRIPT)]
set text [read $channel]
close $channel
set plan {}
foreach {-> names side} [regexp -all -inline {set_io_pin_constraint\s+-pin_names\s+(\{[^\}]*\}|\S+)\s+-region\s+\[span\s+(\w+)} $text] {
  lappend plan [string trim $names "{}"] [dict get {left west right east top north bottom south} $side]
}

set settings [dict create]
foreach file $::env(FLOW_CONFIG) {
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
      dict set settings $key $value
    }
  }
  close $channel
}
if {[llength $plan] == 0 || ![dict exists $settings IO_PLACER_H] || ![dict exists $settings IO_PLACER_V]} {
  puts "FAIL pin_plan: [expr {[llength $plan] / 2}] pin groups in $::env(PIN_SCRIPT), pin layers in $::env(FLOW_CONFIG): [dict filter $settings key IO_PLACER_*]"
  exit 1
}
set edge_layer [dict create \
  west [dict get $settings IO_PLACER_H] east [dict get $settings IO_PLACER_H] \
  north [dict get $settings IO_PLACER_V] south [dict get $settings IO_PLACER_V]]

# Pins
set lower_layers {Metal1 Metal2 Metal3 Metal4}
set lef_pins {}
set pin_layers {}
set pin_intrusions {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  lappend lef_pins $name
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [rect $box]]
    }
  }
  set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
  lappend pin_layers {*}$layers
  foreach shape $shapes {
    if {[lindex $shape 0] in $lower_layers && [overlap [lindex $shape 1] $required]} {
      lappend pin_intrusions "$name [lindex $shape 0]"
    }
  }

  if {[$mterm getSigType] in {POWER GROUND}} {
    result supply_$name [expr {[llength $shapes] > 0 && $layers eq {TopMetal1}}] \
      "[string tolower [$mterm getSigType]], [llength $shapes] shapes on [join $layers {, }]"
    continue
  }

  set edges {}
  foreach shape $shapes {
    lassign [lindex $shape 1] x0 y0 x1 y1
    if {$x0 == 0} {lappend edges west}
    if {$x1 == $width} {lappend edges east}
    if {$y1 == $height} {lappend edges north}
    if {$y0 == 0} {lappend edges south}
  }
  set edges [lsort -unique $edges]

  set planned {}
  foreach {patterns side} $plan {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set planned $side
        break
      }
    }
    if {$planned ne {}} break
  }
  set direction [string toupper [$mterm getIoType]]
  set def_direction [expr {[dict exists $def_pins $name] ? [dict get $def_pins $name] : "absent"}]
  if {$planned eq {}} {
    result pin_$name 0 "[string tolower $direction] on [join $layers {, }], edge [join $edges {, }], in no group of the pin plan"
    continue
  }
  set wanted_layer [dict get $edge_layer $planned]
  set ok [expr {$edges eq [list $planned] && $layers eq [list $wanted_layer] && $direction eq $def_direction}]
  result pin_$name $ok "[string tolower $direction] on [join $layers {, }], [expr {$edges eq {} ? "no" : [join $edges {, }]}] edge; planned $wanted_layer, $planned edge; routed [string tolower $def_direction]"
}

set missing [lmap name [dict keys $def_pins] {expr {$name in $lef_pins ? [continue] : $name}}]
set extra [lmap name $lef_pins {expr {[dict exists $def_pins $name] ? [continue] : $name}}]
result pins_match [expr {[llength $missing] == 0 && [llength $extra] == 0}] \
  "[llength $lef_pins] LEF pins, [dict size $def_pins] routed pins, [llength $missing] missing[expr {$missing eq {} ? "" : " ([lrange $missing 0 5])"}], [llength $extra] not routed[expr {$extra eq {} ? "" : " ([lrange $extra 0 5])"}]"

# Obstructions
set obstructions [dict create]
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [rect $box]
}
set opened {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set rects [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  set holes [expr {$layer in $lower_layers ? [list $keepout] : {}}]
  set open [expr {[uncovered $outline $rects $holes] / $dbu / $dbu}]
  set hole_text [expr {$holes eq {} ? "the whole block" : "the block less the keep-out"}]
  result obstruction_$layer [expr {[llength $rects] > 0 && $open == 0}] \
    "[llength $rects] rectangles, [format %.2f $open] um2 of $hole_text left open"
  if {$layer in $lower_layers} {
    foreach shape $rects {
      if {[overlap $shape $required]} {
        lappend opened "$layer [join [lmap value $shape {um $value}] { }]"
      }
    }
  }
}
set chip_shapes [expr {[dict exists $obstructions TopMetal2] ? [llength [dict get $obstructions TopMetal2]] : 0}]
incr chip_shapes [llength [lsearch -all $pin_layers TopMetal2]]
result free_TopMetal2 [expr {$chip_shapes == 0}] "$chip_shapes obstruction or pin shapes"

# Keep-out
lassign $required keepout_x0 keepout_y0 keepout_x1 keepout_y1
lassign $keepout - - blockage_x1 blockage_y1
result keepout [expr {[llength $opened] == 0 && [llength $pin_intrusions] == 0}] \
  "(0, 0) to ([um $keepout_x1], [um $keepout_y1]) um, opened up to ([um $blockage_x1], [um $blockage_y1]) um: obstructions inside [expr {$opened eq {} ? "none" : [lrange $opened 0 3]}], pin shapes inside [expr {$pin_intrusions eq {} ? "none" : [lrange $pin_intrusions 0 3]}]"

if {$failures > 0} {
  puts "LEF read-back failed: $failures items"
  exit 1
}
puts "LEF read-back passed"
