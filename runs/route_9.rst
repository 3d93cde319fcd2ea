Release 1.2 with tie cells given at placement (route-9)
=======================================================

The change
----------

On route-8 the first ECO round gave each of the 73 tied-low ``desc_data`` ports a tie cell of its own, put 37 of them into the top row under the notch's horizontal edge, and its router stopped with DRT-0206 (runs, Release 1.2 with the RTL's state encoding).
At ``7553c49`` the global placement stage gives every tie load a tie cell of its own (``repair_tie_fanout -separation 0.5`` after the port buffers, in ``flow/global_place.tcl``), and the first ECO round no longer does.
The new tie cells are then legalized with the other cells by the detailed placement stage and routed by the full detailed router.

In the synthesized netlist (read from route-9's ``scan.odb``) one tie cell drives the 73 tied-low ``desc_data`` ports and six flops, another 58 flops, and 20 more up to 16 loads each (the 16 ``scan_out`` ports' tie cell among them, which scan stitching removes).
The global placement stage inserted 151 TIELO and 12 TIEHI cells, and in route-9's ``place.odb`` 163 tie cells drive one load each, 34 of them in the top row under the notch's horizontal edge.

The run
-------

route-9 is ``make databases`` at ``7553c49``, started at 14:25 UTC on 2026-12-30 with an empty build folder, on a machine with 15 cores of an Intel Xeon at 2.00 GHz.
A clean CI run of the same commit (``.ci/run``, empty HOME) ran beside it from 14:25 to 15:48 and passed.

