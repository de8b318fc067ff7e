# Yield-approved cell list from the Liberty, and the netlist check against it

proc usage {} {
    puts stderr "usage: tclsh cell_list.tcl OUTDIR STDCELL.lib \[MACRO.lib ...\]"
    puts stderr "       tclsh cell_list.tcl check NETLIST.v \[ALLOWED.txt\]"
    exit 2
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# Liberty reader: a flat token walk that keeps what the rule needs
proc read_liberty {path} {
    set text [read_text $path]
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {\\\n} $text { } text
    set pattern {\}|[A-Za-z_]\w*\s*\([^)]*\)\s*[\{;]|[A-Za-z_]\w*\s*:\s*(?:"[^"]*"|[^;"]*)\s*;}
    set stack {}
    set cells {}
    set cell ""
    foreach token [regexp -all -inline $pattern $text] {
        if {$token eq "\}"} {
            set stack [lrange $stack 0 end-1]
            if {[llength $stack] == 1} { set cell "" }
            continue
        }

        if {[regexp {^(\w+)\s*\(([^)]*)\)\s*\{$} $token -> group argument]} {
            set argument [string trim $argument " \""]
            lappend stack [list $group $argument]
            set depth [llength $stack]
            if {$group eq "cell" && $depth == 2} {
                set cell $argument
                dict set cells $cell [dict create pins {} groups {} attributes {} delays {}]
            } elseif {$cell ne "" && $depth == 3} {
                dict set cells $cell groups [concat [dict get $cells $cell groups] $group]
                if {$group eq "pin"} { dict set cells $cell pins $argument {} }
            }
            continue
        }

        if {$cell eq ""} continue
        set groups [lmap entry $stack {lindex $entry 0}]

        # First table value of each delay arc
        if {[regexp {^values\s*\(\s*"\s*([-0-9.eE+]+)} $token -> first]
                && [lindex $groups end] in {cell_rise cell_fall}
                && [lrange $groups 2 3] eq {pin timing}} {
            dict set cells $cell delays [concat [dict get $cells $cell delays] $first]
            continue
        }

        if {![regexp {^(\w+)\s*:\s*(.*?)\s*;$} $token -> name value]} continue
        set value [string trim $value "\""]
        set depth [llength $stack]
        if {$depth == 2} {
            dict set cells $cell attributes $name $value
        } elseif {$depth == 3 && [lindex $groups 2] eq "pin"} {
            dict set cells $cell pins [lindex $stack 2 1] $name $value
        }
    }
    return $cells
}

proc classify {cells} {
    set verdicts {}
    set copy_delays {}

    dict for {cell data} $cells {
        set attributes [dict get $data attributes]
        set groups [dict get $data groups]
        set inputs {}
        set outputs {}
        set functions {}
        set three_state 0
        set bus_hold 0
        dict for {pin fields} [dict get $data pins] {
            set direction [expr {[dict exists $fields direction] ? [dict get $fields direction] : ""}]
            if {$direction eq "input"} { lappend inputs $pin }
            if {$direction in {output inout}} { lappend outputs $pin }
            if {[dict exists $fields function]} { lappend functions [dict get $fields function] }
            if {[dict exists $fields three_state]} { set three_state 1 }
            if {[dict exists $fields driver_type] && [dict get $fields driver_type] eq "bus_hold"} { set bus_hold 1 }
        }
        set sequential [expr {"ff" in $groups || "ff_bank" in $groups || "latch" in $groups || "latch_bank" in $groups
                              || "statetable" in $groups}]

        if {$bus_hold} {
            dict set verdicts $cell [list excluded "bus holder"]
        } elseif {$three_state} {
            dict set verdicts $cell [list excluded "three-state output"]
        } elseif {[dict exists $attributes clock_gating_integrated_cell]} {
            dict set verdicts $cell [list allowed "clock gate"]
        } elseif {"latch" in $groups || "latch_bank" in $groups} {
            dict set verdicts $cell [list excluded "latch"]
        } elseif {"statetable" in $groups} {
            dict set verdicts $cell [list excluded "state table outside a clock gate"]
        } elseif {$sequential} {
            dict set verdicts $cell [list allowed "flip-flop"]
        } elseif {![llength $outputs]} {
            # Fill, decap and antenna diode cells carry no logic. The layout places them, so they stay on the list.
            dict set verdicts $cell [list allowed "physical only"]
        } elseif {![llength $inputs]} {
            dict set verdicts $cell [list allowed "tie"]
        } elseif {[llength $inputs] >= 4} {
            dict set verdicts $cell [list excluded "[llength $inputs] inputs"]
        } else {
            dict set verdicts $cell [list allowed "logic"]
            if {[llength $inputs] == 1 && [llength $functions] == 1 && [lindex $functions 0] eq [lindex $inputs 0]
                    && [llength [dict get $data delays]]} {
                dict set copy_delays $cell [tcl::mathfunc::max {*}[dict get $data delays]]
            }
        }
    }

    # A copy cell more than twice as slow as the fastest one, unloaded, is there only to add delay.
    if {[dict size $copy_delays]} {
        set fastest [tcl::mathfunc::min {*}[dict values $copy_delays]]
        dict for {cell delay} $copy_delays {
            if {$delay > 2.0 * $fastest} {
                dict set verdicts $cell [list excluded [format "delay cell, %.3f ns against %.3f ns" $delay $fastest]]
            }
        }
    }
    return $verdicts
}

proc generate {folder stdcell_lib macro_libs} {
    set verdicts [classify [read_liberty $stdcell_lib]]
    if {![dict size $verdicts]} {
        puts stderr "no cells found in $stdcell_lib"
        exit 1
    }

    foreach macro_lib $macro_libs {
        dict for {cell data} [read_liberty $macro_lib] {
            dict set verdicts $cell [list allowed "macro"]
        }
    }

    file mkdir $folder
    set allowed [open [file join $folder allowed.txt] w]
    set excluded [open [file join $folder dont_use.txt] w]
    set report [open [file join $folder cell_list.txt] w]
    set counts {}
    foreach cell [lsort [dict keys $verdicts]] {
        lassign [dict get $verdicts $cell] verdict reason
        puts $report [format "%-36s %-9s %s" $cell $verdict $reason]
        dict incr counts $verdict
        if {$verdict eq "allowed"} {
            puts $allowed $cell
        } else {
            puts $excluded $cell
            puts [format "excluded %-28s %s" $cell $reason]
        }
    }
    close $allowed
    close $excluded
    close $report
    puts "[dict get $counts allowed] cells allowed, [dict get $counts excluded] excluded, in $folder"
}

# Netlist check: every leaf instance must be of an allowed cell
proc check {netlist list_file} {
    if {![file readable $list_file]} {
        puts stderr "cannot read the cell list $list_file"
        exit 2
    }
    set allowed {}
    foreach line [split [read_text $list_file] "\n"] {
        set line [string trim $line]
        if {$line ne "" && ![string match "#*" $line]} { dict set allowed [lindex $line 0] 1 }
    }

    if {![file readable $netlist]} {
        puts stderr "cannot read the netlist $netlist"
        exit 2
    }
    set text [read_text $netlist]
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {//[^\n]*} $text {} text
    regsub -all {\(\*.*?\*\)} $text {} text

    set keywords {module endmodule input output inout wire reg tri assign supply0 supply1 parameter localparam
                  defparam timescale}
    set modules {}
    set instances {}
    set module ""
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {[regexp {^endmodule\s*(.*)$} $statement -> statement]} { set module "" }
        if {[regexp {^module\s+(\S+?)\s*[(#]?} $statement -> name]} {
            set module $name
            dict set modules $name 1
            continue
        }
        if {$statement eq "" || [lindex [split $statement " \t\n"] 0] in $keywords} continue
        if {[regexp {^(\\\S+|[\w$]+)\s*(?:#\s*\(.*\))?\s*(\\\S+|[\w$.\[\]]+)\s*\(} $statement -> master name]} {
            lappend instances [list $module $name $master]
        }
    }

    set leaves 0
    set masters {}
    set bad 0
    foreach instance $instances {
        lassign $instance module name master
        if {[dict exists $modules $master]} continue
        incr leaves
        dict incr masters $master
        if {![dict exists $allowed $master]} {
            puts "not on the list: $module $name ($master)"
            incr bad
        }
    }
    puts "$leaves instances of [dict size $masters] cells checked against $list_file"
    if {!$leaves} {
        puts stderr "no cell instances found in $netlist"
        exit 2
    }
    if {$bad} {
        puts "FAIL: $bad instances of cells outside the list"
        exit 1
    }
    puts "PASS: every instance is of a listed cell"
}

if {[lindex $argv 0] eq "check"} {
    if {[llength $argv] < 2 || [llength $argv] > 3} usage
    set list_file [expr {[llength $argv] == 3 ? [lindex $argv 2] : "build/cells/allowed.txt"}]
    check [lindex $argv 1] $list_file
} else {
    if {[llength $argv] < 2} usage
    generate [lindex $argv 0] [lindex $argv 1] [lrange $argv 2 end]
}
