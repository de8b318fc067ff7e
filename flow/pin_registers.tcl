# Macro pin registers in the first free row in front of their pins

# A macro's read data arrives late in the cycle, so the register that takes
# it must sit at the pin. Global placement pulls it toward its loads instead,
# hundreds of microns away and through a gap of the macro row. Each register
# is held here while the rest is placed, and is freed again after global
# placement.
set block [ord::get_db_block]

# Rows by height, each a list of segments
set rows_at {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site_width [[$row getSite] getWidth]
  dict lappend rows_at $y [list $x [expr {$x + [$row getSiteCount] * $site_width}] $site_width [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set heights [lsort -integer [dict keys $rows_at]]

set held 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]

  # The halo is the placement blockage around the macro
  set halo $box
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage isSoft] || [$area xMin] > [$box xMin] || [$area yMin] > [$box yMin] ||
        [$area xMax] < [$box xMax] || [$area yMax] < [$box yMax]} continue
    set halo $area
  }

  # Read data registers, by pin position
  set registers {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[[$load getMTerm] getName] ne "D" || ![[$inst getMaster] isSequential]} continue
      set pin [$iterm getBBox]
      lappend registers [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $inst [expr {[$pin yMin] == [$box yMin]}]]
    }
  }
  if {[llength $registers] == 0} continue

  # Rows outward from the halo on the pin side
  set south [lindex $registers 0 2]
  set candidates {}
  foreach y $heights {
    if {$south && $y + $row_height <= [$halo yMin]} {
      set candidates [linsert $candidates 0 $y]
    } elseif {!$south && $y >= [$halo yMax]} {
      lappend candidates $y
    }
  }

  # Each register at its pin, or right of the last one in the row
  set ends {}
  foreach entry [lsort -integer -index 0 $registers] {
    lassign $entry pin_x inst
    set width [[$inst getMaster] getWidth]
    set placed 0
    foreach y $candidates {
      foreach segment [dict get $rows_at $y] {
        lassign $segment low high site_width orient
        set x [expr {$low + max(0, ($pin_x - $width / 2 - $low) / $site_width) * $site_width}]
        set x [expr {min($x, $low + ($high - $width - $low) / $site_width * $site_width)}]
        if {[dict exists $ends $y] && $x < [dict get $ends $y]} {
          set x [dict get $ends $y]
        }
        if {$x < $low || $x + $width > $high || $pin_x < $low || $pin_x > $high} continue
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict set ends $y [expr {$x + $width}]
        set placed 1
        break
      }
      if {$placed} break
    }
    if {!$placed} {
      utl::error FLW 741 "No row in front of [$macro getName] for [$inst getName]"
    }
    incr held
  }
}
puts "Pin registers held at their macro pins: $held"
