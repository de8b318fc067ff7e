# After the first global placement: pin registers, then scan chains

source [file join [file dirname [info script]] pin_registers.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
