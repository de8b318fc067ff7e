# Read-back of one hand-off timing model against the routed netlist and the constraints

set corner $::env(CORNER)
set lib_file $::env(LIB_FILE)
set design $::env(DESIGN)
read_liberty $lib_file
set cell [get_lib_cells $design/$design]
set failures 0

proc result {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc ns {value} {
  return [format %.3f $value]
}

# Nominal conditions against the kit's library of the same corner
proc nominal {file} {
  set found [dict create]
  set channel [open $file]
  for {set count 0} {$count < 400 && [gets $channel line] >= 0} {incr count} {
    if {[regexp {^\s*nom_(voltage|temperature)\s*:\s*(-?[0-9.]+)} $line -> key value]} {
      dict set found $key [expr {double($value)}]
    }
  }
  close $channel
  return $found
}
set model_conditions [nominal $lib_file]
set kit_conditions [nominal $::env(KIT_LIB)]
proc conditions {found} {
  return [join [lmap {key unit} {voltage V temperature C} {
    expr {[dict exists $found $key] ? "[dict get $found $key] $unit" : "no $key"}
  }] {, }]
}
result conditions [expr {[dict size $model_conditions] == 2 && $model_conditions eq $kit_conditions}] \
  "$corner model at [conditions $model_conditions], kit library [file tail $::env(KIT_LIB)] at [conditions $kit_conditions]"

# Ports of the routed netlist, bit by bit
set netlist_ports [dict create]
set channel [open $::env(NETLIST)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction high low name]} {
    if {$high eq ""} {
      dict set netlist_ports $name $direction
    } else {
      for {set bit [expr {min($low, $high)}]} {$bit <= max($low, $high)} {incr bit} {
        dict set netlist_ports "$name\[$bit\]" $direction
      }
    }
  }
  if {[regexp {^\s*(wire|sg13g2_|RM_)} $line]} break
}
close $channel

