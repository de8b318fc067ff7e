# Macro clock pins off the register tree

# The tree builder would balance the macro clock pins with the registers.
# The macros need their clock well ahead of the registers instead, so their
# pins leave the clock net here and get a branch of their own after the tree.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    lappend ::macro_clock_pins [list [$inst getName] $pin]
    $iterm disconnect
  }
}
puts "Macro clock pins taken off the tree: [llength $::macro_clock_pins]"
