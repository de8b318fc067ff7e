# After global placement: free the pin registers, then check the design

set freed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr freed
  }
}
puts "Pin registers freed for legalization: $freed"

# Inputs that buffer_ports passed over
# At puw_vga buffer_ports leaves f1_valid on its logic gate, which sign-off's
# port check fails, so every input with logic on its net gets a buffer here.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} continue
  if {[$net getSigType] in {POWER GROUND}} continue
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  if {[llength $loads] == 1} {
    set lib_cell [lindex [get_lib_cells [[[[lindex $loads 0] getInst] getMaster] getName]] 0]
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} continue
  }
  set box [$bterm getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  insert_buffer -buffer_cell sg13g2_buf_1 -net [get_nets [$net getName]] -location $location \
    -buffer_name "port_input_buffer_$added" -net_name "port_input_net_$added"
  puts "Input buffer added at [$bterm getName]"
  incr added
}
puts "Input buffers added: $added"

# Port buffers
# Later timing repair may take a port's buffer out and hang logic on the
# port's net, which leaves the port unbuffered. Each port net with a single
# buffer or inverter is held with that cell from here on. Global placement
# pulls an input's buffer toward its loads, up to 1.4 mm from the pin at
# puw_vga, and the held net from the pin to the buffer's gate then cannot
# take an antenna diode (f1_valid broke the Metal5 rule at puw_vga). Each
# input's cell therefore moves to the row site nearest its pin, where
# detailed placement legalizes it, and the long wire is the buffer's own
# output net, which repair and the router treat as any other.
set rows_near {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site_width [[$row getSite] getWidth]
  lappend rows_near [list $x [expr {$x + [$row getSiteCount] * $site_width}] $y $site_width]
}
proc site_near_pin {rows bterm inst} {
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row $rows {
    lassign $row low high y site_width
    if {$high - $low < $width} continue
    set x [expr {$low + max(0, ($pin_x - $width / 2 - $low) / $site_width) * $site_width}]
    set x [expr {min($x, $low + ($high - $width - $low) / $site_width * $site_width)}]
    set distance [expr {abs($x + $width / 2 - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x $y]
    }
  }
  return $best
}
set moved 0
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
  set cell [lindex $cells 0]
  if {[$bterm getIoType] eq "INPUT"} {
    lassign [site_near_pin $rows_near $bterm $cell] distance x y
    if {$distance ne ""} {
      $cell setLocation $x $y
      incr moved
    }
  }
  $net setDoNotTouch 1
  $cell setDoNotTouch 1
  incr held
}
puts "Port buffers held: $held, ports without one: [llength $unbuffered] [lrange $unbuffered 0 9]"
puts "Input port buffers moved to their pins: $moved"

source [file join [file dirname [info script]] check_design.tcl]
