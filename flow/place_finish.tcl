# After global placement: free the pin registers, then check the design

set freed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr freed
  }
}
puts "Pin registers freed for legalization: $freed"

# Port buffers
# Later timing repair may take a port's buffer out and hang logic on the
# port's net, which leaves the port unbuffered. Each port net with a single
# buffer or inverter is held with that cell from here on.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set held 0
set unbuffered {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
  set cells {}
  foreach iterm [$net getITerms] {
    lappend cells [$iterm getInst]
  }
  set cells [lsort -unique $cells]
  set single [expr {[llength $cells] == 1}]
  if {$single} {
    set lib_cell [lindex [get_lib_cells [[[lindex $cells 0] getMaster] getName]] 0]
    set single [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}]
  }
  if {!$single} {
    lappend unbuffered [$bterm getName]
    continue
  }
  $net setDoNotTouch 1
  [lindex $cells 0] setDoNotTouch 1
  incr held
}
puts "Port buffers held: $held, ports without one: [llength $unbuffered] [lrange $unbuffered 0 9]"

source [file join [file dirname [info script]] check_design.tcl]
