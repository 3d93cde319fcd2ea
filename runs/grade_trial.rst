Placement trial of the 900 MHz grade
====================================

g900-place-1 took the grade's sources (release 1.1's RTL with the ledger subtraction left out) through synthesis at 1111 ps with SLVT in the libraries, release 1.0's floorplan, scan swap and stitching, global placement and detailed placement with setup repair, with the flow of commit ``e2fd613`` (``make g900-place``).
Its timing was read at SS on the placement estimate with ideal clocks, scan flops, clock gates, 5% OCV and the grade's setup uncertainty (33.3 ps on ``clk_core``).
For comparison, release 1.0's placed database of the same day's clean-folder run (signoff-9) was timed at 900 MHz with the grade's SDC.

::

   g900-place-1, reports/place_wns.txt and place_tns.txt
   wns max 0.00
   tns max 0.00
   own checks on place.odb
   SLVT share %                  14.56   limit <= 25.0      pass   (11,487 of 78,902 cells)
   utilization over the L %      54.90   limit 50 to 60     pass

Path classes
------------

The worst endpoints within 150 ps of a miss were grouped by start and end register group.
Slack is the worst of each class in ps.

.. list-table::
   :header-rows: 1

   * - path class
     - release 1.0's placement at 900 MHz
     - g900-place-1
     - what closes it
   * - core reset synchronizer to the EDCA engines
     - -83.3 (21 endpoints)
     - +21.3 (16)
     - cells: SLVT on the fan-out tree and the repair after the tree
   * - core reset synchronizer to the lanes' ``cand_valid``
     - -24.7
     - +9.8 (2), the tightest class
     - the same; a register per region after the synchronizer if global routing leaves it short by more than the Vt stage can take
   * - gate states in ``u_clocks`` to the builder
     - -6.1 (12)
     - over +150
     - cells
   * - ``desc_ready`` (500 ps budget) to the builder
     - +11.4 (214)
     - +84.2 (94)
     - cells and placement
   * - builder record registers
     - over +150
     - +119.4
     - nothing needed
   * - sorter
     - +46.7 (77)
     - over +150
     - nothing needed
   * - PHY reset synchronizers to the EDCA engines
     - +47.1
     - over +150
     - nothing needed
   * - SRAM write data
     - +281.2
     - +285.6, from ``sweep_pass`` to ``wd_in``
     - nothing needed; no read-modify-write path is among the worst
   * - SRAM address and enables
     - +511.4
     - +532.3
     - nothing needed
   * - outputs ``desc_valid``, ``qm_ready``, ``cfg_phase``
     - +343.3, +438.0, +365.1
     - +348.9, +438.5, +372.5
     - nothing needed; the output delays count from the tree's mean arrival once it is built

Synthesis with SLVT gave 82,408 cells against 86,253 without it, mostly fewer buffers (6,989 against 10,834), and placement left 78,902 standard cells, 742 fewer than release 1.0's placement of 79,644.
The core reset fan-out is the class to follow through the tree and global routing, because release 1.0's route-5 lost about 22 ps on it after routing and needed the Vt stage at 800 MHz.

The grade's floorplan database was compared with release 1.0's of signoff-9 by a throwaway script that listed every port pin's layer and box, the die and every macro's place: the 585 lines were identical, for a first floorplan without SLVT and for g900-place-1's.
The sign-off command's ``[frozen]`` check judges the same on the grade's final database.

Clock tree stage
----------------

``make g900-cts`` built the tree with release 1.x's tree script on the grade's placement.
The tree stage's own report (``reports/cts_clock_regions.txt``: late arrivals at SS with the 5% derate at every register and SRAM clock pin, on the placement estimate with clock wires on M4 and M5) read:

