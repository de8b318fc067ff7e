# Scan flops in place of plain ones

# The kit names each scan flop after its plain twin with an s in front
# (sg13g2_dfrbp_1 and sg13g2_sdfrbp_1). A master swap needs equal pin lists,
# so every flop is rebuilt as a new instance under its old name. This runs
# before the power grid, whose global connections then reach the new flops.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![string match sg13g2_df* $plain]} continue

  set twin [$db findMaster [regsub {^sg13g2_} $plain sg13g2_s]]
  if {$twin eq "NULL"} {
    utl::error FLW 711 "No scan twin for [$inst getName] ($plain)"
  }

  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $twin "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

puts "Scan flops: $swapped swapped, scan data left open until the chains are stitched"

# A rebuilt flop loses the timing exceptions that named it, such as the
# bounds on synchronizer inputs, so the constraints are read once more.
read_sdc $::env(FLOW_SDC_FILE)
