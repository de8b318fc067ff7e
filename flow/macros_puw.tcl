# Macro rows of puw: two window rows in the north, first-frequency and vote
# rows in the south, east of the keep-out

# Row and column places
set west_x [$core xMin]
set east_x [expr {$west_x + ([$core xMax] - $macro_width - $west_x) / $site_width * $site_width}]
set middle_x [expr {$west_x + ($east_x - $west_x) / 2 / $site_width * $site_width}]
if {$middle_x < $keepout_x + $halo} {
  utl::error FLW 702 "South macro rows reach into the keep-out"
}

# Channels of two halos and 40 um of cells
set channel [expr {120 * $dbu}]

set north1_y [expr {[$core yMin] + ([$core yMax] - $macro_height - [$core yMin]) / $row_height * $row_height}]
set north2_y [expr {[$core yMin] + ($north1_y - $channel - $macro_height - [$core yMin]) / $row_height * $row_height}]
set south1_y [$core yMin]
set south2_y [expr {[$core yMin] + int(ceil(double($macro_height + $channel) / $row_height)) * $row_height}]

# Phase macros on top, intensity macros facing the lanes; both rows face south.
# The first-frequency and vote rows sit east of the keep-out, under the middle
# and east columns, and face north, so each gap runs straight through its pair.
set places [list \
  [lindex $window 3] $west_x $north1_y R0 \
  [lindex $window 4] $middle_x $north1_y R0 \
  [lindex $window 5] $east_x $north1_y R0 \
  [lindex $window 0] $west_x $north2_y R0 \
  [lindex $window 1] $middle_x $north2_y R0 \
  [lindex $window 2] $east_x $north2_y R0 \
  [lindex $first 0] $middle_x $south2_y MX \
  [lindex $vote 0] $east_x $south2_y MX \
  [lindex $first 1] $middle_x $south1_y MX \
  [lindex $first 2] $east_x $south1_y MX]
