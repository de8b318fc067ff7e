# Pin places of a routed layout, one line a pin, for flow/pin_places.txt

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lines {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    utl::error FLW 751 "[$bterm getName] has more than one pin shape"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  lappend lines [format "%s %s %.3f %.3f" [$bterm getName] [[$box getTechLayer] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set channel [open $::env(PLACES_FILE) w]
puts $channel "# Signal pins of release 3.0 (SO9's routed DEF): name, layer, centre x and y in um."
puts $channel "# Written by scripts/pin_places.tcl (make pin-places); the layout flow places the pins here."
puts $channel [join [lsort -dictionary $lines] "\n"]
close $channel
puts "Pins written: [llength $lines]"
