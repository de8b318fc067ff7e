# Read-back of the hand-off netlist against the routed layout

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(ROUTED_DEF)

set block [ord::get_db_block]
set failures 0

proc result {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# Names without the escapes of Verilog and DEF
proc plain {name} {
  return [string map {\\ ""} [string trim $name]]
}

proc counts {masters} {
  set found [dict create]
  foreach master $masters {
    dict incr found $master
  }
  return [join [lmap {master count} [lsort -stride 2 -index 1 -integer -decreasing $found] {format "%d %s" $count $master}] {, }]
}

# Netlist: ports, instances and their connections
set ports [dict create]
set cells [dict create]
set pins [dict create]
set statement ""
set channel [open $::env(NETLIST)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction high low name]} {
    if {$high eq ""} {
      dict set ports $name [string toupper $direction]
    } else {
      for {set bit [expr {min($low, $high)}]} {$bit <= max($low, $high)} {incr bit} {
        dict set ports "$name\[$bit\]" [string toupper $direction]
      }
    }
    continue
  }
  if {$statement eq "" && ![regexp {^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line]} continue
  if {$statement eq "" && [regexp {^\s*(module|wire|assign|input|output|inout)\s} $line]} continue
  append statement $line " "
  if {![regexp {\)\s*;\s*$} $line]} continue

  regexp {^\s*(\S+)\s+(\\\S+|\S+?)\s*\((.*)\)\s*;\s*$} $statement -> master name body
  set name [plain $name]
  dict set cells $name $master
  foreach {-> pin nets} [regexp -all -inline {\.(\w+)\(\s*(\{[^\}]*\}|[^()]*?)\s*\)} $body] {
    if {[string index $nets 0] ne "\{"} {
      dict set pins $name $pin [plain $nets]
      continue
    }
    # A concatenation lists the bus from its highest bit down
    set bits [split [string trim $nets "{} "] ,]
    set bit [llength $bits]
    foreach net $bits {
      dict set pins $name "$pin\[[incr bit -1]\]" [plain $net]
    }
  }
  set statement ""
}
close $channel
if {[dict size $ports] == 0 || [dict size $cells] == 0} {
  puts "FAIL netlist: [dict size $ports] ports and [dict size $cells] instances in $::env(NETLIST)"
  exit 1
}

# Instances
set mismatched {}
set unconnected {}
set layout_only {}
set logic_only {}
set checked 0
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set master [$inst getMaster]
  if {![dict exists $cells $name]} {
    lappend layout_only [list $name [$master getName] [$master getType]]
    continue
  }
  if {[dict get $cells $name] ne [$master getName]} {
    lappend mismatched "$name [dict get $cells $name] against [$master getName]"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set routed [expr {$net eq "NULL" ? "" : [plain [$net getName]]}]
    set listed [expr {[dict exists $pins $name $pin] ? [dict get $pins $name $pin] : ""}]
    incr checked
    if {$routed ne $listed} {
      lappend unconnected "$name/$pin '$listed' against '$routed'"
    }
  }
  dict unset cells $name
}
set netlist_only [dict keys $cells]

result instances [expr {[llength $netlist_only] == 0 && [llength $mismatched] == 0}] \
  "[expr {[llength [$block getInsts]] - [llength $layout_only]}] in both, [llength $mismatched] with another master[expr {$mismatched eq {} ? "" : " ([lrange $mismatched 0 3])"}], [llength $netlist_only] only in the netlist[expr {$netlist_only eq {} ? "" : " ([lrange $netlist_only 0 4])"}]"
result connections [expr {[llength $unconnected] == 0}] \
  "$checked signal pins compared, [llength $unconnected] on another net[expr {$unconnected eq {} ? "" : " ([lrange $unconnected 0 3])"}]"

# Layout-only instances must be fill, tap, end-cap or antenna cells
set physical {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set logic [lmap entry $layout_only {expr {[lindex $entry 2] in $physical ? [continue] : [lrange $entry 0 1]}}]
result layout_only [expr {[llength $logic] == 0}] \
  "[llength $layout_only] instances not in the netlist: [counts [lmap entry $layout_only {lindex $entry 1}]][expr {$logic eq {} ? ", none with logic" : "; with logic [lrange $logic 0 4]"}]"

# Ports
set faults {}
set supplies {}
foreach bterm [$block getBTerms] {
  set name [plain [$bterm getName]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies $name
    continue
  }
  if {![dict exists $ports $name]} {
    lappend faults "$name only in the layout"
  } elseif {[dict get $ports $name] ne [$bterm getIoType]} {
    lappend faults "$name [dict get $ports $name] against [$bterm getIoType]"
  }
  dict unset ports $name
}
foreach name [dict keys $ports] {
  lappend faults "$name only in the netlist"
}
result ports [expr {[llength $faults] == 0}] \
  "[expr {[llength [$block getBTerms]] - [llength $supplies]}] signal ports alike in name and direction[expr {$faults eq {} ? "" : ", except [llength $faults]: [lrange $faults 0 4]"}]; supplies [join $supplies {, }] in the layout only"

if {$failures > 0} {
  puts "Netlist read-back failed: $failures items"
  exit 1
}
puts "Netlist read-back passed"
