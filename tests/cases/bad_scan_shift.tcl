# A layout netlist with two scan faults: the flop at the head of chain 3 has
# its scan enable tied low, and one window macro's port-A enable follows scan_en

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]

# Head of chain 3, behind any input buffers
set net [[$block findBTerm "scan_in\[3\]"] getNet]
set head ""
while {$head eq ""} {
  set next ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set head $inst
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set next [[$inst findITerm X] getNet]
    }
  }
  if {$head eq ""} {
    set net $next
  }
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] bad_scan_enable_tie]
set low [odb::dbNet_create $block bad_scan_enable_low]
[$tie findITerm L_LO] connect $low
set enable [$head findITerm SCE]
$enable disconnect
$enable connect $low
puts "Scan enable of [$head getName] tied low"

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match {*u_win_store.g_ram\\\[0\\\]*} [$inst getName]]} {
    set macro $inst
  }
}
set macro_enable [$macro findITerm A_MEN]
$macro_enable disconnect
$macro_enable connect [[$block findBTerm scan_en] getNet]
puts "A_MEN of [$macro getName] on scan_en"

write_verilog $::env(NETLIST)
