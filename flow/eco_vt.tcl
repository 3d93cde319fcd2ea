# Setup in functional mode at SS on the ECO's extraction. Cells on failing paths move from LVT to
# SLVT, which keeps their footprint and pins, so no wire changes and the extraction stays valid.
set corners SS
source flow/common.tcl
source flow/slvt.tcl
read_slvt_liberty

read_db $build/eco_routed.odb
read_lef $::env(SLVT_LEF)
set_parasitics
set ::clock_tree_built 1
read_constraints constraints/cae_func.sdc
read_spef $build/eco_routed.spef

set block [ord::get_db_block]
set margin $::env(VT_SETUP_MARGIN)
set reports $build/reports
report_checks -path_delay max -group_path_count 3 -format summary > $reports/eco_vt_before.txt

# SWAP
set swapped 0
for {set round 1} {$round <= 10} {incr round} {
  set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
  utl::report [format "eco_vt: round %d, worst setup slack %.1f ps" $round $worst]
  if {$worst >= $margin} {
    break
  }
  set cells [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set name [get_full_name [get_cells -of_objects $pin]]
      dict set cells $name 1
    }
  }
  set count 0
  foreach name [dict keys $cells] {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      utl::error FLW 32 "no cell $name in the database"
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base] || [regexp {^(SDF|DFF|DLL|ICG|TIE)} $master]} {
      continue
    }
    set fast [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$fast eq "NULL"} {
      continue
    }
    $inst swapMaster $fast
    incr count
  }
  utl::report "eco_vt: $count cells to SLVT"
  incr swapped $count
  if {!$count} {
    break
  }
}
set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
utl::report [format "eco_vt: %d cells to SLVT; setup %.1f ps, hold %.1f ps at SS" $swapped $worst $hold]
report_checks -path_delay max -group_path_count 3 -format summary > $reports/eco_vt_after.txt

write_db $build/eco_vt.odb
