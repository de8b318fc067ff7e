# A broken copy of the hand-off LEF: clk moved to the east edge and the
# keep-out closed on Metal1 to Metal4
#   tclsh tests/cases/bad_handoff_lef.tcl IN.lef OUT.lef

lassign $argv in_lef out_lef

set channel [open $in_lef]
set lines [split [read $channel] "\n"]
close $channel

set width {}
set height {}
foreach line $lines {
  if {[regexp {^\s*SIZE (\S+) BY (\S+) ;} $line -> width height]} break
}
if {$width eq {}} {
  puts stderr "no SIZE in $in_lef"
  exit 1
}

set block ""
set layer ""
set moved 0
set closed {}
set edited {}
foreach line $lines {
  if {[regexp {^  PIN (\S+)} $line -> block]} {
  } elseif {[regexp {^  OBS} $line]} {
    set block OBS
  } elseif {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
  } elseif {$block eq "clk" && [regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x0 y0 x1 y1]} {
    set line "${indent}RECT  [format %.3f [expr {$width - ($x1 - $x0)}]] $y0 $width $y1 ;"
    incr moved
  } elseif {$block eq "OBS" && $layer in {Metal1 Metal2 Metal3 Metal4} && $layer ni $closed &&
            [regexp {^(\s*)RECT } $line -> indent]} {
    set line "${indent}RECT  0 0 $width $height ;"
    lappend closed $layer
  }
  lappend edited $line
}

set out [open $out_lef w]
puts -nonewline $out [join $edited "\n"]
close $out

if {$moved == 0 || [llength $closed] != 4} {
  puts stderr "moved $moved clk shapes, closed the keep-out on [llength $closed] layers"
  exit 1
}
