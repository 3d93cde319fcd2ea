An unclocked region and an SLVT tree
====================================

Link1's gate without a driver
-----------------------------

Before the third ECO round of route-6 we read ``clk_core``'s latest sink on eco-17's extraction, and the arrivals of the 16 banks.
The four banks of link1 had no clock at all, and their clock net led back through ``clk_link[1]`` to ``u_clocks/u_gate_link1.u_icg``, whose CLK pin sat alone on ``u_clocks/delaynet_14_clk_core``:

.. code-block:: text

   net clk_link[1] <- u_clocks/u_gate_link1.u_icg (ICGx5_ASAP7_75t_L) clocks: 0
   net u_clocks/delaynet_14_clk_core: 1 iterms 0 bterms
     u_clocks/u_gate_link1.u_icg ICGx5_ASAP7_75t_L CLK io INPUT

The same net is undriven in every checkpoint of route-6 from the tree stage's ``cts_tree.odb`` on, and the tree stage's clock report of route-6 has no link1 row (clk_core: link0, link2, common and rest only).
The tree builder had put link1's gate on the net of one delay buffer in the chain ahead of the divider gate, and the tree stage takes that chain out and destroys its buffers, so the gate lost its driver.
Link1's 2,244 registers and four banks were then unclocked through hold repair, global routing and both ECO rounds, and none of their paths was timed or repaired after placement.
Nothing in the flow stopped on it: the flow's constraint check runs before the tree, and the clock report skips a sink without a clock.
route-6 and its ECO rounds (eco-16, eco-17) are therefore void as a layout of release 1.2.

Two changes in the tree stage (``flow/cts.tcl``) mend it:

- When a delay chain is taken out, every other load of the chain's nets joins the chain's head net together with the gate that the chain served. On route-7 this reads ``u_clocks/u_gate_link1.u_icg/CLK joins clknet_1_1_0_clk_core too``.
- ``check_drivers`` (``flow/common.tcl``) stops the stage on any signal or clock net with loads and no driver, after the tree edits and again before the checkpoint. On route-6's ``cts_tree.odb`` it fails with ``FLW-0026 1 nets with loads and no driver, such as u_clocks/delaynet_14_clk_core``, and on route-6's placement it passes.

An SLVT tree
------------

On eco-17's extraction ``clk_core`` read 291.6 to 374.8 ps at SS, above its 350 ps limit, and the latest sinks hang on leaves fed over a 41 ps wire from an H-tree buffer of the ungated register tree (``clkbuf_4_10_0_clk_core_regs``, 126.5 ps of slew at the leaf's input).
The path to the latest sink crosses ten BUFx12 and BUFx8 stages, four of them delay buffers at the root.
The grade's tree step had met the same H-tree (buffers up to 150 um from their loads) and brought its tree to 304.4 ps by moving those buffers and giving every clock buffer its SLVT twin (runs, Placement trial of the 900 MHz grade).
The tree stage now does both for release 1.x, after the tree edits and before repair:

- each buffer of ``clk_core_regs`` whose farthest load is more than 50 um away moves to the centroid of its loads (7 on route-7);
- every buffer and inverter with loads on the trees from the four clock ports, through the gates and test muxes, takes its SLVT twin (1,714 on route-7); the tree builder's dummy loads (about 1,200, outputs unconnected) stay LVT.

Every stage reads SLVT Liberty from then on, repair keeps to LVT, and the fill list has SLVT fillers, since the filler placer fills beside an SLVT cell only with SLVT fillers (DPL-0050 on the grade).
A first start of route-7 swapped the dummy loads too (2,921 cells) and was restarted from the tree stage once the count showed it.

Figures at SS from the flow's clock report (``clock_report.tcl``), in ps:

.. list-table::
   :header-rows: 1

   * - figure
     - route-6, tree stage
     - route-6, global routes
     - route-7, tree stage
     - route-7, global routes
   * - ``clk_core`` earliest, latest
     - 295.0, 398.8
     - 301.4, 408.9
     - 259.2, 331.3
     - 263.0, 337.0
   * - ``clk_core`` skew
     - 103.8
     - 107.6
     - 72.1
     - 74.0
   * - ``clk_core`` link1 sinks
     - none clocked
     - none clocked
     - 2,244 (13.6 skew)
     - 2,244 (16.8 skew)
   * - ``clk_cfg`` earliest, latest
     - 302.6, 381.3
     - 309.6, 391.7
     - 273.1, 341.8
     - 280.1, 351.1
   * - ``clk_phy2`` earliest, latest
     - 240.1, 316.7
     - 237.7, 314.8
     - 220.7, 287.6
     - 218.1, 285.4

route-7 is ``make databases`` in a clone of ``5f15784`` with route-6's build folder, so synthesis is route-6's and the flow ran again from the floorplan (``flow/common.tcl`` changed).
Global routing gave WNS 0 at SS, hold +25.9 ps on the estimate and no overflow (23.70% of the routing resource).
The largest clock pin slew on the estimate is 144.1 ps, in the ungated register tree, and the ECO's first round mends clock pins over 50 ps.
The four sorter count flops and the ``desc_data`` bits tied low share one tie cell (760 ps of slew on its net); route-7's first ECO round gave every such load a tie cell of its own, as on every run from route-4 to route-8.
``clk_phy2`` still arrives about 110 ps after ``clk_phy0`` and ``clk_phy1``: its test mux (``u_clocks/_1091_``) is placed away from the ``clk_phy2`` port, whose net carries 15.8 fF against 2.8 fF on ``clk_phy0``. Its skew (67.3 ps) is within the 80 ps limit, the PHY clocks have no insertion limit, and the mux was left where the placer put it.

