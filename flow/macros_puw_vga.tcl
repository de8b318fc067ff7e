# Macro rows of puw_vga: three rows, because four rows of the taller macros
# would leave the main band a third of the core's height less

# Columns of the north rows
# Four columns span the core, so the window's three gaps run straight through
# both north rows and the vote macro stands at the east end.
set columns 4
set span [expr {[$core xMax] - [$core xMin] - $columns * $macro_width}]
set column_x {}
for {set column 0} {$column < $columns} {incr column} {
  lappend column_x [expr {[$core xMin] + ($column * ($macro_width + $span / ($columns - 1))) / $site_width * $site_width}]
}
lset column_x end [expr {[$core xMin] + ([$core xMax] - $macro_width - [$core xMin]) / $site_width * $site_width}]

# Rows
# The north channel of two halos and 40 um of cells holds the pin registers
# and write drivers of row N1. Row S1 faces the main band directly.
set channel [expr {120 * $dbu}]
set north1_y [expr {[$core yMin] + ([$core yMax] - $macro_height - [$core yMin]) / $row_height * $row_height}]
set north2_y [expr {[$core yMin] + ($north1_y - $channel - $macro_height - [$core yMin]) / $row_height * $row_height}]
set south1_y [$core yMin]

# South row, flush east with gaps of at least one channel between its macros
set east_x [lindex $column_x end]
set pitch [expr {int(ceil(double($macro_width + $channel) / $site_width)) * $site_width}]
set south_x [list [expr {$east_x - 2 * $pitch}] [expr {$east_x - $pitch}] $east_x]
if {[lindex $south_x 0] < $keepout_x} {
  utl::error FLW 703 "Row S1 reaches into the keep-out"
}

# Phase macros and the vote macro in N1, intensity macros in N2 facing the
# lanes, both with pins south. N2's east column stays open below the vote
# macro. The first-frequency macros face north onto the band.
set places [list \
  [lindex $window 3] [lindex $column_x 0] $north1_y R0 \
  [lindex $window 4] [lindex $column_x 1] $north1_y R0 \
  [lindex $window 5] [lindex $column_x 2] $north1_y R0 \
  [lindex $vote 0] [lindex $column_x 3] $north1_y R0 \
  [lindex $window 0] [lindex $column_x 0] $north2_y R0 \
  [lindex $window 1] [lindex $column_x 1] $north2_y R0 \
  [lindex $window 2] [lindex $column_x 2] $north2_y R0 \
  [lindex $first 0] [lindex $south_x 0] $south1_y MX \
  [lindex $first 1] [lindex $south_x 1] $south1_y MX \
  [lindex $first 2] [lindex $south_x 2] $south1_y MX]
