Second clock tree and routing pass
==================================

This pass took the frozen RTL (commit ``0734875``) from synthesis to GDS and a full sign-off run with the flow as committed on top of it.
It is the first pass in which setup and hold repair finish at every stage.

Placement (place-7)
-------------------

Synthesis gave 86,895 cells (64,589 logic, 11,212 flops, 11,072 buffers, 22 ties, 16 macros).
The floorplan from 53% starting utilization is the same as place-6: a 234.36 um box, a 128.25 um notch and 106.11 um arms, 38,476.5 um2 of L.
Detailed placement met timing at SS with ideal clocks (WNS 0, TNS 0) at 21,005 um2 of design area, 54.6% over the L.

The scan stitch now follows a synchronizer stage through the inverter that the scan swap leaves between QN and the next D, so both stages stay together in one chain, and each ``scan_out`` is gated with ``scan_en``.
The chain check on place-7 gives 700 to 701 flops in 16 chains, 8 lock-up latches and no chain ending on one of the 23 synchronizer first stages, where place-6 had chain 15 ending on ``u_clocks/g_phy_rst[2].u_sync_phy_rst.stage[0]``.

Clock tree (cts-3 and cts-4)
----------------------------

Two changes came from the paths of the first pass:

- The five region gates were ICGx1, which took about 170 ps to drive their trunks. The tree stage now swaps them for ICGx5 in place before the tree is built.
- A bank hung on a flop's leaf net loaded that leaf buffer with 61.5 fF and came last in its domain:

::

    11   61.5  110.0   80.3  361.0 ^ clkbuf_leaf_142_clk_link[2]/Y (BUFx8_ASAP7_75t_L)
                93.4   21.9  382.9 ^ u_link2/u_bank2.u_ram/clk (fakeram_256x64)

  Each bank now gets its own BUFx12 on the net that feeds the nearest flop's leaf buffer, placed outside the macro edge that holds the clock pin.

cts-3 had the gate change only and ran on place-6; cts-4 had both and ran on place-7.
Figures are from the project's clock tree check at SS with placement estimates and clock wires on M5, on the stage's database.

.. list-table::
   :header-rows: 1

   * - run
     - clk_core insertion
     - clk_core skew
     - link2 latency
     - clk_cfg insertion
   * - cts-2 (first pass, ICGx1, banks on leaf nets)
     - 427 ps
     - 138 to 156 ps
     - n/a
     - 369 ps
   * - cts-3
     - 432 ps
     - 161 ps
     - 348 to 432 ps
     - 371 ps
   * - cts-4
     - 413 ps
     - 124 ps
     - 346 to 413 ps
     - 381 ps

The gates' outputs still differ by 64 ps (140 ps for the clk_cfg gate, 204 ps for the link2 gate), and the tree builder does not balance the gated subtrees against each other, so link2 stays the latest region.
Insertion (limit 350 ps) and skew (limit 80 ps) remain open.

Repair at one corner a session
------------------------------

With both corners loaded, OpenSTA gives the divided clk_cfg the slow corner's latency up to its gate at FF too, and the first pass's hold repair never finished.
The tree stage now repairs setup and hold at SS only, and ``flow/hold.tcl`` repairs hold at FF in a session that reads only the fast libraries.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS before / after
     - hold before / after
     - buffers
   * - cts-4, SS
     - 0 / 0 ps
     - 52 endpoints / +10.1 ps
     - 14 for slew, 43 for hold
   * - hold-4, FF
     - not timed
     - -25.7 ps, TNS -2,471 ps / +5.2 ps
     - 1,802 for hold
   * - groute-4, SS
     - -90.8 / 0 ps
     - 2 endpoints / +13.1 ps
     - 105 for slew, 11 for setup, 2 for hold

The tree and hold stages took 12 minutes 47 seconds together at 4 threads.
Hold after the FF repair was not timed at SS in the same session; the SS figures above come from the global routing stage, which runs after it.

Global routing (groute-4)
-------------------------

Global routing had no overflow, at 23.1% of the M2 to M7 resources and 769,733 um of wire.
The design area after repair is 21,638 um2 (40% of the die box).

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              723731        272243           37.62%             0 /  0 /  0
   M3              987126        392074           39.72%             0 /  0 /  0
   M4              759627        161146           21.21%             0 /  0 /  0
   M5              834599        117074           14.03%             0 /  0 /  0
   M6              623247         97189           15.59%             0 /  0 /  0
   M7              640105         13888            2.17%             0 /  0 /  0

Detailed routing (route-4)
--------------------------

route-4 ran at 8 threads with its progress written line by line to ``route.out``.
The first pass took 40 minutes and peaked at 29.4 GB, and left 34,479 markers, most of them end-of-line keep-outs and spacing on M2:

::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0      0   2251      0    381      0    118      0      0
   Metal Spacing       66      0    926      0   1835      0    119      0     13
   Recheck             17      0   5255      0   3364      0    728      0    131
   Short                0      2   2917     98    749     15    187      8     42
   eolKeepOut           0      0  12988      0   1288      0    499      0     15

