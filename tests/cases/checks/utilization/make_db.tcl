read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip cae]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE

# A 20 um box with a notch of 30% at its north-east corner.
set box [expr {20 * $dbu}]
set arm [expr {round(20 * (1 - sqrt(0.3)) * $dbu)}]
$block setDieArea [odb::new_Rect 0 0 $box $box]
odb::dbBlockage_create $block $arm $arm $box $box

# CELLS

# Four placed cells fill well under 1% of the L.
set x 0
foreach master {INVx1_ASAP7_75t_L NAND2xp5_ASAP7_75t_L SDFHx1_ASAP7_75t_L TAPCELL_ASAP7_75t_L} {
  set inst [odb::dbInst_create $block [$db findMaster $master] cell_$master]
  $inst setLocation $x 0
  $inst setPlacementStatus PLACED
  incr x [expr {2 * $dbu}]
}
write_db $::env(OUT)/utilization.odb
