# ECO: input cones of the changed registers in the resynthesized netlist

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(ECO_NETLIST)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc first_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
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

# Changed registers
set registers {}
foreach pattern $::env(ECO_REGISTERS) {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      dict set registers [$inst getName] $inst
    }
  }
}
if {![dict size $registers]} {
  error "no register matches $::env(ECO_REGISTERS)"
}

# Whole fan-in up to registers, macros and ports
set fanin {}
set queue {}
dict for {name register} $registers {
  lappend queue [[$register findITerm D] getNet]
}
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  set driver [driver_of $net]
  if {$driver eq "" || ![is_logic [$driver getInst]]} continue
  set inst [$driver getInst]
  if {[dict exists $fanin [$inst getName]]} continue
  dict set fanin [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
}

# Keep the gates whose loads all lie in the cone or on the changed D pins
set cone $fanin
set changed 1
while {$changed} {
  set changed 0
  dict for {name inst} $cone {
    set net [output_net $inst]
    set exclusive [expr {[llength [$net getBTerms]] == 0}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[dict exists $cone [$load getName]]} continue
      if {[dict exists $registers [$load getName]] && [[$iterm getMTerm] getName] eq "D"} continue
      set exclusive 0
    }
    if {!$exclusive} {
      dict unset cone $name
      set changed 1
    }
  }
}

# Inputs of the cone. A net that other logic shares is traced back through
# buffers and inverters to its register or port and taken with its polarity;
# a shared logic gate on the way is copied into the cone with its chain.
set changed 1
while {$changed} {
  set changed 0
  set leaves {}
  dict for {name inst} $cone {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      set driver [driver_of $net]
      if {$driver ne "" && [dict exists $cone [[$driver getInst] getName]]} continue
      if {[dict exists $leaves [$net getName]]} continue
      set polarity 0
      set chain {}
      set source_net $net
      while {$driver ne "" && [is_logic [$driver getInst]]} {
        set source [$driver getInst]
        set kind [cell_kind $source]
        lappend chain $source
        if {$kind eq "logic"} break
        if {$kind eq "inverter"} {
          set polarity [expr {1 - $polarity}]
        }
        set source_net [[first_input $source] getNet]
        set driver [driver_of $source_net]
      }
      if {[llength $chain] && [cell_kind [lindex $chain end]] eq "logic"} {
        foreach source $chain {
          dict set cone [$source getName] $source
        }
        set changed 1
        break
      }
      if {$driver eq ""} {
        set port [lindex [$source_net getBTerms] 0]
        dict set leaves [$net getName] [list "" [$port getName] $polarity]
      } else {
        dict set leaves [$net getName] [list [[$driver getInst] getName] [[$driver getMTerm] getName] $polarity]
      }
    }
    if {$changed} break
  }
}

# Description for the ECO stage
set channel [open $::env(ECO_CONE) w]
puts $channel "# Input cones of [dict size $registers] registers in [file tail $::env(ECO_NETLIST)], written by flow/eco_cone.tcl"
dict for {name register} $registers {
  puts $channel [list eco_register $name [[[$register findITerm D] getNet] getName]]
}
dict for {name inst} $cone {
  puts $channel [list eco_gate $name [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} {
        puts $channel [list eco_pin $name [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
      }
    }
  }
}
dict for {net leaf} $leaves {
  puts $channel [list eco_leaf $net {*}$leaf]
}
close $channel

set kinds {}
dict for {name inst} $cone {
  dict incr kinds [[$inst getMaster] getName]
}
puts "ECO cone: [dict size $registers] registers, [dict size $cone] gates, [dict size $leaves] inputs"
dict for {master count} [lsort -stride 2 $kinds] {
  puts [format "  %-20s %d" $master $count]
}
