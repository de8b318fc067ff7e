# After global placement: free the pin registers, then check the design

set freed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr freed
  }
}
puts "Pin registers freed for legalization: $freed"

source [file join [file dirname [info script]] check_design.tcl]
