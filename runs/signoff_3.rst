Full sign-off of the closure layout (signoff-3)
===============================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` from a clean clone of commit ``a79f7bb``, with its ``build/`` linked to the build cache.
Every stage's stamp matched, so the run reused route-5, eco-12, the Vt stage, the final stage and the GDS of that commit's flow, and went straight to ``signoff run signoff/cae.toml``, the project's own checks and the views.
The command ran from 23:46 to 00:42 (the RTL comparison took 56 minutes of it).
``runs/signoff.csv`` is that run's record.

Verdict
-------

::

   SIGNOFF FAIL cae (not signed off): 25 passed; failed: slack, clocks; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack and clocks failed only on their pending rows, which no longer matched a miss:

::

   fail pending/hold/func/FF: nothing fails under the pending row cae:slack:hold/func/FF: remove the row
   fail pending/hold/shift/*: nothing fails under the pending row cae:slack:hold/shift/*: remove the row
   fail pending/slew/*: nothing fails under the pending row cae:clocks:slew/*: remove the row

Every other item of both checks passed.
The three rows were removed (commit ``26b3221``), and ``signoff run signoff/cae.toml --only slack,clocks,electrical --out build/signoff/confirm`` on the same database then gave:

::

   OPEN  electrical   7 of 13 items passed, 471 s
   PASS  slack        36 of 36 items passed, 472 s
   PASS  clocks       22 of 22 items passed, 1058 s
   SIGNOFF PARTIAL cae (not signed off): 2 passed; open: electrical; not run: lock, design, bench, ...

So the layout is open on electrical alone as far as the command goes, and no full run has been made with the new rows.

Worst paths per mode and corner
-------------------------------

The command's own lines (``report.json``), slack in ns:

::

   setup/func/SS    pass  0.04263   u_clocks/g_link[1].state[1]/QN to u_common/u_builder.g_link[1].drops[31]/D
   setup/func/TT    pass  0.24933   desc_ready to u_common/u_builder.set_number[22]/D
   setup/func/FF    pass  0.35105   desc_ready to u_common/u_builder.g_link[1].previous_station[18]/D
   hold/func/SS     pass  0.026481  u_link2/u_edca.arm_txop_reg[1]/QN to u_link2/u_sweep.sweep_skip[26]/SI
   hold/func/TT     pass  0.01307   u_registers/g_link[0].g_edca[1].fields[14]/QN to .../g_edca[2].fields[14]/SI
   hold/func/FF     pass  0.003151  u_status/g_bank[0].g_lane[2].push_addr[0]/QN to u_link2/status_addr[0]/D
   setup/shift/SS   pass  4.3862    scan_lockup_15_1/Q to u_clocks/g_phy_rst[0].u_sync_phy_rst.stage[0]/SI
   hold/shift/SS    pass  0.026481  u_link2/u_edca.arm_txop_reg[1]/QN to u_link2/u_sweep.sweep_skip[26]/SI
   hold/shift/TT    pass  0.01307   u_registers/g_link[0].g_edca[1].fields[14]/QN to .../g_edca[2].fields[14]/SI
   hold/shift/FF    pass  0.003151  u_status/g_bank[0].g_lane[2].push_addr[0]/QN to u_link2/status_addr[0]/D

The core reset's fan-out into ``u_link0/u_edca.lfsr``, which the routing of route-5 had taken to -21.5 ps, now has +42.6 ps after the Vt stage's 57 SLVT gates.
Port skew passed at every corner (worst 27.1 ps on ``clk_core`` port registers at SS against 62.5 ps), and the worst clock pin slew at TT is 43.2 ps on 11,355 pins (89.8 ps in signoff-2).

Slew
----

56 pins are over the 320 ps limit at SS, 4 at TT and 2 at FF, the same in both modes (57, 61 and 122 in signoff-2).
None is an SE pin, so the ``scan_en`` tree is repaired.
20 are the inputs of buffers that eco-12 put among the far loads of nets over 272 ps on route-5's extraction, each at the end of its weak driver's long wire:

::

   u_registers/slew_eco_288791/A   0.633 ns   (sweep_skip[31], driven by an INVx1 67 um away)
   u_link0/_6578_/A                0.532 ns
   u_link0/slew_eco_328795/A       0.444 ns

The other 36 are the outputs of 18 small drivers, 13 of them in ``u_registers``, and their far loads.
Those drivers must be sized up, which changes footprints and routing, so they are left for the next ECO and stay in ``signoff/pending``.

Clock latency and skew per region
---------------------------------

The project's clock check on the run's SPEF (``flow/checks/clock_tree.tcl``):

::

   SS clk_core link0   2240 flops  4 SRAMs   latency   289.5 to   314.3 ps   skew   24.8 ps
   SS clk_core link1   2240 flops  4 SRAMs   latency   304.6 to   325.9 ps   skew   21.3 ps
   SS clk_core link2   2240 flops  4 SRAMs   latency   313.0 to   349.2 ps   skew   36.1 ps
   SS clk_core common  2070 flops  0 SRAMs   latency   277.8 to   303.6 ps   skew   25.8 ps
   SS clk_core rest     983 flops  4 SRAMs   latency   293.5 to   369.0 ps   skew   75.5 ps
   SS clk_core insertion delay ps                      369.0   limit <= 350.0     MISS
   latest: u_phy0/slot_count_reg[12]$_SDFFE_PN0P_ in rest
   SS clk_core skew ps                                  91.2   limit <= 80.0      MISS
   SS clk_cfg  rest    1157 flops  0 SRAMs   latency   301.5 to   393.6 ps   skew   92.0 ps
   SS clk_cfg skew ps                                   92.0   limit <= 80.0      MISS
   TT clk_core insertion delay ps                      283.3   limit <= 350.0     pass
   TT clk_core skew ps                                  79.9   limit <= 80.0      pass
   TT clk_cfg skew ps                                   75.0   limit <= 80.0      pass
   FF clk_core insertion delay ps                      234.7   limit <= 350.0     pass
   FF clk_core skew ps                                  73.2   limit <= 80.0      pass

On route-5's extraction the same check had read 336.7 ps and 59.3 ps for ``clk_core`` and 78.3 ps of ``clk_cfg`` skew at SS (ECO on the routed database, eco-11 on route-5).
The ECO's clock-pin step made all three worse while it took the worst pin slew from 89.8 to 43.2 ps:

- The latest ``clk_core`` sink is now a ``u_phy0`` register on ``clkbuf_leaf_26_clk_core_regs``, which the ECO moved 30 um to its sinks. The move left its input at the end of a longer trunk wire, and the leaf came 32 ps later.
- The buffer put beside link2's gate added 29.6 ps to the gate's output (145.6 to 175.2 ps), so link2's latest sink moved from 320.3 to 349.2 ps.
- The moved ``clk_cfg`` leaves of ``u_registers`` came later for the same reason as leaf 26, and their latest sink moved from 376.9 to 393.6 ps.

A leaf buffer must therefore keep its place and be copied among its sinks from the same parent, and the gate's clock input must be served from a trunk buffer placed for it, with the latency of each change checked on the estimate before routing.
That is a new ECO round with routing, and it was not started.

Power, IR drop and layout
-------------------------

- Power at 800 MHz on the workload, TT: 133.0 mW (132.3 mW in signoff-2). The SRAM figures are the specification's estimates.
- Static IR drop: VDD 1.10% (7.68 mV), VSS 1.00% (7.0 mV), both at ``u_status/g_bank[1]``, against 3%.
- Routing: 0 opens, shorts and rule violations; the GDS holds every wire, via and cell of the database; DRC deck on 116 of 576 windows passed; LVS passed (metal traced to cell pins, SRAMs as black boxes).
- 87,729 placed cells, 57.5% utilization over the L (own check), SLVT share 0.07%, scan chains of 709 to 710 flops.

Own checks
----------

``make own-checks`` gave ``clock_tree: FAIL (3 misses)`` at SS (the three misses above, rows in ``signoff/pending``), and passes for the SLVT share, utilization and scan chains.
