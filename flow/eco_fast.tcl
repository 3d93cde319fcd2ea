# ECO round at FF in functional mode, on the database of the SS round: hold, then slew and
# capacitance against the fast corner's limits.
set fast_corner_only 1
source flow/common.tcl
source flow/eco_common.tcl

# The tree builder named buffers and nets after the gate's output net u_clocks/_0538_, with an
# escaped slash in the name. A SPEF read back through the divider does not resolve those names, and
# their drivers go unannotated, so they take an underscore in its place.
proc eco_plain_names {} {
  set block [ord::get_db_block]
  set count 0
  foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[string first "\\/" $name] >= 0} {
      set plain [string map [list "\\/" _] $name]
      if {[$block findInst $plain] ne "NULL" || [$block findNet $plain] ne "NULL"} {
        utl::error FLW 14 "$plain is taken, so $name keeps its name"
      }
      $object rename $plain
      incr count
    }
  }
  utl::report "eco: $count names with an escaped slash renamed"
}

eco_read $build/eco_slow.odb $build/eco_slow.spef constraints/cae_func.sdc
set_thread_count $::env(ROUTE_THREADS)
eco_report eco_fast_before
set snapshot [eco_snapshot]
eco_remove_fill
global_route -start_incremental

eco_repair_design {test_mode 0}
repair_timing -hold -hold_margin $::env(ECO_FAST_HOLD_MARGIN) -skip_buffer_removal
eco_report eco_fast_repaired

eco_legalize $snapshot
eco_take_up_wires $snapshot
eco_route eco_fast
eco_plain_names

write_db $build/eco.odb