# Ports of the model
set model_ports [dict create]
set clock_ports {}
foreach port [get_lib_pins $design/$design/*] {
  if {[$port is_bus] || [$port is_pwr_gnd]} continue
  dict set model_ports [$port name] [get_property $port direction]
  if {[get_property $port is_clock]} {
    lappend clock_ports [$port name]
  }
}

# Arcs by constrained pin: role and related clock pin
set arcs [dict create]
foreach arc_set [$cell timing_arc_sets] {
  set role [$arc_set role]
  if {$role ni {setup hold recovery removal "Reg Clk to Q"}} continue
  set related [[$arc_set from] name]
  set pin [[$arc_set to] name]
  switch -- $role {
    setup - hold - recovery - removal {dict lappend arcs $pin [list $role $related]}
    "Reg Clk to Q" {dict lappend arcs $pin [list output $related]}
  }
}

# Constraints, read with stand-ins for the SDC commands so that each command
# is recorded with the comment line above it
set constraints [dict create]

proc sdc_ports {args} {
  set direction ""
  if {[lindex $args 0] eq "-filter"} {
    regexp {direction\s*==\s*(\w+)} [lindex $args 1] -> direction
    set args [lrange $args 2 end]
  }
  set found {}
  foreach pattern [concat {*}$args] {
    if {![string match {*[*?]*} $pattern]} {
      set pattern [string map {[ \\[ ] \\]} $pattern]
    }
    dict for {name port_direction} $::netlist_ports {
      if {[string match $pattern $name] && ($direction eq "" || $direction eq $port_direction)} {
        lappend found $name
      }
    }
  }
  return $found
}

proc sdc_record {command args} {
  set flags {}
  set options [dict create]
  set values {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word in {-clock -reference_pin -from -to -through -name -period -waveform -filter}} {
      dict set options $word [lindex $args [incr index]]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      lappend flags $word
    } else {
      lappend values $word
    }
  }
  dict lappend ::constraints $::sdc_mode [list $command $flags $options $values $::sdc_comment]
  return ""
}

# A clock's period, from the create_clock already read in this mode
proc sdc_property {object property} {
  if {$property ne "period"} {
    error "get_property $property is not read back"
  }
  foreach entry [expr {[dict exists $::constraints $::sdc_mode] ? [dict get $::constraints $::sdc_mode] : {}}] {
    lassign $entry command flags options
    if {$command eq "create_clock" && [dict exists $options -name] && [dict get $options -name] eq $object} {
      return [dict get $options -period]
    }
  }
  error "no period of clock $object before its get_property"
}

proc read_constraints {mode files} {
  set ::sdc_mode $mode
  set reader [interp create]
  $reader alias get_ports sdc_ports
  $reader alias all_inputs sdc_ports -filter "direction == input" *
  $reader alias all_outputs sdc_ports -filter "direction == output" *
  $reader alias get_property sdc_property
  $reader eval {
    proc get_clocks {names} {return $names}
    proc at_mean_arrival {clock} {return [list -clock $clock]}
    proc source {args} {}
    proc unknown {args} {return ""}
  }
  foreach command {create_clock set_clock_uncertainty set_input_delay set_output_delay set_case_analysis
                   set_false_path set_max_delay set_load} {
    $reader alias $command sdc_record $command
  }
  foreach file $files {
    set channel [open $file]
    set ::sdc_comment ""
    set pending ""
    while {[gets $channel line] >= 0} {
      if {$pending eq "" && [regexp {^\s*#\s*(.*)$} $line -> text]} {
        set ::sdc_comment $text
        continue
      }
      if {$pending eq "" && [string trim $line] eq ""} {
        set ::sdc_comment ""
        continue
      }
      append pending $line "\n"
      if {[info complete $pending] && ![regexp {\\\n$} $pending]} {
        $reader eval $pending
        set pending ""
      }
    }
    close $channel
  }
  interp delete $reader
}
read_constraints func $::env(FUNC_SDC)
read_constraints shift $::env(SHIFT_SDC)

# Clocks, port budgets and exceptions of the functional mode
set periods [dict create]
set uncertainty [dict create]
set budgets [dict create]
set held [dict create]
set hold_free [dict create]
set load 0.0
foreach entry [dict get $constraints func] {
  lassign $entry command flags options values comment
  switch -- $command {
    create_clock {
      dict set periods [dict get $options -name] [dict get $options -period]
    }
    set_clock_uncertainty {
      foreach clock [lindex $values 1] {
        dict set uncertainty $clock [string trimleft [lindex $flags 0] -] [lindex $values 0]
      }
    }
    set_input_delay - set_output_delay {
      set bound [expr {"-max" in $flags ? "max" : "min"}]
      foreach port [lindex $values 1] {
        dict set budgets $port [dict get $options -clock] $bound [lindex $values 0]
      }
    }
    set_case_analysis {
      foreach port [lindex $values 1] {
        dict set held $port [list [lindex $values 0] $comment]
      }
    }
    set_false_path {
      if {"-hold" in $flags && [dict exists $options -from] && ![dict exists $options -to] && ![dict exists $options -through]} {
        foreach port [dict get $options -from] {
          if {[dict exists $netlist_ports $port]} {
            dict set hold_free $port $comment
          }
        }
      }
    }
    set_load {
      set load [lindex $values 0]
    }
  }
}
set shift_held [dict create]
foreach entry [dict get $constraints shift] {
  lassign $entry command flags options values comment
  if {$command eq "set_case_analysis"} {
    foreach port [lindex $values 1] {
      dict set shift_held $port [lindex $values 0]
    }
  }
}
if {[dict size $periods] == 0 || [dict size $budgets] == 0} {
  puts "FAIL constraints: [dict size $periods] clocks and [dict size $budgets] port budgets in $::env(FUNC_SDC)"
  exit 1
}

# Ports that the function leaves unused, with their reasons
set unused [dict create]
set channel [open $::env(SIGNOFF_CONFIG)]
set text [read $channel]
close $channel
foreach table [lrange [split [string map {"\[\[" \x01} $text] \x01] 1 end] {
  if {[string match {allow]]*} $table] && [regexp -line {^\s*names\s*=\s*(.*)$} $table -> names] &&
      [regexp -line {^\s*reason\s*=\s*"(.*)"\s*$} $table -> reason]} {
    foreach {-> name} [regexp -all -inline {"([^"]+)"} $names] {
      dict set unused $name $reason
    }
  }
}
if {[dict size $unused] == 0} {
  puts "FAIL unused_ports: no unused ports listed in $::env(SIGNOFF_CONFIG)"
  exit 1
}

# Ports against the netlist
set missing {}
set turned {}
dict for {name direction} $netlist_ports {
  if {![dict exists $model_ports $name]} {
    lappend missing $name
  } elseif {[dict get $model_ports $name] ne $direction} {
    lappend turned "$name [dict get $model_ports $name]"
  }
}
set extra [lmap name [dict keys $model_ports] {expr {[dict exists $netlist_ports $name] ? [continue] : $name}}]
set faults {}
foreach {label names} [list missing $missing "other direction" $turned "not in the netlist" $extra] {
  if {$names ne {}} {
    lappend faults "[llength $names] $label ([lrange $names 0 4])"
  }
}
result ports [expr {$faults eq {}}] \
  "[dict size $model_ports] model ports, [dict size $netlist_ports] netlist ports[expr {$faults eq {} ? ", same names and directions" : ": [join $faults {, }]"}]"

set clocks [lsort [dict keys $periods]]
result clocks [expr {[lsort $clock_ports] eq $clocks}] "marked as clocks: [join [lsort $clock_ports] {, }]; clocks of the constraints: [join $clocks {, }]"

# Arcs of every port, by group
set groups {f2 f2_* f1 f1_* depth depth_* ahb h* irq irq scan scan_* reset rst_n test test_mode}
set members [dict create]
foreach name [lsort -dictionary [dict keys $model_ports]] {
  if {$name in $clocks} continue
  set group other
  foreach {label pattern} $groups {
    if {[string match $pattern $name]} {
      set group $label
      break
    }
  }
  dict lappend members $group $name
}

set exceptions {}
dict for {group names} $members {
  set faults {}
  set related_clocks {}
  foreach name $names {
    set found [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
    set roles [lmap role {setup hold recovery removal output} {
      expr {[lsearch -exact -index 0 $found $role] >= 0 ? $role : [continue]}
    }]
    set related [lsort -unique [lmap arc $found {lindex $arc 1}]]
    lappend related_clocks {*}$related
    set timed [expr {[dict exists $budgets $name] ? [lsort [dict keys [dict get $budgets $name]]] : {}}]
    if {[dict get $model_ports $name] eq "output"} {
      set wanted {output}
    } elseif {$name in {rst_n hresetn} && "recovery" in $roles} {
      set wanted {recovery removal}
    } else {
      set wanted {setup hold}
    }
    set absent [lmap role $wanted {expr {$role in $roles ? [continue] : $role}}]

    if {[dict exists $unused $name] && [llength $found] == 0} {
      lappend exceptions "$name: no arcs, [dict get $unused $name]"
    } elseif {[dict exists $held $name] && [llength $found] == 0} {
      lassign [dict get $held $name] value comment
      set shift [expr {[dict exists $shift_held $name] ? " and at [dict get $shift_held $name] in the shift mode" : ""}]
      lappend exceptions "$name: no arcs, held at $value in the functional mode$shift ($comment)"
    } elseif {$absent eq {hold} && [dict exists $hold_free $name]} {
      lappend exceptions "$name: [join $roles { and }] only, against [join $related {, }]; hold is a false path ([dict get $hold_free $name])"
    } elseif {[llength $absent] > 0} {
      lappend faults "$name lacks [join $absent { and }]"
    } elseif {$related ne $timed && ![dict exists $held $name]} {
      lappend faults "$name against [join $related {, }], constrained on [join $timed {, }]"
    }
    if {[dict exists $held $name] && [llength $found] > 0} {
      lappend exceptions "$name: [join $roles { and }] against [join $related {, }], although the functional mode holds it at [lindex [dict get $held $name] 0]"
    }
  }
  set related_clocks [lsort -unique $related_clocks]
  result arcs_$group [expr {[llength $faults] == 0}] \
    "[llength $names] ports, [expr {$related_clocks eq {} ? "none with arcs" : "arcs against [join $related_clocks {, }]"}], [expr {$faults eq {} ? "each port with its arcs or among the exceptions" : [join [lrange $faults 0 5] {, }]}]"
}
set reasons [dict create]
foreach line $exceptions {
  regexp {^(\S+): (.*)$} $line -> name reason
  dict lappend reasons $reason $name
}
dict for {reason names} $reasons {
  puts "EXCEPTION [join $names { }]: $reason"
}

# Figures from a wrapper around the model. The clocks are propagated, so the
# model's own clock tree arcs count and every figure is taken from the clock
# edge at the block's pin.
set scratch $::env(SCRATCH)
file mkdir $scratch
set wrapper [file join $scratch readback_${corner}.v]
set declarations {}
set connections {}
foreach port [get_lib_pins $design/$design/*] {
  if {[$port is_bus_bit] || [$port is_pwr_gnd]} continue
  set name [$port name]
  set range ""
  if {[$port is_bus]} {
    set bits {}
    set iterator [$port member_iterator]
    while {[$iterator has_next]} {
      regexp {\[(\d+)\]$} [[$iterator next] name] -> bit
      lappend bits $bit
    }
    $iterator finish
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  lappend declarations "  [get_property $port direction] $range$name;"
  lappend connections $name
}
set channel [open $wrapper w]
puts $channel "module readback ([join $connections {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  $design u_block ([join [lmap name $connections {format ".%s(%s)" $name $name}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design readback

foreach clock $clocks {
  create_clock -name $clock -period [dict get $periods $clock] [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous {*}[concat {*}[lmap clock $clocks {list -group $clock}]]
set transition 0.1
set_clock_transition $transition [all_clocks]
set_input_transition $transition [all_inputs]
set_load $load [all_outputs]
dict for {name found} $arcs {
  set related [lsort -unique [lmap arc $found {lindex $arc 1}]]
  foreach clock $related {
    if {[dict get $model_ports $name] eq "output"} {
      set_output_delay 0 -clock $clock -add_delay [get_ports $name]
    } else {
      set_input_delay 0 -clock $clock -add_delay [get_ports $name]
    }
  }
}

# Internal clock arrival, for the budgets
set latency [dict create]
foreach clock $clocks {
  sta::with_output_to_variable report [list report_clock_latency -include_internal_latency -clock $clock]
  if {![regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+internal clock latency} $report -> early late]} {
    puts "FAIL latency_$clock: no internal clock latency in the report"
    exit 1
  }
  dict set latency $clock $late
  puts "INFO clock_$clock: period [ns [dict get $periods $clock]] ns, uncertainty [ns [dict get $uncertainty $clock setup]] ns setup and [ns [dict get $uncertainty $clock hold]] ns hold, [ns $early] to [ns $late] ns inside the block by the model's clock tree arcs"
}

# The budgets count from the block's mean register clock arrival, taken here
# as the model's latest internal arrival, so the room that they leave is an
# estimate.
proc port_budget {entries clock bound} {
  set found {}
  foreach entry $entries {
    set name [lindex $entry 1]
    if {[dict exists $::budgets $name $clock $bound]} {
      lappend found [dict get $::budgets $name $clock $bound]
    }
  }
  return [expr {$found eq {} ? {} : [tcl::mathfunc::[expr {$bound eq "max" ? "max" : "min"}] {*}$found]}]
}

proc worst {name delay} {
  set ends [find_timing_paths -to $name -path_delay $delay -group_path_count 1]
  return [lindex $ends 0]
}

puts "INFO conditions: clock edge at the block's pins, [ns $transition] ns transition at every input and clock, $load pF on every output"
set figures [dict create]
dict for {group names} $members {
  set buckets [dict create]
  foreach name $names {
    if {![dict exists $arcs $name]} continue
    set clock [lindex [lsort -unique [lmap arc [dict get $arcs $name] {lindex $arc 1}]] 0]
    set period [dict get $periods $clock]
    if {[dict get $model_ports $name] eq "output"} {
      set end [worst [get_ports $name] max]
      dict lappend buckets [list $clock late] [list [sta::time_sta_ui [$end data_arrival_time]] $name]
      set end [worst [get_ports $name] min]
      dict lappend buckets [list $clock early] [list [sta::time_sta_ui [$end data_arrival_time]] $name]
    } else {
      set end [worst [get_pins u_block/$name] max]
      if {$end ne ""} {
        dict lappend buckets [list $clock setup] [list [expr {$period - [sta::time_sta_ui [$end data_required_time]]}] $name]
      }
      set end [worst [get_pins u_block/$name] min]
      if {$end ne ""} {
        dict lappend buckets [list $clock hold] [list [sta::time_sta_ui [$end data_required_time]] $name]
      }
    }
  }

  foreach clock [lsort -unique [lmap key [dict keys $buckets] {lindex $key 0}]] {
    set found [dict create]
    dict for {key entries} $buckets {
      if {[lindex $key 0] eq $clock} {
        dict set found [lindex $key 1] $entries
      }
    }
    set period [dict get $periods $clock]
    set arrival [dict get $latency $clock]
    set setup_margin [dict get $uncertainty $clock setup]
    set hold_margin [dict get $uncertainty $clock hold]
    set words {}
    set rooms {}
    if {[dict exists $found setup]} {
      lassign [lindex [lsort -real -decreasing -index 0 [dict get $found setup]] 0] value name
      lappend words "setup [ns $value] ($name)"
      set budget [port_budget [dict get $found setup] $clock max]
      if {$budget ne {}} {
        lappend rooms "input max [ns $budget] leaves [ns [expr {$period - $setup_margin - $arrival - $budget - $value}]]"
      }
    }
    if {[dict exists $found hold]} {
      lassign [lindex [lsort -real -decreasing -index 0 [dict get $found hold]] 0] value name
      lappend words "hold [ns $value] ($name)"
      set budget [port_budget [dict get $found hold] $clock min]
      if {$budget ne {}} {
        lappend rooms "input min [ns $budget] leaves [ns [expr {$arrival + $budget - $value - $hold_margin}]]"
      }
    }
    if {[dict exists $found late]} {
      lassign [lindex [lsort -real -index 0 [dict get $found early]] 0] low
      lassign [lindex [lsort -real -decreasing -index 0 [dict get $found late]] 0] high name
      lappend words "clock-to-output [ns $low] to [ns $high] ($name)"
      dict set figures $group/$clock $high
      set budget [port_budget [dict get $found late] $clock max]
      if {$budget ne {}} {
        lappend rooms "output max [ns $budget] leaves [ns [expr {$period - $setup_margin + $arrival - $budget - $high}]]"
      }
      set budget [port_budget [dict get $found early] $clock min]
      if {$budget ne {}} {
        lappend rooms "output min [ns $budget] leaves [ns [expr {$low - $arrival + $budget - $hold_margin}]]"
      }
    }
    puts "INFO timing_$group/$clock: [join $words {, }] ns"
    if {$rooms ne {}} {
      puts "INFO budget_$group/$clock: [join $rooms {, }] ns"
    }
  }
}

# Corner order against the slow model's figures
if {[info exists ::env(SLOW_FIGURES)] && $::env(SLOW_FIGURES) ne ""} {
  set slow [dict create]
  set channel [open $::env(SLOW_FIGURES)]
  while {[gets $channel line] >= 0} {
    if {[regexp {^INFO timing_(\S+):.* clock-to-output \S+ to (\S+) } $line -> group value]} {
      dict set slow $group $value
    }
  }
  close $channel
  set slower {}
  dict for {group value} $figures {
    if {![dict exists $slow $group] || [ns $value] >= [dict get $slow $group]} {
      lappend slower "$group [ns $value] against [expr {[dict exists $slow $group] ? [ns [dict get $slow $group]] : "none"}]"
    }
  }
  result corner_order [expr {[dict size $slow] > 0 && [llength $slower] == 0}] \
    "$corner clock-to-output below the slow model's in [expr {[dict size $figures] - [llength $slower]}] of [dict size $figures] groups[expr {$slower eq {} ? "" : ", not in [join [lrange $slower 0 5] {, }]"}]"
}

if {$failures > 0} {
  puts "Liberty read-back ($corner) failed: $failures items"
  exit 1
}
puts "Liberty read-back ($corner) passed"
