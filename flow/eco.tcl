# ECO on the routed database in shift mode at SS, TT and FF together: clock pins whose slew the
# extraction puts over a trigger, slew and capacitance, and hold. Shift mode has one clock and no
# generated one, so the corners can share a session without the divided clock taking the slow
# latency at FF, and it times every functional path of the core domain on the same tree. The clock
# network changes only where a clock pin's slew is mended.
set corners {SS TT FF}
source flow/common.tcl
source flow/eco_common.tcl

eco_read $build/route.odb $build/route.spef constraints/cae_shift.sdc
set_thread_count $::env(ECO_THREADS)
eco_report eco_before
set snapshot [eco_snapshot]
eco_remove_fill
global_route -start_incremental

# CLOCK PIN SLEW
eco_clock_pin_slew $::env(ECO_CLOCK_SLEW_TRIGGER) $::env(ECO_CLOCK_LEAF) $::env(ECO_CLOCK_BUFFER) \
  $::env(ECO_CLOCK_FRACTION)

# SLEW AND CAPACITANCE
# The routed wires are longer than the estimates that the earlier repairs saw. Every corner's
# limits count. Shift mode holds scan_en at 1, and eco-10 left 60 of its SE pins over the limit
# with only test_mode lifted, so both are lifted. eco-11, whose repair judged nets by their
# estimates alone, still left those SE pins at 340 ps on route-5's extraction, so nets over a
# fraction of the limit on the extraction are mended first.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
eco_split_slow_nets $::env(ECO_SPLIT_FRACTION) $::env(ECO_SPLIT_BUFFER) $::env(ECO_DRIVER_STRENGTH)
set_case_analysis 1 [get_ports test_mode]
repair_slew_and_cap $::env(ECO_SLEW_MARGIN) $::env(ECO_CAP_MARGIN) 1
set_case_analysis 1 [get_ports scan_en]

# HOLD
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_buffer_removal
eco_report eco_repaired

eco_legalize $snapshot
if {[eco_take_up_wires $snapshot]} {
  eco_take_up_boundary_wires
  eco_route eco
} else {
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  global_connect
  utl::report "eco: nothing to route"
}
eco_plain_names

write_db $build/eco_routed.odb
