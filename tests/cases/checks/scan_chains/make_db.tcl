read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip cae]
set flop [$db findMaster SDFHx1_ASAP7_75t_L]

set scan_en [odb::dbNet_create $block scan_en]
[odb::dbBTerm_create $scan_en scan_en] setIoType INPUT

# CHAINS

# Chain 3 has 14 flops against 10, and the last flop of chain 5 is a synchronizer's first stage.
for {set chain 0} {$chain < 16} {incr chain} {
  set source [odb::dbNet_create $block "scan_in\[$chain\]"]
  [odb::dbBTerm_create $source "scan_in\[$chain\]"] setIoType INPUT
  set length [expr {$chain == 3 ? 14 : 10}]
  for {set index 0} {$index < $length} {incr index} {
    set name "u_link0/chain${chain}_reg\\\[$index\\\]"
    if {$chain == 5 && $index == $length - 1} {
      set name "u_phy0/u_arm_sync.stage\\\[0\\\]"
    }
    set inst [odb::dbInst_create $block $flop $name]
    [$inst findITerm SI] connect $source
    [$inst findITerm SE] connect $scan_en
    set source [odb::dbNet_create $block "chain${chain}_q$index"]
    [$inst findITerm QN] connect $source
  }
  [odb::dbBTerm_create $source "scan_out\[$chain\]"] setIoType OUTPUT
}

# A flop that no chain reaches.
set stray [odb::dbInst_create $block $flop "u_common/stray_reg"]
[$stray findITerm SE] connect $scan_en

write_db $::env(OUT)/scan_chains.odb