.. list-table::
   :header-rows: 1

   * - figure at SS, ps
     - aim at the tree stage
     - release 1.0 (signoff-9)
     - grade, tree stage
     - grade, after the tree step
   * - ``clk_core`` insertion
     - 330
     - 352.6
     - 397.5
     - 304.4
   * - ``clk_core`` skew over every region
     - 60
     - 54.9
     - 111.6
     - 48.0
   * - ``clk_core`` in the rest (ungated registers, PHY core side, status banks)
     -
     - 301.8 to 352.6
     - 286.0 to 397.5
     - 267.1 to 301.9
   * - ``clk_core`` in link2's region
     -
     - 303.9 to 339.9
     - 302.1 to 337.7
     - 272.9 to 304.4
   * - ``clk_cfg`` insertion and skew
     - 420 (limit), 60
     - 393.6, 71.4
     - 390.4, 66.4
     - 340.0, 54.9
   * - ``clk_phy2`` skew
     - 60
     - 7.0
     - 43.7
     - 40.8

Release 1.x never met the aims at the tree stage: its ECO rounds on the routed database brought ``clk_core`` to 346.8 ps and 68.9 ps (eco-13) and ``clk_cfg`` to 40.2 ps (eco-15) on the final extraction.
The grade must meet them at the tree stage, and its later rounds must leave the clock alone.

On the grade the latest ``clk_core`` sinks of the tree stage were the status registers and the status banks' SRAMs at 130 to 160 um across and 44 to 70 um up, on the ungated register tree (``clk_core_regs``).
That tree is an H-tree whose level-4 buffers 12 to 15 stood at 78 to 123 um up the column at x = 86 to 89 um, near the root, up to 150 um from their loads, while on release 1.0 the same buffers stand among their loads, no more than 41 um from any.

The grade therefore has a tree step of its own after the tree stage (``flow/g900/tree.tcl``, settings in ``flow/g900/config_tree.mk``), from which hold repair starts:

- Each buffer of the register tree whose farthest load is over 50 um away moves to the centroid of its loads, the lowest level first, and the design is legalized. Twelve buffers moved, and ``clk_core`` went from 397.5 ps and 111.6 ps to 352.7 ps and 59.3 ps. Moving the gated trunks the same way, in a trial, made link2's gate 30 ps later, so they stay.
- Every buffer and inverter that drives a clock net then takes its SLVT twin (1,676 cells), which keeps every place and wire. That gave the last column of the table.

A trial that built the whole tree from SLVT buffers (``CTS_BUFFERS`` of the SL flavour) made every region 30 to 60 ps earlier too, but left 4,314 sinks of link1's and the common region's gates without a clock.
The tree builder had put one delay buffer on both the divider gate's chain and the branch to those gates, and the tree script's removal of that chain, which assumes that each chain drives only its own pin, deleted it (``delaybuf_41_clk_core``, whose net then fed ``u_gate_common`` with no driver).
Release 1.x's tree does not meet this case, and its tree script is left as it is, because release 1.x's stamps hash it.

Hold repair and global routing
------------------------------

``make g900-global_route`` then took the grade through release 1.x's hold stages (func at FF and TT, shift at SS, TT and FF, 15 ps margin on the estimate) and global routing with repair, first from the tree stage's database (g900-groute-1) and then from the tree step's (g900-groute-2).
Release 1.0's stages of signoff-9 ran on the same scripts the same day.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (signoff-9)
     - g900-groute-1 (no tree step)
     - g900-groute-2 (tree step)
   * - hold at FF (func) before repair, worst and total, ps
     - -23.0, -1,562
     - -50.2, -5,262
     - -19.9, -1,819
   * - hold buffers at FF (func)
     - 4,046
     - 4,890
     - 3,738
   * - hold buffers in shift mode
     - 475
     - 248
     - 258
   * - setup on the global routes before the stage's repair
     - -99.4
     - -156.7
     - -126.9
   * - setup and hold after it (SS)
     - 0 and +17.3
     - 0 and +26.0
     - 0 and +15.3
   * - ``clk_core`` on the global routes (SS)
     - 297.7 to 352.6 at the tree stage
     - 290.0 to 406.8, skew 116.9
     - 260.4 to 312.6, skew 52.1
   * - ``clk_cfg`` on the global routes (SS)
     -
     - 330.1 to 403.7, skew 73.6
     - 291.3 to 360.6, skew 69.3
   * - global routing overflow
     - 0
     - 0
     - 0
   * - standard cells, SLVT share
     - 87,447, 0%
     - 87,497, 13.50%
     - 86,341, 15.61%
   * - utilization over the L
     - 57.43%
     - 57.22%
     - 57.01%

