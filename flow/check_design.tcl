# Stop on open constraints, bad macros and open supplies

set block [ord::get_db_block]
set faults {}

# Constraints that match nothing
# Reading the file again also warns where a delay replaces its own earlier
# copy, so only the messages about missing objects and empty lists count.
utl::redirectStringBegin
read_sdc $::env(FLOW_SDC_FILE)
set messages [utl::redirectStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {not found|does nothing|matches nothing|is gone} $line]} {
    lappend faults "constraints: $line"
  }
}

# Unconstrained endpoints
utl::redirectStringBegin
check_setup -unconstrained_endpoints
set messages [utl::redirectStringEnd]
if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $messages -> count]} {
  lappend faults "timing: $count unconstrained endpoints"
}

# Macros fixed, inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend faults "macro: $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro: $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend faults "macro: $name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro: $name overlaps $other"
    }
  }
  lappend boxes $name $box
}

# Supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is open"
    }
  }
}
# Cells are not on their rows until detailed placement, so the grid is
# judged with the fixed macros alone.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "supply: $net grid: $message"
  }
}

foreach fault [lrange $faults 0 49] {
  puts "Design check: $fault"
}
if {[llength $faults] > 0} {
  puts "Design check failed: [llength $faults] faults"
  exit 1
}
puts "Design check passed"
