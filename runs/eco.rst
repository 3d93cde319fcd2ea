ECO on the routed database (eco-1 to eco-15)
=============================================

signoff-1 left hold, slew and capacitance misses on route-4 (``runs/route_pass.rst``).
Layout-2 timed the same routes again (``signoff run -D build=build/flow2 --only timing``, 19 minutes at 6 cores) with the same figures: hold -7.6 ps at FF in ``func``, -397.5 ps at SS in ``shift``, 256 slew misses at SS, one capacitance miss at FF, clock pin slew 83.2 ps at TT.
``flow/eco.tcl`` is the scripted stage that repairs them on the routed database, between ``route`` and ``final``.

What the paths showed
---------------------

Shift mode, SS, the worst hold path (layout-2, ``timing/shift/SS/hold.rpt``):

::

   launch  0.2820  u_clocks/g_link[2].ticks[7]$_SDFFE_PP0P_/CLK   (clk_core register tree)
           0.3437  u_phy2/port_event[4]$_DFF_P_/D                 from phy2_event_data[37]
   capture 0.1216  u_clocks/delaybuf_13_clk_core/Y
           0.4336  u_clocks/delaybuf_12_clk_core/Y                (13 BUFx12 in a row)
           0.4565  u_clocks/_1050_/Y (AND2x2)                     test clock gate
           0.6009  u_clocks/_1051_/Y (AO21x1), slew 165 ps        PHY test mux
           0.7324  u_phy2/port_event[4]$_DFF_P_/CLK
   slack  -0.3975

In shift mode ``clk_core`` reaches the PHY trees through an AND gate (``test_mode`` and ``clk_core``) and the test muxes.
The tree builder took the gate's clock input for a sink of ``clk_core`` and balanced it with a chain of 13 delay buffers, 312 ps at SS.
In functional mode the gate's output is held at 0, so the chain serves no functional clock; it only clocks the PHY registers about 450 ps after the core registers in shift mode.
The 53 shift-mode misses at SS are all D pins of PHY registers (port inputs and the arm hold registers); no scan input missed there.

The 256 slew misses at SS were on nets that case analysis holds constant (``test_mode`` into the five gate SE pins and the test muxes, ``scan_en`` into the scan enables) and on data nets whose routed wires are longer than the placement estimates of the earlier repairs.
The repair passes over a net whose value case analysis fixes, and sign-off checks slew on it all the same.

The func hold misses at FF (-7.6 ps, 29 endpoints) are scan inputs, four SRAM address inputs and two D pins of the core domain, repaired at FF on placement estimates before routing.

The clock pin slew misses (83.2 ps at TT against 60) are at the far ends of long leaf wires: at SS, ``clkbuf_4_0_0_clk_phy[2]`` drives its net with a 40 ps edge, and ``u_phy2/tx_request_reg`` sees 89 ps after 24 ps of wire; the other 23 pins are on ``clk_core`` leaves in ``u_registers``.

The stage
---------

One session at SS and FF together, with the shift-mode SDC.
Shift mode has one clock and no generated one, so both corners can be loaded without the divided ``clk_cfg`` taking the slow latency at FF, which stopped the first pass's two-corner repair; it times the core domain's functional paths on the same tree, and the PHY registers on ``clk_core``.