The tightest setup class on the global routes is ``desc_ready`` into the builder's registers; the core reset fan-out has left the list of worst paths.

Each mode and corner was then timed on the global routes, one session each, with clock wires modelled on M4 and M5 (worst slack in ps):

.. list-table::
   :header-rows: 1

   * - mode and corner
     - release 1.0 (signoff-9) setup, hold
     - g900-groute-2 setup, hold
   * - func SS
     - +17.9, +17.3
     - +20.0, +15.3
   * - func TT
     - +235.2, +5.7
     - +161.4, +1.5
   * - func FF
     - +340.3, -3.3
     - +231.6, -6.6
   * - shift SS
     - +4386.3, -11.0
     - +4347.8, -6.7
   * - shift TT
     - +4453.6, -0.7
     - +4447.3, -4.4
   * - shift FF
     - +4493.1, -11.7
     - +4503.7, -6.6

Both leave a few ps of hold at FF and in shift mode to the ECO on the routed database, which release 1.x repairs there on its own extraction (Marmolada-CAE specification, Clock tree).
On g900-groute-2 placed timing, the tree and global routing meet the conditions for routing, except ``clk_cfg`` skew, which read 54.9 ps at the tree stage and 69.3 ps on the global routes against the 60 ps aim.

Detailed routing
----------------

g900-route-1 (``make g900-route`` on g900-groute-2, 12 threads) routed to 0 markers in 11 passes (35,542, 5,416, 4,050, 171, 43, 32, 32, 3, 3, 2, 2, 0) in 44 minutes, with a peak of 33.6 GB, and then stopped in the fill step before writing its database: ``[ERROR DPL-0050] No fillers found for SLVTN``.
The filler placer fills a gap beside an SLVT cell only with SLVT fillers, and release 1.x's fill list, which the grade had kept, names only LVT ones; release 1.x's flow never meets this, because its few SLVT cells come after the fill.
A fill of g900-groute-2's database with the LVT list alone repeated the error, and with the LVT and SLVT lists it placed 115,942 fillers and decaps, 14,418 of them SLVT.
The grade's ``flow/g900/config_route.mk`` therefore adds the SLVT fillers and decaps to the fill list.
They are spacers, so they count in neither the SLVT share nor the utilization.

Since the tree, hold and global-routing stamps hash the routing settings, the change ran those stages again; each wrote a database with the same MD5 sum as before (``cts``, ``tree``, ``hold_func_ff``, ``hold_func_tt``, ``hold``, ``global_route``), so g900-route-2 started from g900-groute-2's database as it was.
g900-route-2 routed with the same 12 passes to 0 markers in 46 minutes of routing at a peak of 34.0 GB (18:45 to 19:35 UTC on 2026-12-27, alone on the machine), placed the same 115,942 fill cells and wrote ``route.odb``; release 1.0 took 18 passes and 91 minutes in signoff-9.

Clock tree after routing
~~~~~~~~~~~~~~~~~~~~~~~~

The own clock check (at ``d7cc9e7``, lock-up latches counted) on g900-route-2's database and its extraction by ``extract.tcl`` (the ECO chain's ``route.spef``, read at each corner, with the grade's functional SDC):

.. list-table::
   :header-rows: 1

   * - figure at SS, ps
     - aim or limit
     - tree stage, after the tree step
     - global routes (g900-groute-2)
     - routed, extracted (g900-route-2)
   * - ``clk_core`` insertion
     - 330 aim, 350 limit
     - 304.4
     - 312.6
     - 291.1 (226.1 TT, 192.1 FF)
   * - ``clk_core`` skew over every region
     - 60 aim, 80 limit
     - 48.0
     - 52.1
     - 56.4 (47.1 TT, 43.4 FF)
   * - ``clk_cfg`` insertion
     - 420 limit
     - 340.0
     - 360.6
     - 336.6 (261.7 TT, 222.0 FF)
   * - ``clk_cfg`` skew
     - 60 aim, 80 limit
     - 54.9
     - 69.3
     - 70.1 (57.0 TT, 50.4 FF)
   * - ``clk_phy0`` to ``clk_phy2`` skew
     - 80 limit
     -
     -
     - 2.4, 3.7, 35.2

