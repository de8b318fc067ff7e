# Open the fuse keep-out in the hand-off LEF's Metal1 to Metal4 obstructions
#   tclsh flow/handoff_lef.tcl FINAL.def IN.lef OUT.lef

lassign $argv def_file in_lef out_lef

# Keep-out: the hard placement blockage at the die's origin
set units 1000.0
set keepout {}
set file [open $def_file]
while {[gets $file line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> value]} {
    set units [expr {double($value)}]
  }
  if {[regexp {^\s*- PLACEMENT RECT \( 0 0 \) \( (\d+) (\d+) \) ;} $line -> x y]} {
    set keepout [list [expr {$x / $units}] [expr {$y / $units}]]
    break
  }
}
close $file
if {$keepout eq {}} {
  puts stderr "no keep-out blockage at the origin of $def_file"
  exit 1
}
lassign $keepout keepout_x keepout_y

# Obstructions: an L around the keep-out on the layers it frees
set in [open $in_lef]
set lines [split [read $in] "\n"]
close $in
set freed {Metal1 Metal2 Metal3 Metal4}
# The filler cells in the row above the keep-out have Metal1 rails that reach
# half their width (0.22 um) below the row's edge, so Metal1 opens that much less.
set rail_overhang 0.22
set out [open $out_lef w]
set in_obs 0
set layer {}
set opened 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  } elseif {$in_obs && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
  } elseif {$in_obs && [lsearch -exact $freed $layer] >= 0 &&
            [regexp {^(\s*)RECT\s+0 0 (\S+) (\S+) ;} $line -> indent width height]} {
    set top $keepout_y
    if {$layer eq "Metal1"} {
      set top [format %.3f [expr {$keepout_y - $rail_overhang}]]
    }
    puts $out "${indent}RECT  $keepout_x 0 $width $height ;"
    puts $out "${indent}RECT  0 $top $keepout_x $height ;"
    incr opened
    continue
  }
  puts $out $line
}
close $out

if {$opened != [llength $freed]} {
  puts stderr "opened the keep-out on $opened layers, expected [llength $freed]"
  exit 1
}
puts "Keep-out ($keepout_x x $keepout_y um) opened on [join $freed {, }]"