The ECO's first round sizes far clock leaves up and adds clock buffers; those cells are now the SLVT BUFx16f, as the tree's are, so that a mended leaf does not come later than its neighbours.
The change reached route-7 after its detailed routing had started, so that make session was ended with the router left running, and a new one took over at the extraction of the routed database.

Detailed routing and ECO rounds
-------------------------------

Detailed routing started at 23:51 UTC and reached 0 markers after 12 passes (34,536 after the first, 156 after the fourth) in 53.6 minutes at a peak of 34,147 MB, with 12 threads.
The first ECO round (eco-18) started at 00:46 and took 36.6 minutes at 36,812 MB. Its log gives, on route-7's extraction:

.. code-block:: text

   eco: clock pins over 50 ps on 7 nets; 5 leaf buffers sized up and moved, 0 copied, 2 buffers added
   eco: 180 pins over 272.0 ps on the extraction; 55 nets: 49 drivers sized up, 4 buffered at the driver, 2 split
   eco: 311 cells new, moved or resized; 452 nets to route again
   eco: 175 nets with a wire end on a GCell line inside a pin routed again

Hold went from -5.6 ps to +10.0 ps on the estimate, and the router reached 0 markers after 10 passes (2,907 after the first).
The second round (eco-19) started at 01:21 and took 32.2 minutes at 36,935 MB.
On eco-18's extraction it found 3 pins over 272 ps of slew on one net and sized up its driver, routed that net and 79 cut-wire nets again, and reached 0 markers after 4 passes (602 after the first); the worst hold slack on its estimate is +8.4 ps.
The third round started at 01:54. On eco-19's extraction it reads, at SS:

.. code-block:: text

   eco_clock: clk_core: 10107 sinks, 237.2 to 318.5 ps
   eco_clock: clk_core: window 256.5 to 311.5 ps holds 10080 sinks
   eco_clock: clk_phy2: 139 sinks, 187.6 to 243.2 ps
   eco_clock: clk_cfg: 1157 sinks, 255.6 to 321.4 ps
   eco_clock: 3 sinks moved

Against route-6's 291.6 to 374.8 ps on the same measure, ``clk_core`` ends 56.3 ps earlier and now lies under its 350 ps limit.
Its spread (81.3 ps) triggers the round, which moves the earliest sink and two late ones onto leaves near them; the other 24 sinks outside the window have no leaf within reach whose sinks all lie inside it.
Nine ``clk_cfg`` leaf buffers drive only dummy loads, which was not traced, and the round removes them with their dummies.
The round's router reached 0 markers after 7 passes (664 after the first) in 34.4 minutes at 35,985 MB.

Vt stage, check and final database
----------------------------------

On eco-20's extraction the Vt stage found nothing under its margins and swapped no cell, and the flow's check after it reads:

.. code-block:: text

   func SS: setup 23.5 ps, hold 32.5 ps
   func TT: setup 215.8 ps, hold 17.1 ps
   func FF: setup 326.1 ps, hold 8.2 ps
   shift SS TT FF: setup 4395.8 ps, hold 8.2 ps

The final database and the GDS were written at 02:41 and 03:15 UTC (``runs/final.png`` is ``make picture`` on it), with 22,447 um2 of cell area in the flow's count.
The project's own checks that read the layout ran on it with the flow's own extraction (``make check-clock-tree check-slvt-share check-utilization check-clock-slew check-scan-chains check-pin-tracks``):

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - SS
     - TT
     - FF
   * - ``clk_core`` insertion
     - 350 ps
     - 318.6
     - 252.8
     - 217.7
   * - ``clk_core`` skew
     - 80 ps
     - 62.2
     - 57.2
     - 55.2
   * - ``clk_cfg`` insertion
     - 420 ps
     - 314.6
     - 247.7
     - 212.8
   * - ``clk_cfg`` skew
     - 80 ps
     - 59.1
     - 51.3
     - 47.9

The SLVT share is 1.90% (1,708 of 90,127 cells), utilization over the L 58.34% (limit 50 to 60%), the 16 chains hold 729 or 730 flops each (ratio 1.0014), and no signal pin box is off its track; all pass.
The clock slew check reports NOT CHECKED, as on earlier layouts, because neither SDC sets a clock-path slew limit, and the sign-off command judges clock pin slew.
The scan shift and four-state simulations were not run on this layout, and the sign-off command has not judged it: ``make signoff SIGNOFF_FLAGS=--record`` on this build folder is the next step, and release 1.2 is not signed off until it passes.

A partial run of the sign-off command on the same build folder, ``signoff run signoff/cae.toml --only lock,design,parasitics,corners,slack,clocks,electrical`` (route7-timing, signoff 1.6d, 8 jobs, from 03:28 to 03:39 UTC), passed every group that it ran:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 221 s
   PASS  parasitics   3 of 3 items passed, 221 s
   PASS  slack        36 of 36 items passed, 222 s
   PASS  corners      11 of 11 items passed, 222 s
   PASS  clocks       22 of 22 items passed, 680 s
   figures: period_ns=1.25 setup_slack_ns=0.023528 hold_slack_ns=0.008184

Its verdict is SIGNOFF PARTIAL, since the bench, equivalence, crossings, placement, routing, grid, IR drop, power, DRC, LVS, faults and the other groups did not run.