From the tree stage to the routed extraction ``clk_core`` insertion fell by 13.3 ps and its skew rose by 8.4 ps, and ``clk_cfg``'s skew rose by 15.2 ps, 10.1 ps above its aim and 9.9 ps under its limit.
Every figure is within its limit at SS, TT and FF, and the check passed at all three corners.
``extract.tcl`` has no via resistance and reads a little early against the sign-off SPEF, so these figures are to be read again on the final layout's sign-off parasitics.

ECO rounds
~~~~~~~~~~

The grade's ECO rounds run release 1.x's scripts with no clock pin mend and no sink balance (``flow/g900/config_eco.mk`` and ``config_clock_eco.mk``, triggers at 1000 ps), so that only the router's take-up of cut wires touches a clock net.
``make g900-eco`` started at 19:37 UTC on 2026-12-27 with the extraction of g900-route-2 (g900-eco-1).
Before its repairs the first round read, in shift mode at SS, TT and FF on ``route.spef``, -6.9 ps of hold (total -9.9 ps) and 1,217 ps of slew at the D pins of four sorter count registers against 320 ps; after its repairs the estimate read +10.0 ps of hold.
It sized up 39 drivers, buffered 3 and split 4 of the 46 nets with a pin over 272 ps, changed 262 cells in all and took up 341 nets, 164 of them for a wire end on a GCell line inside a pin.

The router then went from 2,555 markers to 273, 172 and 18 in four passes and stopped in the fifth (``[ERROR DRT-0206] checkConnectivity error``, ``eco.1.out``): the output port net ``desc_data[91]``, driven by ``output234`` (BUFx4), had one pin that its wires no longer reached (``1 pin not visited``).
The make rule runs the round again only on DRT-1231, so the ECO chain ended there and wrote no database; a second run would repeat the same layout at the same thread count.
Release 1.x's rounds never met this stop.
Why the router left the port's pin unreached is not yet traced.
A read of g900-route-2's database gives a lead: the port's pin is an M5 shape at x = 141.216 to 141.240 um and y = 105.910 to 106.110 um, on the notch's edge, and the GCell line at y = 106.020 um runs through it, while the routed wire reaches the pin at (141.228, 106.064) from M6; the port net's driver, ``output234``, stands 37 um away at (104.436, 106.920).
The failing objects in the router's report are that wire's pieces on both sides of a gap, so the round took the net up and left it in two parts.
Release 1.x has the same pin and the same GCell line and routed its rounds, so the difference lies in where the grade's route left the wire's end.
The ECO scripts are release 1.x's stamped stage inputs, so a mend for the grade has to be a setting or a step of the grade's own.

Static IR drop
--------------

``make g900-ir`` ran the project's IR analysis on the grade's placement with the macro estimates scaled to 900 MHz (5.625 and 3.375 mW) and the cell activity at the grade's ``clk_core``.
The same script on release 1.0's placement of signoff-9, with the 800 MHz estimates and SDC, gives the comparison.

.. list-table::
   :header-rows: 1

   * - placement
     - total power
     - VDD
     - VSS
   * - release 1.0 at 800 MHz
     - 84.4 mW
     - 0.77%
     - 1.28%
   * - grade at 900 MHz
     - 94.9 mW
     - 0.86%
     - 1.44%

Both are well inside 3% per rail, so the scaled macro estimates of the review (row 19) leave a wide margin at placement.

Mutants
-------

``signoff run signoff/cae_900.toml --only mutants`` on the grade's sources (998 s at 3 jobs) caught 27 of 30 mutants (90%) and 20 of 20 in control logic.
The three survivors are those of rows 1 to 3 of the design review (Surviving mutants), at the same places, and the ledger subtraction of row 4 is no longer in the grade.

Not done at this trial: the ECO rounds past g900-eco-1's stop and everything after them.