- The database and a SPEF extracted from it in a session of its own (``flow/extract.tcl``) are read, the SPEF into both corners. Extraction is kept out of any session that writes a database, since it drops the router's patch metal.
- The delay chain is found from the PHY ports (port, test mux, tree buffers, AND gate, chain of ``delaybuf`` cells with one load each), taken out, and the gate joins the net ahead of it. The three test muxes become AO21x2.
- ``repair_design`` runs with 10% slew and capacitance margins, with the case analysis on ``test_mode`` lifted for the repair and set again after it.
- ``repair_timing -hold`` with a 10 ps margin at both corners.
- Every unchanged cell is locked while ``detailed_placement`` places the new and resized ones.
- The wires of every net whose pins changed are taken up; the incremental global route gives them guides, and ``detailed_route`` routes them with the other wires in place. Fill goes back, and the names that the tree builder made with an escaped slash (``clkbuf_0_u_clocks\/_0538_`` and its nets) take an underscore.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - run
     - what
     - outcome
   * - eco-1
     - two rounds planned (SS in shift mode, then FF in functional mode); first round with existing cells free to move
     - stopped by hand before routing: ``repair_design`` left the ``test_mode`` and ``scan_en`` nets at 472 ps, since case analysis holds them constant
   * - eco-2
     - eco-1 with the case analysis of both ports lifted for the repair: 235 buffers in 166 nets, 81 hold buffers, 1,622 nets taken up
     - stopped in the router's first pass with ``DRT-1231 Pin u_link0/u_lane2/queue\[8\]$_SDFFE_PP0P_/SE does not have access point``; the cell had not moved, and its ``SE`` net had been rebuffered
   * - eco-3
     - unchanged cells locked, the nets of cells within a micron of a changed cell taken up too (12,208 nets), and a second router run in the same session on DRT-1231
     - the same pin stopped the first router run; the second run in the same session added its wires to those of the first and ended its first pass with 34,730 markers (5,304 M2 shorts), the count of a full route; stopped
   * - eco-4
     - one session at both corners in shift mode, the nets on every cell of a changed net taken up in place of the neighbours', no second router run in a session
     - stopped before the edits: ``sta::corners`` is not a command of this OpenROAD
   * - eco-5
     - eco-4 with the SPEF read into the named corners: 258 buffers in 179 nets for slew and capacitance, 216 hold buffers, 7,451 nets taken up (6,579 of them on cells of changed nets)
     - hold +10.0 ps at SS and FF before routing, 62 slew misses left on the ``scan_en`` tree; the router stopped on the same ``SE`` pin, although all of that cell's nets had been taken up
   * - eco-6
     - eco-5 with only ``test_mode``'s case analysis lifted, so that the ``scan_en`` tree stays as routed: 255 buffers in 169 nets, 216 hold buffers, 7,060 nets taken up
     - the router stopped on the same ``SE`` pin in its first pass; stopped
   * - eco-7, run 1
     - eco-6 without taking up the nets of the cells on changed nets (866 nets taken up); a cell that the router stops on is listed in ``eco_access.txt``, and the next run moves it to the nearest free place in its row
     - the router stopped on the same ``SE`` pin, although that net was not among those taken up: the pin fails wherever a router worker is built over it in an ECO session
   * - eco-7, run 2
     - the cell moved one site to the left, 871 nets taken up
     - the router passed the pin: 4,801 markers after its first pass (20 minutes), 330 after the second (17 minutes); then the machine's out-of-memory killer ended it at 34 GB in the third pass, when a ``make -n signoff`` in a clean clone started a sign-off run beside it (make runs a recipe line that holds ``$(MAKE)`` even with ``-n``). No database was written
   * - eco-8
     - eco-7 run 2 again, on its own
     - 4,801 markers after the first pass and 330 after the second, as in eco-7; in the third pass the router stopped with DRT-1231 on ``u_common/u_builder.user_status\[29\]$_DFFE_PP_``, a cell that was neither changed nor on a changed net. It went into ``eco_access.txt``; the run that would move it as well was not started, for lack of session time
   * - eco-9
     - eco-8's third run (commit ``7c2baf9``, 8 router threads), with both cells in ``eco_access.txt``: ``user_status[29]`` moved one site to the right and ``queue[8]`` one to the left, 506 cells new, moved or resized, 876 nets taken up
     - the router passed: 4,829 markers after its first pass (24 minutes), 328 after the second (24 minutes), then 234, 48, 2, 1, 1 and 0 after the eighth; 58 minutes of routing, 36.6 GB at the peak; ``eco.odb`` written, and six names with an escaped slash renamed

Figures before routing
----------------------

From the stage's own reports (``eco_before.txt`` and ``eco_repaired.txt``), at SS and FF in shift mode on route-4's SPEF, with the repaired nets on wire-load estimates (EST-0027):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after the repairs (eco-6, eco-7)
   * - worst hold, shift mode, SS and FF
     - -407.6 ps
     - +10.0 ps
   * - hold TNS
     - -14,657 ps
     - 0
   * - slew misses
     - 256 (worst 472 ps on ``test_mode``)
     - 130, all on the ``scan_en`` tree (worst 364 ps at ``wire2778/A``)
   * - cells added or resized
     - n/a
     - 255 buffers in 169 nets, 30 resized, 216 hold buffers, 3 muxes to AO21x2, 13 delay buffers removed

None of these is a sign-off figure; those follow, from check-1 and signoff-2.

Port wire lost in the ECO (check-1)
-----------------------------------