The next passes brought the count down fast, stalled on 5 markers (an end-of-line and three end-of-line keep-outs on M4, a short on M2) for three passes, and cleared them in the twelfth:

.. list-table::
   :header-rows: 1

   * - pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
   * - markers
     - 34,479
     - 5,471
     - 4,117
     - 186
     - 51
     - 38
     - 34
     - 8
     - 5
     - 5
     - 5
     - 0
   * - minutes
     - 40
     - 45
     - 32
     - 15
     - 3
     - 5
     - 3
     - 4
     - 1
     - 1
     - 1
     - 4

route-4 took 2 hours 35 minutes at 8 threads (17 hours 21 minutes of CPU) and peaked at 31.6 GB, with 616,000 um of wire and 952,972 vias, none on M8 or M9.
Fill placed 116,307 filler and decap cells, and both supply nets are in one piece.
The router writes nothing until its last pass, so a run that stalls on a few markers holds the whole result until its 64th pass.

Final views and GDS
-------------------

``flow/finish.tcl`` extracted the routed database with the platform's ``rcx_patterns.rules`` and found setup met at SS (WNS 0, TNS 0).
Its worst hold at SS, -30.6 ps, is from ``scan_in[3]`` to a scan input, which the functional SDC times because it leaves ``scan_en`` free; sign-off holds ``scan_en`` at 0 in ``func`` and finds hold met at SS.
These two figures were later found to carry no wire parasitics: in this OpenROAD, ``extract_parasitics`` reaches the timer only through a SPEF that is written and read back (a clock check that extracted in its own session found all 83,254 drivers unannotated). The final stage now writes ``final.spef`` and reads it before its reports; the sign-off figures below were always from extracted SPEF.
The GDS streamed in 3 minutes 36 seconds with the final stage. KLayout's DEF reader warned at 14 places that it joined paths with short-edged segments, which is where the GDS lost the 11 M2 shapes that lvs reports.
``make picture`` drew this routed layout too; ``runs/final.png`` now shows the final layout of release 1.2 (route-7).

Sign-off (signoff-1)
--------------------

signoff-1 is ``signoff run signoff/cae.toml --record`` on route-4's final database and GDS, at 10 cores, and took 57 minutes.
It ended ``SIGNOFF FAIL``: 19 checks passed, and rtl, structure, crossings, routing, drc, lvs, slack, clocks and electrical failed. ``runs/signoff.csv`` holds its figures.
It ran with an earlier form of the configuration, in which the structure check failed on 75 constant outputs and 142 unread inputs, all of them reserved or unused by the interface note, and the crossing check failed on a shift-mode entry for the reset ports that no crossing matched.
The configuration now lists those ports under ``[[allow]]`` with their reasons and drops the entry, and ``signoff run --only structure,crossings`` then passed both (7 of 7 items each).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, size, placement, grid, macros, corners, parasitics, sdc, constrained, exceptions, equiv, power, gatesim, ir
     - pass
   * - structure, crossings
     - failed on the configuration, pass with the fixed one (see above)
   * - slack
     - setup met everywhere; hold -7.6 ps at FF in ``func`` (29 endpoints), and -398, -289 and -232 ps at SS, TT and FF in ``shift``
   * - electrical
     - 256 pins over the slew limit at SS (worst 472 ps at ``u_clocks/u_gate_link0.u_icg/SE`` against 320), 1 over capacitance at FF
   * - clocks
     - clock pin slew 83.2 ps at TT against 60 on 24 pins of the clk_phy2 tree
   * - lvs
     - 11 M2 shapes of the database missing from the GDS
   * - routing, drc
     - 43,469 routing markers (33,669 minimum area, 9,785 corner spacing) and, in the deck's 116 sampled windows, V1.M2.EN.2 29,408, M3.S.6 3,072, M2.S.6 574, V1.S.3 18, M2.S.2 2. The check notes that no wire had a patch: ``flow/finish.tcl`` wrote the database after ``extract_parasitics``, which drops the router's patch metal. The stage now writes the views first.
   * - rtl
     - 12 of 11,460 registers differ (bits of the sorter's input word), and 12 RTL registers (candidate station bits) have no partner, because synthesis merged equal registers; equiv and gatesim pass
   * - ir, power
     - VDD 1.10% and VSS 1.00% of static drop, 132.4 mW on the workload
   * - antenna, frozen, rebuilt
     - N/A (the kit has no antenna rules; nothing is frozen or rebuilt)

Layout checks on the corrected final views (layout-2)
-----------------------------------------------------

The final stage of this commit writes the database, DEF and netlist before extraction.
It ran again on route-4 in a separate folder (``build/flow2``), the GDS was streamed from its DEF, and ``signoff run signoff/cae.toml -D build=build/flow2 --only routing,drc,lvs`` judged the result.
With the patch metal in place the routing check found no marker, the DRC deck found nothing in its sampled windows beyond the rules that stock blocks break too, and lvs found every database shape in the GDS, so the 11 lost M2 shapes of signoff-1 were patch metal too.
The run took 38 minutes at 6 cores, most of it in the DRC deck.
