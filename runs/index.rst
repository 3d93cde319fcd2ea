Implementation runs
===================

Every run is the flow of this repository at the stated commit or working state, at SS with the functional constraints, scan flops, clock gates, 5% OCV and 3% setup uncertainty.
Placement runs use ideal clocks, and runs from the clock tree on use propagated clocks with port budgets from the built tree.
Slack is in ps; area is standard-cell area in um2 from the placer.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - synth-d8
     - synthesis, depth 8
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11,061 (92,108 cells)
     - ``synthesis.rst``
   * - synth-d4, synth-d16
     - synthesis, depth 4 and 16
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,457 (81,073 cells); 14,576 (124,180 cells)
     - ``synthesis.rst``
   * - place-1
     - timing-driven global placement, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``place_scan_enable.rst``
   * - place-2
     - detailed placement, failed (DPL-0017)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``place_fences.rst``
   * - place-3
     - detailed placement
     - -707
     - -1,207,362
     - not run
     - not run
     - not run
     - 13,606
     - ``place_timing.rst``
   * - place-4
     - detailed placement
     - -383
     - -126,428
     - not run
     - not run
     - not run
     - 13,606
     - ``place_timing.rst``
   * - place-5
     - detailed placement with setup repair, depth 4
     - 0
     - 0
     - not run
     - not run
     - not run
     - 20,672 (design area with macros)
     - ``place_timing.rst``
   * - place-6
     - detailed placement, 86,956 cells (reload record and cancel descriptor)
     - 0
     - 0
     - not run
     - not run
     - not run
     - 20,994 (design area with macros), 54.6% over the L
     - this table
   * - cts-1
     - clock tree from place-5, repair stopped after 25 minutes
     - -1,000
     - -2,171,694
     - -418 (FF)
     - n/a
     - n/a
     - n/a
     - ``clock_tree.rst``
   * - groute-2
     - global routing from cts-2 (delay chain removed, repair_design only)
     - -335
     - -33,404
     - not read
     - 0
     - n/a
     - n/a
     - ``clock_tree.rst``
   * - route-2
     - detailed routing of groute-2, 8 threads, stopped after 79 minutes at 30 GB
     - n/a
     - n/a
     - n/a
     - 0
     - 15,011 markers at 60% of the first pass
     - n/a
     - ``clock_tree.rst``
   * - place-7
     - detailed placement, 86,895 cells (frozen RTL, new scan stitch)
     - 0
     - 0
     - not run
     - n/a
     - n/a
     - 21,005 (design area with macros), 54.6% over the L
     - ``route_pass.rst``
   * - cts-3
     - clock tree from place-6 with ICGx5 gates, setup and hold repair at SS, then hold at FF
     - 0
     - 0
     - +8.2 (FF)
     - n/a
     - n/a
     - 21,644
     - ``route_pass.rst``
   * - cts-4, hold-4
     - clock tree from place-7 with ICGx5 gates and a buffer for each SRAM, repair at SS, then hold at FF
     - 0
     - 0
     - +10.1 (SS), +5.2 (FF)
     - n/a
     - n/a
     - 21,617
     - ``route_pass.rst``
   * - groute-4
     - global routing of hold-4 with repair at SS
     - 0 (-91 before repair)
     - 0
     - +13.1 (SS)
     - 0
     - n/a
     - 21,638
     - ``route_pass.rst``
   * - route-4
     - detailed routing of groute-4 and fill, 8 threads, 2 h 35 min
     - 0 (SS, extracted, final stage)
     - 0
     - -30.6 (SS, functional SDC with scan_en free)
     - 0
     - 0 markers after the 12th pass
     - 21,638 before fill
     - ``route_pass.rst``
   * - signoff-1
     - full sign-off of route-4, both modes, SS TT FF, extracted
     - +5.9 (setup, worst of all)
     - 0
     - -397.5 (shift, SS); -7.6 (func, FF)
     - 0
     - 43,469 routing markers; deck: 5 rules
     - 11,625 (cell area), 54,924.6 um2 die
     - ``route_pass.rst``, ``signoff.csv``
   * - layout-2
     - final stage of ``60d4283`` on route-4, then routing, drc and lvs only
     - n/a
     - n/a
     - n/a
     - 0
     - 0 (routing, DRC and LVS pass)
     - n/a
     - ``route_pass.rst``
   * - timing-2
     - ``signoff run --only timing`` on layout-2
     - +5.9 (setup, worst of all)
     - 0
     - -397.5 (shift, SS); -7.6 (func, FF)
     - n/a
     - n/a
     - n/a
     - ``eco.rst``
   * - eco-1 to eco-6
     - ECO on route-4, stopped or failed (see the record)
     - n/a
     - n/a
     - +10.0 (SS and FF, shift, before routing; eco-5, eco-6)
     - n/a
     - DRT-1231 on one pin (eco-2, eco-3, eco-5, eco-6)
     - n/a
     - ``eco.rst``
   * - eco-7
     - ECO of commit ``7a6c946``: run 1 stopped on the pin, run 2 moved the cell and was ended by the out-of-memory killer in the router's third pass
     - n/a
     - n/a
     - +10.0 (SS and FF, shift, before routing)
     - n/a
     - 4,801 markers after the first pass, 330 after the second
     - n/a
     - ``eco.rst``
   * - eco-8
     - eco-7 run 2 again, alone: stopped in the router's third pass with DRT-1231 on another unchanged cell
     - n/a
     - n/a
     - +10.0 (SS and FF, shift, before routing)
     - n/a
     - 4,801 markers after the first pass, 330 after the second
     - n/a
     - ``eco.rst``
   * - eco-9
     - eco-8's third run with both cells moved: routed, ``eco.odb`` written (58 minutes of routing, 8 threads)
     - n/a
     - n/a
     - +10.0 (SS and FF, shift, before routing)
     - n/a
     - 0 markers after the eighth pass
     - n/a
     - ``eco.rst``
   * - check-1
     - ``signoff run --only`` (all but the function group and ``rtl``) on the final stage of eco-9, then routing, LVS and parasitics again with the port wire of commit ``0f6979a``, and the project's own checks
     - +8.4 (setup, worst of all)
     - 0
     - -21.8 (shift, SS); -5.1 (func, FF)
     - 0
     - 0 (routing; DRC deck on 116 windows)
     - 11,668.5 (cell area)
     - ``eco.rst``
   * - signoff-2
     - ``make signoff`` from a clean clone of ``0f6979a``: full sign-off of eco-9 with the port wire, both modes, SS TT FF, extracted; SIGNOFF OPEN
     - +6.7 (setup, func, SS)
     - 0
     - -24.5 (shift, SS); -5.1 (func, FF)
     - 0
     - 0 (routing, DRC deck, LVS pass)
     - 11,668.5 (cell area), 54,924.6 um2 die
     - ``signoff_2.rst``, ``signoff.csv``
   * - tree-1, groute-5
     - tree stage and hold sessions of ``f3c7487``'s flow on place-7 in a scratch folder, then global routing
     - 0 (-78 before repair)
     - 0
     - +21.2 (SS, func); +15 (FF func, shift SS TT FF, estimate)
     - 0, 23.2%
     - n/a
     - 21,940
     - ``tree_design.rst``
   * - place-8
     - detailed placement of ``f3c7487`` (fixed RTL, 86,872 cells, notch pins on track, 20% slew margin)
     - 0
     - 0
     - not run
     - n/a
     - n/a
     - 21,217 (design area with macros), 55.1% over the L
     - this table
   * - cts-5, hold-5
     - tree stage of place-8 with repair at SS, then hold at FF and TT (func) and SS TT FF (shift), 15 ps margin
     - 0
     - 0
     - +15.1 (SS), +15.0 (FF, TT func; shift)
     - n/a
     - n/a
     - 22,051
     - ``tree_design.rst``
   * - groute-6
     - global routing of hold-5 with repair at SS
     - 0 (-99.4 before repair)
     - 0
     - +17.3 (SS)
     - 0, 23.5%
     - n/a
     - 22,099
     - ``tree_design.rst``
   * - route-5
     - detailed routing of groute-6 and fill, 12 threads, 1 h 47 min of routing at 34.2 GB peak; no port without a pin on the grid (DRT-0421 was 131 on route-4)
     - n/a
     - n/a
     - n/a
     - 0
     - 0 markers after the 18th pass (34,658 after the first)
     - n/a
     - ``tree_design.rst``
   * - eco-10
     - ECO stage of the closure flow on route-5 (shift mode, SS TT FF): routed, then stopped before writing its database because its script was edited during the run
     - n/a
     - n/a
     - -11.9 before, +10.2 after repair (shift, SS TT FF, before routing)
     - n/a
     - 0 markers after the 11th pass, no DRT-1231 (51 minutes, 8 threads, 36.5 GB)
     - n/a
     - ``eco.rst``
   * - eco-11
     - ECO of ``2ca08dc`` on route-5 with ``scan_en``'s case lifted for slew repair; stopped in the router's first pass, because its repair still left the 60 SE pins over the limit on the extraction
     - n/a
     - n/a
     - -11.9 before, +10.2 after repair (shift, SS TT FF, before routing)
     - n/a
     - n/a
     - n/a
     - ``eco.rst``
   * - eco-12
     - ECO of ``810fa63`` on route-5 (clock pin slew mended, nets split by their extracted slew, shift-mode hold at SS TT FF), then the Vt stage of ``a79f7bb``; final stage and GDS
     - +42.6 (func, SS, after 57 gates to SLVT; -22.6 before)
     - n/a
     - +3.2 (func FF and shift, after 44 cells to RVT and two clk_cfg leaf buffers to SLVT; -7.7 before)
     - n/a
     - 0 markers after the 12th pass, no DRT-1231 (56 minutes, 8 threads, 36.9 GB)
     - n/a
     - ``eco.rst``
   * - signoff-3
     - ``make signoff`` from a clean clone of ``a79f7bb``: full sign-off of eco-12 with the Vt stage, both modes, SS TT FF, extracted; SIGNOFF FAIL on three stale pending rows alone (slack and clocks pass without them), electrical open
     - +42.6 (setup, func, SS)
     - 0
     - +3.2 (FF, both modes)
     - 0
     - 0 (routing, DRC deck, LVS pass)
     - 12,113.1 (cell area), 54,924.6 um2 die
     - ``signoff_3.rst``, ``signoff.csv``
   * - eco-13
     - ECO of ``42ab089`` on route-5 (clock-pin leaves sized up and moved half way, a gate fed half way along its trunk net, weak drivers of slow nets sized up), then the Vt stage
     - +43.0 (func, SS, after 57 gates to SLVT; -22.5 before)
     - n/a
     - +2.8 (func FF and shift, after 19 cells to RVT and ``clkbuf_far_1`` to SLVT)
     - n/a
     - 0 markers after the 15th pass, no DRT-1231 (51 minutes, 8 threads, 36.0 GB)
     - n/a
     - ``eco.rst``
   * - signoff-4
     - ``make signoff`` from a clean clone of ``42ab089``: ran eco-13, its Vt stage, check and final stage, and was stopped early in the sign-off command once eco-13's extraction showed 16 SE pins of one net over the slew limit
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``eco.rst``
   * - eco-14
     - second ECO round of ``715f1e5`` on eco-13 (far loads gathered onto one buffer, weak drivers sized up, clock nets keep their wires), then the Vt stage
     - +43.4 (func, SS, after 57 gates to SLVT; -22.0 before)
     - n/a
     - +3.0 (func FF and shift, after 21 cells to RVT and ``clkbuf_far_1`` to SLVT)
     - n/a
     - 0 markers after the 12th pass, no DRT-1231 (53 minutes, 8 threads, 36.5 GB)
     - n/a
     - ``eco.rst``
   * - signoff-5
     - ``make signoff`` from a clean clone of ``715f1e5``: ran eco-14, its Vt stage, check and final stage; the sign-off command, stopped after 20 of its groups, had failed electrical only on the pending row of the slew misses that no longer existed, and passed the other 19
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``signoff_6.rst``
   * - signoff-6
     - ``make signoff`` from a clean clone of ``9295304``: full sign-off of eco-13, eco-14 and the Vt stage, both modes, SS TT FF, extracted; SIGNOFF PASS; the project's clock check misses ``clk_cfg`` skew at SS and TT
     - +43.4 (setup, func, SS)
     - 0
     - +3.0 (FF, both modes)
     - 0
     - 0 (routing, DRC deck, LVS pass)
     - 12,108.3 (cell area), 54,924.6 um2 die
     - ``signoff_6.rst``, ``signoff.csv``
   * - release-1
     - ``signoff run --release`` on signoff-6's layout, in a clean clone of ``d043ffe`` with copies of its database, GDS and netlist; SIGNOFF PASS, 29 groups passed
     - +43.4 (setup, func, SS)
     - 0
     - +3.0 (FF, both modes)
     - 0
     - 0 (routing, DRC deck, LVS pass)
     - 12,108 (cell area)
     - ``release.rst``
   * - eco-15
     - third ECO round of ``5830039`` on eco-14 (7 ``clk_cfg`` sinks outside the 55 ps window moved onto leaves near them, 11 unloaded clock buffers removed), then the Vt stage; first run ended by the out-of-memory killer beside release-1
     - +42.9 (func, SS, after 57 gates to SLVT; -22.5 before)
     - n/a
     - +3.1 (func FF and shift, after 10 cells to RVT)
     - n/a
     - 0 markers after the 4th pass, no DRT-1231 (42 minutes, 8 threads, 34.7 GB)
     - n/a
     - ``eco.rst``
   * - signoff-7
     - ``make signoff`` from a clean clone of ``f56e7cf``: full sign-off of eco-13, eco-14, eco-15 and the Vt stage, both modes, SS TT FF, extracted; SIGNOFF PASS; every own check passes (``clk_cfg`` 40.2 ps of skew at SS)
     - +42.9 (setup, func, SS)
     - 0
     - +3.1 (FF, both modes)
     - 0
     - 0 (routing, DRC deck, LVS pass)
     - 12,105.1 (cell area), 54,924.6 um2 die
     - ``signoff_7.rst``, ``signoff.csv``
   * - release-2
     - ``signoff run --release`` on signoff-7's layout, in a clean clone of ``f56e7cf`` with copies of its database, GDS and netlist, beside signoff-7; SIGNOFF PASS, 29 groups passed
     - +42.9 (setup, func, SS)
     - 0
     - +3.1 (FF, both modes)
     - 0
     - 0 (routing, DRC deck, LVS pass)
     - 12,105 (cell area)
     - ``release.rst``
   * - ledger-1
     - release 1.1's ECO on release 1.0's final database (five gates, 11 nets taken up); stopped by DRT-1231 on an untouched SE pin in the first pass
     - n/a
     - n/a
     - n/a
     - n/a
     - 98 violations at the stop (14 minutes)
     - n/a
     - ``ledger_eco.rst``
   * - ledger-2
     - the same ECO with the release flow's take-up of 79 cut signal nets; routed, extracted and timed in every mode at SS, TT and FF
     - +42.8 (func, SS)
     - 0
     - +3.5 (func FF and shift)
     - n/a
     - 0 after the 6th pass (51 minutes, 8 threads, 35.8 GB)
     - n/a
     - ``ledger_eco.rst``
   * - signoff-8
     - ``make signoff`` from a clean clone of ``c09a7e4``, release 1.0 (``cae``) and release 1.1 (``cae_ledger``) side by side, with their own checks and views; SIGNOFF PASS for both (29 and 30 groups passed), every own check passes on both layouts
     - +42.9 (release 1.0), +42.8 (release 1.1), func SS
     - 0
     - +3.1 (release 1.0), +3.5 (release 1.1), FF
     - 0
     - 0 (routing, DRC deck, LVS pass)
     - 12,105.1 (release 1.0), 12,105.5 (release 1.1)
     - ``ledger_eco.rst``, ``signoff.csv``
   * - g900-place-1
     - 900 MHz grade, synthesis at 1111 ps with SLVT, release 1.0's floorplan, detailed placement (``e2fd613``); SLVT 14.56% of cells, utilization 54.90% over the L
     - 0 (core reset fan-out +9.8 worst)
     - 0
     - n/a
     - n/a
     - n/a
     - 11,111.1 (78,902 cells)
     - ``grade_trial.rst``
   * - g900-groute-1, g900-groute-2
     - 900 MHz grade, tree, hold repair and global routing without and with the grade's tree step (``clk_core`` 290.0 to 406.8 ps and 260.4 to 312.6 ps on the global routes at SS)
     - 0 after repair
     - 0
     - +26.0, +15.3 (SS)
     - 0
     - n/a
     - 12,005.5, 11,921.4
     - ``grade_trial.rst``
   * - signoff-9
     - ``make signoff`` from a clean clone of ``19eaf98`` with an empty build folder, databases first (7 h 0.6 min, every stage at status 0), then, resumed from the stamps with nothing rebuilt, both sign-off runs side by side (127.4 min, 38.2 GiB); SIGNOFF PASS for release 1.0 (29 groups) and release 1.1 (30 groups), own checks and views checks pass for both, every README figure repeated
     - +42.864 (release 1.0), +42.779 (release 1.1), func SS
     - 0
     - +3.127, +3.470 (FF)
     - 0 (route step)
     - 0 markers after the routing and each ECO round; routing, DRC deck and LVS pass
     - 12,105.1 (release 1.0), 12,105.5 (release 1.1)
     - ``signoff_9.rst``
   * - release-3
     - ``signoff run signoff/cae_ledger.toml --release`` on signoff-9's release 1.1, in a clean clone of ``19eaf98`` with copies of its database, GDS, netlist and sources and of release 1.0's final database; SIGNOFF PASS, 31 groups passed, ``record`` among them
     - +42.779 (setup, func, SS)
     - 0
     - +3.470 (FF)
     - 0
     - 0 (routing, DRC deck, LVS pass)
     - 12,105.5 (cell area)
     - ``release.rst``
   * - g900-route-1
     - 900 MHz grade, detailed routing of g900-groute-2 (12 threads): 0 markers after 11 passes in 44 minutes, then stopped in the fill step (DPL-0050, no SLVT fillers in the fill list) before writing its database
     - n/a
     - n/a
     - n/a
     - 0
     - 0 markers, not written
     - n/a
     - ``grade_trial.rst``
   * - g900-route-2
     - the same with SLVT fillers and decaps in the grade's fill list (tree, hold and global routing run again to the same MD5 sums); 0 markers after 12 passes in 46 minutes at 34.0 GB; own clock check on its extraction: ``clk_core`` 291.1 and 56.4 ps, ``clk_cfg`` 336.6 and 70.1 ps at SS
     - n/a
     - n/a
     - -6.9 (shift, before the ECO)
     - 0
     - 0 markers
     - n/a
     - ``grade_trial.rst``
   * - g900-eco-1
     - 900 MHz grade, first ECO round on g900-route-2 (no clock edits): 46 slew nets and hold repaired on the estimate (+10.0 ps), 341 nets taken up; the router stopped in its fifth pass on DRT-0206 (``desc_data[91]``, one pin not reached), no database written
     - n/a
     - n/a
     - -6.9 before, +10.0 after the repair (shift, estimate)
     - n/a
     - 2,555, 273, 172, 18, then the stop
     - n/a
     - ``grade_trial.rst``
   * - route-6
     - void, since link1's gate had no driver from the tree stage on (``route_7.rst``); ``make databases`` from an empty build folder with the flow inputs of ``d22f722`` (release 1.2's RTL): 89,104 cells synthesized, 54.0% of the L at the floorplan, WNS 0 at placement, tree and global routing, no overflow (23.7%); detailed routing 0 markers after 16 passes in 76.0 minutes at 33.0 GiB (12 threads); clocks on the global routes at SS: ``clk_core`` 301.4 to 408.9 ps (107.6 ps of skew), ``clk_cfg`` 309.6 to 391.7 ps (82.1 ps)
     - 0 (global routing)
     - 0
     - +25.0 (global routing)
     - 0, 23.7%
     - 0 markers
     - 22,409 (global routing)
     - ``faults_1_1.rst``
   * - eco-16
     - route-6's first ECO round (``flow/eco.tcl``, 8 threads): clock pins over 50 ps on 11 nets (8 leaf buffers sized up and moved, 3 buffers added), 59 nets with pins over 272 ps of slew mended, hold repaired on the extraction (-2.6 ps before, +10.0 ps after, estimate), 359 cells new, moved or resized and 542 nets routed again; 0 markers after 10 passes in 58.4 minutes at 35.9 GiB
     - n/a
     - n/a
     - +10.0 (estimate)
     - n/a
     - 0 markers
     - n/a
     - ``faults_1_1.rst``
   * - eco-17
     - route-6's second ECO round (``flow/eco_slew.tcl``, 8 threads) on eco-16's extraction: 12 pins over 272 ps of slew, 5 drivers sized up, 10 nets and 80 cut-wire nets routed again; hold +0.8 ps on the estimate; 0 markers after 8 passes in 44.9 minutes at 35.8 GiB
     - n/a
     - n/a
     - +0.8 (estimate)
     - n/a
     - 0 markers
     - n/a
     - ``faults_1_1.rst``
   * - route-7
     - ``make databases`` at ``5f15784`` in route-6's build folder (synthesis kept, floorplan on run again): delay chain's other loads joined to its head (link1's gate now driven), far H-tree buffers moved and 1,714 tree buffers in SLVT; WNS 0 at placement, tree and global routing, no overflow (23.7%); clocks on the global routes at SS: ``clk_core`` 263.0 to 337.0 ps (74.0 ps of skew), ``clk_cfg`` 280.1 to 351.1 ps (70.9 ps)
     - 0 (global routing)
     - 0
     - +25.9 (global routing)
     - 0, 23.7%
     - 0 markers after 12 passes in 53.6 minutes at 34,147 MB (12 threads)
     - 22,430 (global routing)
     - ``route_7.rst``
   * - eco-18
     - route-7's first ECO round (``flow/eco.tcl``, 8 threads): clock pins over 50 ps on 7 nets (5 leaf buffers sized up to the SLVT BUFx16f and moved, 2 buffers added), 55 nets with pins over 272 ps of slew mended, hold repaired on the extraction (-5.6 ps before, +10.0 ps after, estimate), 311 cells new, moved or resized and 452 nets routed again; 0 markers after 10 passes in 36.6 minutes at 36,812 MB
     - n/a
     - n/a
     - +10.0 (estimate)
     - n/a
     - 0 markers
     - n/a
     - ``route_7.rst``
   * - eco-19
     - route-7's second ECO round (``flow/eco_slew.tcl``, 8 threads) on eco-18's extraction: 3 pins over 272 ps of slew, 1 driver sized up, 2 nets and 79 cut-wire nets routed again; hold +8.4 ps on the estimate; 0 markers after 4 passes in 32.2 minutes at 36,935 MB
     - n/a
     - n/a
     - +8.4 (estimate)
     - n/a
     - 0 markers
     - n/a
     - ``route_7.rst``
   * - eco-20
     - route-7's third ECO round (``flow/eco_clock.tcl``, 8 threads) on eco-19's extraction: 3 clock sinks moved to leaves near them, 9 ``clk_cfg`` leaves with only dummy loads removed; 0 markers after 7 passes in 34.4 minutes at 35,985 MB
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 markers
     - n/a
     - ``route_7.rst``
   * - final-7
     - Vt stage (no cell swapped), the flow's check in both modes at SS, TT and FF on eco-20's extraction, final database and GDS of route-7; not judged by the sign-off command
     - +23.5 (func, SS)
     - 0
     - +8.2 (func FF and shift)
     - n/a
     - 0 markers (eco-20)
     - 22,447 (cell area)
     - ``route_7.rst``
   * - route7-timing
     - ``signoff run --only lock,design,parasitics,corners,slack,clocks,electrical`` on final-7 (signoff 1.6d): all 7 groups pass, SIGNOFF PARTIAL
     - +23.5 (setup, worst of all)
     - n/a
     - +8.2 (worst of all)
     - n/a
     - n/a
     - n/a
     - ``route_7.rst``
   * - signoff-10
     - ``make signoff SIGNOFF_FLAGS=--record`` on final-7 (signoff 1.6d, 8 jobs): SIGNOFF FAIL, 28 groups passed, ``rtl`` failed (949 of 11,453 registers reported as differing, while ``equiv`` proves all 11,670 equal to the synthesized netlist); own checks and views check pass
     - +23.5 (func, SS)
     - 0
     - +8.2 (FF, func and shift)
     - n/a
     - 0 (routing, DRC, LVS)
     - 12,434.5 (cell area)
     - ``signoff_10.rst``
   * - rtl-probe
     - the command's rtl check alone on route-7's floorplan, scan, place, tree, routed and final databases, and on a floorplan database synthesized without FSM recoding: passes on both floorplan databases and fails from the scan swap on (938 of 11,601 registers from ``place.odb`` on)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``signoff_10.rst``
   * - rtl-trace
     - the rtl check alone on new builds to placement of release 1.1's and release 1.2's RTL: release 1.1's ``place.odb`` passes, release 1.2's fails (938) and so does its scan database stitched without placement (937); with ``synth -nofsm`` release 1.2's ``place.odb`` passes, and route-8's ``hold.odb`` too
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``signoff_10.rst``
   * - route-8
     - ``make databases`` at ``6e2520d`` from an empty build folder: detailed routing at 0 markers after 17 passes; the first ECO round stopped with DRT-0206 on two output nets under the notch edge (``desc_data[91]``, ``desc_data[108]``), one marker left
     - 0 (global routing)
     - 0
     - +21.3 (global routing)
     - 0
     - 0 (detailed routing)
     - n/a
     - ``route_8.rst``
   * - route-9
     - ``make databases`` at ``7553c49`` (tie cells given at global placement) from an empty build folder: detailed routing at 0 markers after 20 passes; run 1 of the first ECO round stopped with DRT-0206 on ``desc_data[108]``, one marker left after the third pass; run 2, with that net routed again from its guides, routed at 0 markers after 9 passes; ``make databases`` at ``13b304f``: second and third rounds at 0 markers after 6 passes each, no Vt swap, final database and GDS
     - +84.7 (final, SS)
     - 0
     - +8.9 (final, FF)
     - 0
     - 0 (third ECO round)
     - n/a
     - ``route_9.rst``