The final stage and GDS were made from eco-9's database, and ``signoff run --only`` with every check but the function group and ``rtl`` ran on them (check-1, ``--out build/signoff/pre``).
Routing, LVS and the parasitics check each failed on one net:

::

   FAIL  lvs          6 of 7 items passed
         fail opens: 1 of 83922 nets open: clk_core (port clk_core on M5 at 106.686 106.010 um does not reach clkbuf_0_clk_core/A)
   FAIL  parasitics   0 of 3 items passed
         fail SS: 1 of 83712 loaded nets have no or partial parasitics (unrouted or open?): clk_core

The ECO changed neither ``clk_core``'s cells nor its pins, so the stage did not take up its wires; the router ripped it up in one of its passes and routed it again between ``delaybuf_28_clk_core/A`` and ``clkbuf_0_clk_core/A`` only (one M3 segment), with no marker.
The port's pin lies off the routing grid (``DRT-0421 Term clk_core has no pins on routing grid`` in every router log); route-4 had reached it from M6 through a VIA56 on the pin, and the ECO's router did not.

The final stage now gives every port net whose wire misses one of its pins its wire from the routed database, where the net has the same cell pins (``flow/port_wires.tcl``, from ``flow/finish.tcl``); any other such net stops the stage.
On eco-9's database it found ``clk_core`` alone and copied route-4's wire, path by path, which the final DEF then wrote exactly as layout-2's.
With it, ``--only routing,lvs,parasitics`` (``--out build/signoff/pre2``) passed all three, and the project's clock check found no driver without parasitics.

Figures after routing
---------------------

From check-1, signoff-2 (``signoff_2.rst``) and the project's own checks on the final database of eco-9 (SS, TT, FF, extracted):

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1, timing-2 (route-4)
     - check-1 (eco-9, before the port wire)
     - signoff-2 (eco-9 with the port wire)
   * - hold, ``shift``, SS / TT / FF
     - -397.5 / -289 / -232 ps on 53 / 59 / 106 endpoints
     - -21.8 / -16.1 / -18.1 ps on 12 / 29 / 45 endpoints
     - -24.5 / -17.9 / -19.8 ps on 24 / 32 / 48 endpoints
   * - hold, ``func``, FF
     - -7.6 ps on 29 endpoints
     - -5.1 ps on 10 endpoints
     - -5.1 ps on 10 endpoints
   * - setup, worst of all
     - +5.9 ps
     - +8.4 ps
     - +6.7 ps
   * - slew misses, SS / TT / FF
     - 256 / 77 / 134
     - 57 / 61 / 122
     - 57 / 61 / 122
   * - capacitance misses
     - 1 at FF
     - 0
     - 0
   * - clock pin slew, TT
     - 83.2 ps on 24 pins
     - 89.8 ps on 24 pins
     - 89.8 ps on 24 pins
   * - ``clk_core`` insertion and skew, SS
     - 352.7 ps, 80.3 ps
     - 353.2 ps, 80.4 ps (own check after the port wire)
     - 353.2 ps, 80.4 ps
   * - routing, DRC deck (116 of 576 windows), LVS
     - 43,469 markers, 5 deck rules (signoff-1); pass (layout-2)
     - DRC pass; routing and LVS one open (``clk_core``), then pass with the port wire
     - pass

The remaining hold misses are input ports and scan inputs whose paths the ECO repaired on route-4's parasitics with a 10 ps margin at SS and FF; the wires that its own router laid took more than that margin on some of them, TT was not repaired, and the port wire's parasitics, which check-1 lacked, moved the shift-mode figures by 2 to 3 ps.

Not done
--------

