# Manifest of the hand-off folder
#   tclsh scripts/handoff_manifest.tcl HANDOFF_DIR RUN_NAME CELL_LIBERTY LEVEL

lassign $argv handoff_dir run_name cell_lib level
if {$handoff_dir eq "" || $run_name eq "" || $cell_lib eq "" || $level eq ""} {
  puts stderr "usage: tclsh scripts/handoff_manifest.tcl HANDOFF_DIR RUN_NAME CELL_LIBERTY LEVEL"
  exit 1
}
set root [file dirname [file dirname [file normalize [info script]]]]

# Corner of a timing model from its own header
proc model_corner {file} {
  set found [dict create]
  set channel [open $file]
  for {set count 0} {$count < 400 && [gets $channel line] >= 0} {incr count} {
    if {[regexp {^\s*nom_(voltage|temperature)\s*:\s*(-?[0-9.]+)} $line -> key value]} {
      dict set found $key [format %g $value]
    }
  }
  close $channel
  if {[dict size $found] != 2} {
    error "no nominal voltage and temperature in $file"
  }
  return "[dict get $found voltage] V, [dict get $found temperature] C"
}

# Corner of the kit's SRAM view that the flow reads with each model
proc sram_corner {corner} {
  set channel [open [file join $::root flow common.mk]]
  set text [read $channel]
  close $channel
  set key [string toupper $corner]
  if {![regexp -line "^export ${key}_LIB_FILES\\s*=.*\\$\\(SRAM\\)_\[a-z\]+_(\\d+)p(\\d+)V_(m?)(\\d+)C\\.lib\\s*$" $text -> volts decimals minus degrees]} {
    error "no $corner SRAM view in flow/common.mk"
  }
  return "$volts.$decimals V, [expr {$minus eq "m" ? "-" : ""}]$degrees C"
}

# Revision of the standard-cell Liberty that the timing models were written with
set channel [open $cell_lib]
set header [read $channel 4000]
close $channel
if {![regexp {revision\s*:\s*"\$Revision:\s*([0-9.]+)} $header -> cell_revision]} {
  error "no revision in the header of $cell_lib"
}
set model "timing model from the routed layout and its parasitics, on revision $cell_revision of the standard-cell Liberty"

set views [list \
  $level.gds "layout, with the kit's SRAM and standard-cell layouts merged" "" \
  $level.lef "abstract: pins and obstructions, the fuse keep-out open on Metal1 to Metal4" "" \
  ${level}_slow.lib $model slow \
  ${level}_fast.lib $model fast \
  $level.v "routed netlist, without fill and antenna cells" "" \
  $level.spef "parasitics of the routed layout" "one extraction, read at both corners" \
  ${level}_func.sdc "stand-alone constraints of the functional mode" "" \
  ${level}_shift.sdc "stand-alone constraints of the scan shift mode" "" \
  cell_list.tcl "derives the approved cell list from the installed Liberty and checks a netlist against it" ""]

# Every listed view present, and nothing else
set listed [lmap {name content corner} $views {set name}]
set present [lmap path [glob -nocomplain -type f -directory $handoff_dir *] {file tail $path}]
set missing [lmap name $listed {expr {$name in $present ? [continue] : $name}}]
set unknown [lmap name $present {expr {$name in $listed || $name eq "MANIFEST.rst" ? [continue] : $name}}]
if {[llength $missing] > 0 || [llength $unknown] > 0} {
  foreach name [lsort $missing] {
    puts stderr "missing view: [file join $handoff_dir $name]"
  }
  foreach name [lsort $unknown] {
    puts stderr "not a hand-off view: [file join $handoff_dir $name]"
  }
  exit 1
}

set commit [exec git -C $root describe --always --dirty]

set rows {}
foreach {name content corner} $views {
  set path [file join $handoff_dir $name]
  if {$corner in {slow fast}} {
    set corner "$corner, [model_corner $path] (SRAM view [sram_corner $corner])"
  }
  set digest [lindex [exec sha256sum $path] 0]
  lappend rows [list $name $content $corner [file size $path] $digest]
}

set channel [open [file join $handoff_dir MANIFEST.rst] w]
set title "Hand-off views of $level"
puts $channel $title
puts $channel [string repeat = [string length $title]]
puts $channel ""
puts $channel "Built from commit ``$commit`` in run $run_name."
puts $channel ""
puts $channel ".. list-table::"
puts $channel "   :header-rows: 1"
puts $channel ""
foreach row [linsert $rows 0 {File Content Corner "Size (bytes)" SHA-256}] {
  lassign $row name content corner size digest
  puts $channel "   * - [expr {[string match *.* $name] ? "``$name``" : $name}]"
  foreach cell [list $content $corner $size $digest] {
    puts $channel [expr {$cell eq "" ? "     -" : "     - $cell"}]
  }
}
close $channel
puts "Wrote [file join $handoff_dir MANIFEST.rst]: [llength $rows] views, commit $commit, run $run_name"
