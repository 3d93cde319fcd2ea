read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef] {
  read_lef $lef
}
set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip cae]

# Three SLVT cells of eight (37.5%). The tap is not counted.
set index 0
foreach master {INVx1_ASAP7_75t_L NAND2xp5_ASAP7_75t_L BUFx2_ASAP7_75t_L SDFHx1_ASAP7_75t_L
                NOR2xp33_ASAP7_75t_L INVx2_ASAP7_75t_SL NAND2xp5_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
                TAPCELL_ASAP7_75t_L} {
  odb::dbInst_create $block [$db findMaster $master] cell[incr index]
}
write_db $::env(OUT)/slvt_share.odb