- A second ECO round on eco-9's database for the hold misses that are left (``insert_buffer`` with a delay cell on each endpoint's net, as ``signoff help closing`` describes for the endpoints that RSZ-0064 leaves), and the ``scan_en`` tree's slew. Each round costs about 70 minutes, most of it in the router's first two passes over the whole block.
- The ``scan_en`` tree keeps its slew misses: lifting its case analysis let the repair rebuffer it, and that rebuffering put the router on the pin without access in eco-2 to eco-5.
- The cause of DRT-1231 on the two unchanged ``SDFHx1`` cells was not found: both are ``MX`` flops whose ``SE`` pin (an M2 shape) had pin access at the start of the run (no pin without an access point in the router's pin-access summary); moving each cell one site let the router pass. A rebuild from scratch needs three runs of the stage (the Makefile allows four).
- The port wire step stops the final stage when a port net misses its pin and the routed database has no wire for it; only its other branch, the copy of ``clk_core``'s wire, has run.
- Clock pin slew at the far ends of long leaf wires, and ``clk_core`` insertion and skew at SS, 3.2 ps and 0.4 ps over, were not changed.

ECO check on eco-9
------------------

The ECO stage now writes ``eco.odb`` only when ``flow/eco_check.tcl`` finds setup and hold met on a fresh extraction of its routed database, in functional mode at SS, TT and FF one corner a session and in shift mode at the three corners together.
We ran the check on eco-9's final database with the final stage's extraction, as a database that it must refuse:

::

   func FF: setup 376.8 ps, hold -17.5 ps
   [ERROR FLW-0026] func at FF: setup 376.8 ps, hold -17.5 ps on the ECO's extraction
   shift SS TT FF: setup 4391.5 ps, hold -46.9 ps
   [ERROR FLW-0026] shift at SS TT FF: setup 4391.5 ps, hold -46.9 ps on the ECO's extraction

Both sessions stopped the stage.
The shift-mode figure is 22 ps worse than signoff-2's -24.5 ps on the same path (``phy2_event_valid`` to ``u_phy2/port_valid``), so the flow's shift timing errs on the safe side there.
SS and TT in functional mode were not run on eco-9.

eco-10 on route-5
-----------------

eco-10 is the ECO stage of the closure flow on route-5, the first run of the new ECO: shift mode at SS, TT and FF in one session on route-5's extraction, no clock edits.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after repair, before routing
   * - worst hold slack, shift, SS TT FF
     - -11.9 ps (TNS -15.9 ps)
     - +10.2 ps
   * - pins over the slew limit
     - 76
     - 60, every one an SE pin of the ``scan_en`` tree

The repair gave 175 tie cells in place of 22 (163 TIELO, 12 TIEHI), 27 slew buffers and 56 hold buffers, and 260 cells changed.
338 nets lost their wires for those changes, and 184 more because a wire point lay on a GCell line inside one of their pins (the DRT-1231 cause).
The ``scan_en`` leaves stayed over the limit because shift mode holds ``scan_en`` at 1 and the repair leaves held nets alone, so the next ECO should lift that case analysis as it does ``test_mode``'s.
The router took every changed net and the 184 cut ones without a stop: no DRT-1231 in 11 passes, 2,953 markers after the first and 0 after the eleventh, in 51 minutes at 8 threads with a 36.5 GB peak.
Its database was then lost. ``flow/eco.tcl`` had been edited while the run was going (the ``scan_en`` change below), OpenROAD went on reading the changed file at the old offset, and the session stopped on its last lines with ``invalid command name "r_placement"`` before ``write_db``, so make deleted ``eco_routed.odb``.
No script that a running stage reads may be changed until the stage has ended.
The next ECO (with ``scan_en``'s case lifted for the slew repair) has to run again from route-5, which make keeps, and the check on its extraction, the final stage and the GDS have not run on the new layout.

eco-11 on route-5
-----------------

eco-11 ran the ECO of commit ``2ca08dc`` on route-5, with ``scan_en``'s case analysis lifted for the slew repair as well as ``test_mode``'s.
Its repair matched eco-10's (175 tie cells, 28 slew buffers, 56 hold buffers, shift hold from -11.9 ps to +10.2 ps), and it still left 60 pins over the limit, every one an SE pin of the ``scan_en`` tree:

::

   u_registers/g_link[0].g_edca[5].fields[13]$_SDFFE_PN0P_/SE  320.00  368.99  -48.99 (VIOLATED)
   u_registers/g_link[1].grant_us[6]$_SDFFE_PN1P_/SE  320.00  367.70  -47.70 (VIOLATED)

A session at SS on route-5's extraction found the cause.
The repair judges each net by its own estimate of the wires, and it read those nets under the limit, while their extraction gives 340 ps at SS.
The worst net is one BUFx24 (``wire3645``) with 61 SE loads and 81 fF, whose output edge is 26 ps and whose far loads see 340 ps after 113 ps of wire delay.
Lifting a case changes nothing there.
The same session also measured the clock pins of route-5 at TT: 18 over the 60 ps limit and 33 over 50 ps.

.. list-table::
   :header-rows: 1

   * - clock pin, TT, route-5
     - slew
     - leaf or trunk
   * - ``u_clocks/u_gate_link2.u_icg/CLK``
     - 90.2 ps
     - trunk net of 100 um, since the gate moved one level up
   * - ``u_registers/g_link[0].g_edca[3].fields[18]`` and 5 more
     - 65.5 to 66.3 ps
     - ``clkbuf_leaf_60_clk_cfg``, 30 um west of all 6 sinks
   * - ``u_phy0/tx_count_reg[6]``, ``slot_count_reg[5:7,12]``
     - 60.1 to 61.2 ps
     - ``clkbuf_leaf_26_clk_core_regs``, 30 um from its sinks

The clk_cfg leaf buffers of ``u_registers`` stand in one column at x = 88.7 um, with the tree builder's dummy loads beside them, and their sinks lie between x = 115 and 124 um.
Since neither cause is met by the repair, eco-11 was stopped during its router's first pass, and the ECO got two steps ahead of the repair (commit ``810fa63``):

- clock pins above 50 ps at the worst corner are mended where they sit: a leaf buffer whose sinks all lie beyond half the farthest one's distance moves among them with its dummy loads, a leaf with a near and a far group gets a copy of its buffer for the far group, and any other clock pin gets a buffer beside it;
- every net with a pin above 85% of the limit on the extraction gets a BUFx12f among the farther half of its loads, or a repeater halfway to a single load.

A session on route-5 at SS with those steps moved 7 leaf buffers, added 2 clock buffers (link2's gate and one clk_cfg flop on a trunk net) and split 53 nets that had 248 pins over 272 ps, for 255 changed cells and 311 nets to route.
The legalizer had left the moved cells off the site grid (DPL-0033), because it locked every cell whose master had not changed, so it now frees cells that an edit moved as well.

eco-12 on route-5, and the Vt swap
----------------------------------

eco-12 is the ECO of commit ``810fa63`` on route-5.
Before routing it moved 7 leaf buffers among their sinks, added a buffer beside link2's gate and one beside a clk_cfg flop on a trunk net, split 55 nets that had 286 pins over 272 ps on the extraction, and repaired hold in shift mode with 63 buffers (+10.2 ps at SS, TT and FF).
317 cells changed, and 431 nets plus the 184 cut on GCell lines were routed again: 4,478 markers after the first pass and 0 after the twelfth, in 56 minutes at 8 threads with a 36.9 GB peak, and no DRT-1231.

The check on eco-12's extraction stopped the stage in functional mode at SS:

::

   func SS: setup -22.6 ps, hold 13.8 ps
   [ERROR FLW-0026] func at SS: setup -22.6 ps, hold 13.8 ps on the ECO's extraction

The failing paths run from the core reset synchronizer (``u_clocks/u_sync_core_rst.stage[1]``, launched at 311.6 ps) through 17 buffers of the reset's fan-out into ``u_link0/u_edca.lfsr`` (captured at 259.4 ps).
The ECO did not touch them: route-5's own extraction read the same path at -21.5 ps, while the global routes had it at 0, so the closure's routing took the 6.7 ps that signoff-2 had left there.
A new stage between the ECO's routing and its check (``flow/eco_vt.tcl``) moves the LVT cells of paths under 10 ps at SS to SLVT, which keeps every footprint and pin, so the wires and their extraction stay valid.
On eco-12 it took one round and 57 cells:

::

   eco_vt: round 1, worst setup slack -22.6 ps
   eco_vt: 57 cells to SLVT
   eco_vt: 57 cells to SLVT; setup 42.6 ps, hold 13.8 ps at SS

The split nets did not all come out as intended.
The check's slew report lists pins up to 633 ps at SS, most of them the inputs of the new split buffers (``u_registers/slew_eco_288791/A`` on ``sweep_skip[31]``, driven by an INVx1 67 um away) and loads of the same weak drivers.
Splitting a net moves load from a weak driver but leaves it the long wire to the new buffer, so nets whose driver is small need that driver sized up, which is a change of footprint and of routing, and was not made in this session.

The check then stopped at func TT on hold, -4.1 ps on scan paths between ``u_registers`` banks:

::

   func TT: setup 266.1 ps, hold -4.1 ps
   u_registers/g_link[1].grant_us[15]/QN  u_registers/g_link[0].interval[13]/SI  -4.11

The capturing flops sit on the clk_cfg leaves that the ECO had moved among their sinks, and the ECO's shift-mode hold repair had judged those moved clock nets on estimates.
The Vt stage therefore also repairs hold, in functional mode at TT and at FF one corner a session and in shift mode at SS, TT and FF, before it takes setup at SS once more.
A hold path under 3 ps has its LVT launching flop and gates moved to RVT, and where nothing is left to slow down, its capturing flop's leaf buffer goes to SLVT.
Two earlier forms of the rule fell short at func FF: moving the launching flop alone left -3.8 ps, and moving every cell of the path left -1.6 ps, because a capturing flop in RVT needs a longer hold time.

.. list-table::
   :header-rows: 1

   * - session
     - before
     - swaps
     - after
   * - setup, func, SS
     - -22.6 ps
     - 57 gates to SLVT
     - +42.6 ps
   * - hold, func, TT
     - -4.1 ps
     - 14 cells to RVT
     - +4.0 ps
   * - hold, func, FF
     - -7.7 ps
     - 30 cells to RVT, leaf buffers 70 and 71 of clk_cfg to SLVT
     - +3.2 ps
   * - hold, shift, SS TT FF
     - +3.2 ps
     - none
     - +3.2 ps

eco-13 on route-5
-----------------

eco-13 is the ECO of commit ``42ab089`` on route-5, run by ``make signoff`` from a clean clone of that commit; that run passed the ECO check and the final stage and was stopped early in the sign-off command, once the second round below was written.
signoff-3's own clock check had missed ``clk_core`` insertion (369.0 ps) and skew (91.2 ps) and ``clk_cfg`` skew (92.0 ps) at SS, and 21 nets that eco-12 had split stayed over the slew limit.

Trials on route-5 before the run (scratch sessions, SS, functional constraints):

- On route-5's SPEF, with the leaf buffers left in place and made BUFx16f in place of BUFx8, the sinks of leaves 26 (``clk_core_regs``) and 59 to 71 (``clk_cfg``) came 3 to 9 ps earlier (``clk_core`` 336.7 to 328.0 ps, ``clk_cfg`` skew 78.3 to 70.9 ps), but leaf 60's far sinks still read 60.2 ps at TT. BUFx24 read 59.1 ps.
- On the placement estimate (``set_wire_rc -clock -layers {M4 M5}``), moving those leaves all the way to their sinks cost ``clk_core``'s latest sink 6.6 ps, half way 1.8 ps (eco-12's extraction had read 32 ps for the full move). A BUFx12 beside link2's gate put its output 25 ps later, a BUFx16f half way along its 141 um trunk net 7.2 ps.
- The 55 nets over 272 ps on route-5's extraction: 39 were driven by an INVx1, 4 by an INVx2 or INVx3.

So eco-13 sizes each leaf buffer with clock pins over 50 ps at SS up to BUFx16f and moves it half way to its sinks' centroid, gives a gate or a trunk sink a BUFx16f half way from its net's driver, sizes weak inverters and buffers of slow nets up to x8, buffers other weak drivers beside themselves, and splits only the nets of strong drivers.
Before routing it changed 7 leaves and added 2 clock buffers, mended 55 nets (286 pins over 272 ps: 43 drivers sized up, 5 buffered at the driver, 7 split), and repaired hold in shift mode with 68 buffers (-15.2 to +10.0 ps at SS, TT and FF).
313 cells changed, and 428 nets plus the 184 cut on GCell lines were routed again: 4,259 markers after the first pass and 0 after the fifteenth, in 51 minutes at 8 threads with a 36.0 GB peak, and no DRT-1231.

On eco-13's own extraction (the project's clock check run on the routed database before the Vt stage):

::

   SS clk_core link2   2240 flops  4 SRAMs   latency   309.9 to   346.1 ps   skew   36.2 ps
   SS clk_core rest     983 flops  4 SRAMs   latency   293.4 to   323.2 ps   skew   29.8 ps
   SS clk_core insertion delay ps                      346.1   limit <= 350.0     pass
   SS clk_core skew ps                                  68.4   limit <= 80.0      pass
   SS clk_cfg insertion delay ps                       408.7   limit <= 420.0     pass
   SS clk_cfg skew ps                                  111.1   limit <= 80.0      MISS

No clock pin read over 50 ps at SS.
The resized leaves came 8 to 28 ps earlier (leaf 60 376.9 to 349.7 ps), but other ``clk_cfg`` leaves that eco-13 never edited came later: ``clkbuf_far_1`` 367.9 to 408.7 ps, leaves 66 and 68 by 12 ps.
The first round's cut-wire workaround had taken up 31 clock nets with a wire end on a GCell line inside a pin, among them the ``clk_cfg`` trunk nets ``clknet_1_1_0`` and ``clknet_2_2_0``, and routed them again; the resized leaves' parent nets were routed again as well.
The clock check's figures therefore move with every routed ECO, by more than the edits themselves explain.

One net stayed over the slew limit: scan_en's ``net3520``, whose BUFx24 stands at x = 105 um with 28 of its 30 loads at x = 126 to 133 um.
The split had taken the farther half by rank, so 15 SE pins stayed 21 to 28 um from the driver and read 320 to 336 ps at SS while the driver's output read 18 ps.

The Vt stage on eco-13 (sessions as for eco-12):

.. list-table::
   :header-rows: 1

   * - session
     - before
     - swaps
     - after
   * - setup, func, SS
     - -22.5 ps
     - 57 gates to SLVT
     - +43.0 ps
   * - hold, func, TT
     - -4.4 ps
     - 11 cells to RVT
     - +4.0 ps
   * - hold, func, FF
     - -2.1 ps
     - 8 cells to RVT, ``clkbuf_far_1`` to SLVT
     - +2.8 ps
   * - hold, shift, SS TT FF
     - +2.8 ps
     - none
     - +2.8 ps

The ECO check then passed in every mode and corner (func SS setup +43.0 ps, hold +23.9; func TT hold +12.8; func FF hold +2.8; shift hold +2.8).

eco-14: the second round on eco-13
----------------------------------

``flow/eco_slew.tcl`` (commit ``715f1e5``) runs between the first round's routing and the Vt stage, on the first round's database and extraction; eco-14 is its run on eco-13, made by ``make signoff`` from a clean clone of ``715f1e5`` (signoff-5).
Every load beyond half the farthest load's distance moves to one buffer at those loads' centroid, and a weak inverter or buffer is sized up as in the first round.
Clock nets keep their wires: its own form of the cut-wire workaround takes up signal nets alone, so the clock tree's arrivals stay those of eco-13's routing, and a run that stops on DRT-1231 moves the listed cell in the next run.

Before routing it found 64 pins over 272 ps on eco-13's extraction, on 9 nets: scan_en's ``net3520`` and ``net3526``, ``u_registers/net2526`` and one ``u_status`` net got a buffer at their far loads' centroid, and 5 INVx1 drivers became INVx8.
With the 88 signal nets cut on GCell lines (25 clock nets kept their wires), it routed to 1,258 markers after the first pass and 0 after the twelfth, in 53 minutes at 8 threads with a 36.5 GB peak, and no DRT-1231.

On eco-14's extraction no pin read over 320 ps at SS, and no clock pin over 50 ps at SS (scratch probe of the extraction, SS and TT loaded).
The project's clock check on the routed database, before the Vt stage, read ``clk_core`` 346.3 ps and 68.7 ps of skew at SS (266.2 ps and 62.9 ps at TT) and ``clk_cfg`` 407.4 ps and 110.8 ps.

The Vt stage on eco-14:

.. list-table::
   :header-rows: 1

   * - session
     - before
     - swaps
     - after
   * - setup, func, SS
     - -22.0 ps
     - 57 gates to SLVT
     - +43.4 ps
   * - hold, func, TT
     - -4.1 ps
     - 11 cells to RVT
     - +4.1 ps
   * - hold, func, FF
     - -2.1 ps
     - 10 cells to RVT, ``clkbuf_far_1`` to SLVT
     - +3.0 ps
   * - hold, shift, SS TT FF
     - +3.0 ps
     - none
     - +3.0 ps

The ECO check passed in every mode and corner: func SS setup +43.4 ps and hold +23.9 ps, func TT hold +12.8 ps, func FF hold +3.0 ps, shift hold +3.0 ps.
``clkbuf_far_1`` in SLVT took ``clk_cfg``'s latest sinks from 407.4 to 394.9 ps; its earliest stayed at 296.7 ps, so the clock check on the final database and eco-14's extraction read 98.3 ps of ``clk_cfg`` skew at SS.

The session that measures the nets before the edits (``reports/eco_slew_before.txt``, shift mode, SS TT FF in one session) read hold at -16.9 ps, where the Vt stage's shift-mode session on the same extraction read +3.0 ps before any swap; the difference was not traced.

eco-15: the third round on eco-14, clock sinks balanced by leaf
---------------------------------------------------------------

``flow/eco_clock.tcl`` (commit ``5830039``) runs between the second round and the Vt stage, on the second round's database and extraction, in functional mode at SS.
For each clock whose sinks spread over more than 75 ps, it finds the 55 ps window that holds the most sinks and moves each sink outside it to the nearest leaf of the same clock gate whose sinks all lie inside the window by 3 ps, within 30 um of the leaf's driver and up to 10 loads.
A clock buffer left with no load but the tree's dummy loads is removed with them.
Only the nets that lose or gain a pin are routed again, with the second round's signal-only take-up of wires cut on GCell lines; clock nets keep their wires otherwise.

On eco-14's extraction only ``clk_cfg`` spread over 75 ps (296.7 to 407.4 ps before the Vt stage); ``clk_core`` read 277.7 to 346.3 ps and stayed as it was.
The window from 324.4 ps held 1,150 of its 1,157 sinks, and the seven others moved:

.. list-table::
   :header-rows: 1

   * - sink
     - arrival, net
     - new leaf, distance from its driver
   * - ``u_registers/g_link[0].g_edca[1].fields[21]``
     - 296.7 ps, ``clknet_far_0`` (its only sink)
     - ``clknet_leaf_17_clk_cfg``, 22.4 um
   * - ``u_registers/indirect_rdata[26]``
     - 299.8 ps, the trunk net ``clknet_4_12_0_clk_cfg``
     - ``clknet_leaf_78_clk_cfg``, 20.4 um
   * - ``u_registers/g_link[0].g_edca[1].fields[14]``
     - 381.5 ps, ``clknet_leaf_61_clk_cfg`` (its only sink)
     - ``clknet_far_2``, 3.5 um
   * - ``u_registers/g_link[0].g_edca[2].fields[9]``
     - 407.3 ps, ``clknet_far_1``
     - ``clknet_far_16``, 4.7 um
   * - ``u_registers/g_link[0].g_edca[1].fields[13]``, ``g_edca[2].fields[12]``, ``g_edca[3].fields[13]``
     - 407.4 ps, ``clknet_far_1``
     - ``clknet_far_2``, 1.2 to 3.9 um

``clkbuf_far_0``, ``clkbuf_far_1`` and ``clkbuf_leaf_32_clk_cfg`` (whose only load was ``clkbuf_far_1``) lost every load and were removed, as were ``clkbuf_leaf_61_clk_cfg`` and seven more ``clk_cfg`` leaves (``clkbuf_leaf_24``, ``28``, ``29``, ``30``, ``31``, ``50`` and ``62``) which drove nothing but their dummy load on eco-14, each with its dummy load: 19 cells in all (11 buffers and 8 dummy loads).
11 nets lost or gained a pin, and 80 signal nets had a wire cut on a GCell line inside a pin (23 clock nets with such a cut kept their wires).

The first run of the stage was ended by the kernel's out-of-memory killer 7 minutes into the router's first pass (34.2 GB), because release-1 (``release.rst``) ran beside it; the stage was run again once release-1 had ended.
In the second run the router took 940 markers after its first pass, 170, 101 and 0 after the next three, in 42 minutes at 8 threads with a 34.7 GB peak, and stopped on no pin (no DRT-1231).

On eco-15's extraction, before the Vt stage, ``clk_cfg``'s sinks lay between 323.6 and 363.8 ps at SS, 40.2 ps of skew (scratch probe of the extraction, which eco-14's read as 110.8 ps).
The Vt stage on eco-15:

.. list-table::
   :header-rows: 1

   * - session
     - before
     - swaps
     - after
   * - setup, func, SS
     - -22.5 ps
     - 57 gates to SLVT
     - +42.9 ps
   * - hold, func, TT
     - +6.3 ps
     - none
     - +6.3 ps
   * - hold, func, FF
     - -2.5 ps
     - 10 cells to RVT
     - +3.1 ps
   * - hold, shift, SS TT FF
     - +3.1 ps
     - none
     - +3.1 ps
   * - setup, func, SS
     - +42.9 ps
     - none
     - +42.9 ps

The ECO check passed in every mode and corner on eco-15's extraction: func SS setup +42.9 ps and hold +22.9 ps, func TT hold +12.8 ps, func FF hold +3.1 ps, shift hold +3.1 ps.
The project's clock check on the final database and a fresh extraction of it, before sign-off, read ``clk_cfg`` 363.8 ps and 40.2 ps of skew at SS (33.5 ps at TT, 33.4 ps at FF) and ``clk_core`` 346.8 ps and 68.9 ps.
