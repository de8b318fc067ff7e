# Synthesis of puw, or of the top in SYNTH_TOP, with gatesyn

set out $::env(SYNTH_OUT)
file mkdir $out

# Libraries and the cell list
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_SLOW_LIB)
set channel [open $::env(DONT_USE_LIST)]
set excluded [split [string trim [read $channel]] "\n"]
close $channel
set_dont_use $excluded
read_lef $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEF)

# Design
set top puw
if {[info exists ::env(SYNTH_TOP)]} { set top $::env(SYNTH_TOP) }
read_rtl -top $top -parameter SEARCH_X=$::env(SEARCH_X) {*}$::env(RTL_FILES)

# Settings
set_thread_count 4
set_reset_inputs {rst_n hresetn}
set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI} -per_port
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells sg13g2_slgcp_1

# Constraints
foreach sdc $::env(SYNTH_SDC) {
    read_sdc -read_dir /opt/signoff $sdc
}

# Build
set start [clock milliseconds]
synthesize -stages $out/hints
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
report_results > $out/results.txt
report_estimate > $out/estimate.txt
write_hints $out/hints
write_reference $out/reference.v
write_netlist $out/mapped.v

# Inferred clock gates come with their test enable tied low. Every gate must be open while the
# chains shift, so we move those pins onto scan_en and drop the tie cells that fed nothing else.
set channel [open $out/mapped.v]
set lines [split [read $channel] "\n"]
close $channel
set inside 0
set freed {}
set edited {}
foreach line $lines {
    if {[regexp {^\s*sg13g2_slgcp_1\s} $line]} { set inside 1 }
    if {$inside && [regexp {^(\s*)\.SCE\(([^)]*)\)(,?)\s*$} $line -> indent net comma] && $net ne "scan_en"} {
        lappend freed $net
        set line "$indent.SCE(scan_en)$comma"
    }
    if {[regexp {\);\s*$} $line]} { set inside 0 }
    lappend edited $line
}
set text [join $edited "\n"]

set ties_removed 0
foreach net [lsort -unique $freed] {
    if {[regexp -all "***=($net)" $text] != 1} continue
    set name [regsub -all {[][{}()*+?.\\^$|]} $net {\\&}]
    incr ties_removed [regsub "\n\\s*sg13g2_tielo\\s+\\S+\\s*\\(\\s*\\.L_LO\\($name\\)\\s*\\);" $text {} text]
    regsub "\n\\s*wire $name;" $text {} text
}

set channel [open $out/puw.v w]
puts -nonewline $channel $text
close $channel
puts "clock gates moved to scan_en: [llength $freed], tie cells removed: $ties_removed"

# Counts
set masters {}
foreach cell [get_cells *] {
    dict incr masters [get_property $cell ref_name]
}
set standard_library [get_name [get_property [get_lib_cells sg13g2_inv_1] library]]
set figures [dict create cells 0 logic_cells 0 buffers 0 inverters 0 ties 0 registers 0 clock_gates 0 macros 0]
set stdcell_area 0.0
set macro_area 0.0
dict for {master count} $masters {
    set lib_cell [get_lib_cells $master]
    set area [get_property $lib_cell area]
    if {[get_name [get_property $lib_cell library]] ne $standard_library} {
        dict incr figures macros $count
        set macro_area [expr {$macro_area + $count * $area}]
        continue
    }
    if {$master eq "sg13g2_tielo"} { set count [expr {$count - $ties_removed}] }
    dict incr figures cells $count
    set stdcell_area [expr {$stdcell_area + $count * $area}]
    if {[get_property $lib_cell is_buffer]} {
        dict incr figures buffers $count
    } elseif {![llength [get_lib_pins -of_objects $lib_cell -filter {direction == input}]]} {
        dict incr figures ties $count
    } else {
        dict incr figures logic_cells $count
    }
    if {[get_property $lib_cell is_inverter]} { dict incr figures inverters $count }
    if {$master in {sg13g2_slgcp_1 sg13g2_lgcp_1}} { dict incr figures clock_gates $count }
}
dict set figures registers [llength [get_cells -filter "is_macro == 0" [all_registers -cells -edge_triggered]]]
dict set figures stdcell_area_um2 [format %.1f $stdcell_area]
dict set figures macro_area_um2 [format %.1f $macro_area]
dict set figures search_x $::env(SEARCH_X)
dict set figures synthesis_seconds [format %.1f $seconds]

set channel [open $out/counts.txt w]
dict for {name value} $figures {
    puts $channel "$name $value"
    puts [format "%-20s %s" $name $value]
}
close $channel