.. list-table::
   :header-rows: 1

   * - stage
     - route-9
     - route-8
   * - synthesized cells
     - 88,542 (11,651 flops)
     - 88,542 (11,651 flops)
   * - scan chains
     - 16 of 728 to 729 flops, 8 lock-up latches
     - 16 of 728 to 729 flops, 8 lock-up latches
   * - tie cells after placement
     - 163, one load each
     - those of synthesis (one driving 79 loads), given one load each by the first ECO round
   * - ``clk_core`` at global routing, earliest and latest (flow's clock report, SS)
     - 282.7 ps, 348.6 ps (65.8 ps); rest region 146.8 ps pin slew
     - 282.7 ps, 350.2 ps (67.5 ps); rest region 126.8 ps pin slew
   * - ``clk_cfg`` at global routing
     - 281.5 ps, 338.1 ps
     - 281.5 ps, 338.1 ps
   * - ``clk_phy2`` at global routing
     - 237.0 ps, 325.8 ps (88.8 ps)
     - 238 ps, 326 ps (87.9 ps)
   * - global routing
     - no overflow (23.46% of the resource), WNS 0, hold +23.5 ps on the estimate
     - no overflow (23.48%), WNS 0, hold +21.3 ps
   * - detailed routing
     - 0 markers after 20 passes (34,448 after the first, 168 after the fourth), 625,281 um, 120.7 min for the stage at 12 threads, 34.3 GB
     - 0 markers after 17 passes, 626,065 um, 56.6 min at 12 threads, 34.0 GB

The detailed router's first pass ran beside the CI run (29.2 minutes), and its second and third alone (31.1 and 26.7 minutes); route-8's whole router run took 56.6 minutes on another machine.

First ECO round
---------------

The first ECO round (``flow/eco.tcl``, 8 threads) started at 17:18 with the inputs of ``7553c49``.
Before it, hold read -6.8 ps at its worst (TNS -16.9 ps) on route-9's extraction in shift mode at SS, TT and FF.
It sized up one clock leaf buffer and added two clock buffers (clock pins over 50 ps on 3 nets), mended 41 nets with 151 pins over 272 ps of slew (34 drivers sized up, 5 buffered at the driver, 2 split), and repaired hold to +10.1 ps on the estimate.
It then held 89,523 cells in place, took up the wires of 234 nets whose pins the ECO had changed and of 179 nets with a wire end on a GCell line inside a pin, and routed.

Run 1 ended after the router's third pass (2,777 markers after the first, 174 after the second, 1 at the end of the third) with DRT-0206:

.. code-block:: text

   Completing 100% with 1 violations.
   Error: desc_data[108] 1 pin not visited #guides = 27
   Error: checkConnectivity break, net desc_data[108]
   [ERROR DRT-0206] checkConnectivity error.

``desc_data[108]`` runs from its port buffer ``output196`` (x 105.57 um, y 105.84 um, at the notch's inner corner) along the row under the notch's horizontal edge to its M5 pin on that edge (x 130.272 to 130.296 um, y 105.910 to 106.110 um).
The ECO changed none of its pins.
It is one of the two nets that route-8's first round left open beside 37 tie cells that round had added; on route-9 the round added no tie cell and the net was left open all the same, so the ECO's new tie cells were not needed for its failure (route-9 has 34 tie cells in that row since placement, routed by the full router).
The GCell line at y 106.020 um crosses the pin, as it crosses every ``desc_data`` pin on the notch edge; in route-9's routed database 139 port pins are crossed by a GCell line, and only two nets (``axi_wready``, ``scan_in[3]``) have a wire point on such a line inside their port pin, ``desc_data[108]`` not among them.
The router's marker report of the run was not written, since the run stopped first, so the place of the last marker is not known.

At ``e0ab26d`` the round's runs go on after DRT-0206 as after DRT-1231: the nets that a run's router left open go into ``eco_open.txt``, and the next run takes up their wires before routing (``eco_take_up_open_nets``, ``flow/eco_common.tcl``), so that they are routed from their guides.
A list that names a net not in the database stops the run (FLW-0016, seen on ``route.odb`` with a list naming ``no_such_net[1]``).
Run 2 is that next run, started by hand at 18:35 through make with the flow's environment (run 1 with the inputs of ``e0ab26d`` is the same run as above, since the new step does nothing without the list); it took up ``desc_data[108]``'s wires with the other nets.

Run 2 routed at 0 markers after 9 passes (2,785 after the first, 246 after the second, 179 after the third, 3 after the fourth), 625,746 um, and wrote ``eco_routed.odb`` at 20:07; it took 92.6 minutes at a peak of 36,921 MB (``build/record/stages.txt``).

The later stages
----------------

``make databases`` at ``13b304f`` resumed from the stamps at 02:20 UTC on 2026-12-31 in the same build folder: every stamp up to the first ECO round matched, so run 2's ``eco_routed.odb`` was taken as it was, and make ran every later stage (``build/record/stages.txt``).

.. list-table::
   :header-rows: 1

   * - stage
     - route-9
   * - second ECO round (``flow/eco_slew.tcl``)
     - 15 pins over 272 ps on 5 nets of the first round's extraction: 4 drivers sized up, 1 net's far loads gathered onto a buffer; 10 nets routed again, with 78 signal nets that had a wire end on a GCell line inside a pin; 0 markers after 6 passes (723 after the first); 95.2 min, 36.2 GiB
   * - third ECO round (``flow/eco_clock.tcl``)
     - on the second round's extraction ``clk_core`` 258.3 to 325.4 ps, ``clk_cfg`` 255.6 to 317.4 ps, ``clk_phy2`` 205.9 to 282.7 ps; 0 sinks moved (``u_phy2/tx_request_reg`` at 282.7 ps had no leaf within reach); 6 nets routed again, with 73 signal nets; 0 markers after 6 passes (708 after the first); 625,791 um; 76.6 min, 34.2 GiB
   * - Vt stage (``flow/eco_vt.tcl``)
     - 0 cells swapped: setup +84.7 ps (func, SS); hold +17.2 ps (func, TT), +8.9 ps (func, FF), +8.9 ps (shift, SS TT FF); 9.1 min
   * - timing check of the final database (``flow/eco_check.tcl``)
     - func: setup +84.7 ps and hold +23.3 ps at SS, +258.1 ps and +17.2 ps at TT, +347.3 ps and +8.9 ps at FF; shift: hold +8.9 ps
   * - final database and GDS
     - written at 05:35 and 05:37; ``make databases`` ended at 05:38 without an error

The layout picture ``runs/final.png`` is ``make picture`` of this final database.

The sign-off run
----------------

``make signoff SIGNOFF_FLAGS=--record`` at ``9d52667`` in the same build folder started at 05:44 UTC on 2026-12-31 with signoff 1.6d and 8 jobs; ``make databases`` found every stamp matching.
By 09:05 these groups of the sign-off command had ended, each passing: lock, placement, size, structure, grid, design, crossings, lvs, parasitics, electrical, slack, corners, equiv (2,098 s), bench (6,349 s, 18 of 18 items), power, exceptions, constrained, clocks, sdc, coverage, macros, ir, routing, gatesim, drc, mutants, rtl (9,098 s, 7 of 7 items) and goals; rebuilt, frozen, antenna and levels were not applicable.
In the faults group each of the eight planted faults had failed the bench, and its clean bench, started at 08:55, was running.
The own checks and the views check had not started.

Not done
--------

- The first ECO round's database is run 2's, started by hand through make with the flow's command and environment, with ``eco_open.txt`` as the loop of ``e0ab26d`` writes it; make has not yet made it itself, through its loop, from an empty build folder.
- Neither run's marker report was written before its end, so the place of run 1's last marker and the reason why the router left ``desc_data[108]`` open are not known.
