Release 1.1 from an empty build folder (signoff-9)
==================================================

``make signoff`` from a clean clone of release 1.1 (``464b2f2``) with an empty build folder did not rebuild release 1.1.
Release 1.0's flow ran to its GDS, and then release 1.0's sign-off run (about 10 GB) started beside the ledger ECO's router, which the kernel's out-of-memory killer ended at 27 GB (``make[2]: *** [flow/ledger.mk:63: build/ledger/eco.odb] Error 137``).
Release 1.0's side passed (``SIGNOFF PASS cae: 29 passed``, setup +42.864 ps, hold +3.127 ps), and release 1.1 was neither built nor judged.

Since ``19eaf98``, ``make signoff`` first runs ``make databases``, which builds release 1.0's flow to its GDS and then release 1.1's patched sources, synthesis and ECO to its GDS, one stage at a time, and starts the two sign-off runs side by side only after that.
Every recipe line runs through ``flow/record/shell.py``, which writes its start, wall time, exit status and the peak memory of its largest process to ``build/record/stages.txt``.
``make databases`` and ``make signoff`` also sample the memory summed over their own processes and the machine's memory in use every 10 s (``build/record/memory_databases.txt`` and ``memory_signoff.txt``), and ``make run-record`` prints all of it.
No stage input changed, so the stamps and the layouts are those of release 1.1.

The run
-------

signoff-9 is ``make signoff LEDGER_SIGNOFF_FLAGS=--record`` in a clean clone of ``19eaf98`` whose ``build`` is an empty folder, started at 07:42 UTC.
Other work ran on the machine at the same time: the 900 MHz grade's synthesis, placement, tree, hold and global routing trials (4 threads, at most 3.2 GB each), its bench, mutant and fault runs (2 or 3 jobs), and a CI dry run of ``0060457`` from 07:59 to 08:27.
The machine figure below therefore includes them, and the figure summed over the run's own processes does not.

Stage times from ``build/record/stages.txt`` (``make run-record``), in the order in which the stages ran; the peak is that of the stage's largest process, in GiB.
Stages under 20 s (the scan flop swap, the Liberty copies, the stamps) are left out of the table.

.. list-table::
   :header-rows: 1

   * - stage
     - started (UTC)
     - minutes
     - peak GiB
   * - synthesis
     - 07:42
     - 2.2
     - 0.3
   * - floorplan
     - 07:44
     - 2.1
     - 1.5
   * - global placement, scan stitching and repair
     - 07:47
     - 10.7
     - 0.9
   * - detailed placement
     - 07:57
     - 3.1
     - 1.7
   * - clock tree
     - 08:00
     - 5.3
     - 2.3
   * - hold repair, func FF, func TT, shift
     - 08:06
     - 11.7
     - 3.0
   * - global routing with repair
     - 08:17
     - 8.3
     - 3.1
   * - detailed routing (12 threads)
     - 08:26
     - 91.0
     - 33.0
   * - extraction of the routed database
     - 09:57
     - 1.3
     - 0.7
   * - ECO, first round (8 threads)
     - 09:58
     - 66.5
     - 35.6
   * - extraction
     - 11:05
     - 1.2
     - 0.7
   * - ECO, second round (8 threads)
     - 11:06
     - 69.1
     - 35.3
   * - extraction
     - 12:15
     - 1.1
     - 0.7
   * - ECO, third round (8 threads)
     - 12:16
     - 51.3
     - 34.1
   * - extraction
     - 13:07
     - 1.3
     - 0.7
   * - Vt stage, five sessions
     - 13:09
     - 9.6
     - 3.3
   * - ECO check, five sessions
     - 13:18
     - 8.7
     - 3.3
   * - final database and GDS
     - 13:27
     - 3.6
     - 1.9
   * - release 1.1: patched sources and synthesis
     - 13:31
     - 2.5
     - 0.3
   * - release 1.1: ECO (8 threads)
     - 13:33
     - 58.3
     - 34.8
   * - release 1.1: extraction and timing check, three sessions
     - 14:32
     - 7.6
     - 3.3
   * - release 1.1: final database and GDS
     - 14:39
     - 3.2
     - 1.9

``make route``, the step to the routed database, took 2 h 16 min from the first recipe line to the end of routing, and ``make databases`` ended at 14:43, 7 h 0.6 min after the start and 4 h 46 min after the route step, with every stage at status 0.
Summed over the run's own processes the memory peaked at 35.7 GiB (10:46, in the first ECO round's first pass), and the machine's memory in use at 39.0 GiB (10:37), with the grade's trials beside it.
Every stage so far ended with status 0, and no ECO round stopped on DRT-1231 (each took its first run).

Where the ECO rounds' time goes
-------------------------------

The first round (``eco_routed.odb``, the rules of eco-13) took 66.5 minutes at 8 threads with a peak of 36.5 GB.
Its log gives the split:

.. list-table::
   :header-rows: 1

   * - part of the first round
     - minutes
   * - reading the routed database and its extraction, the repairs, global routing of the changed nets, writing the database
     - 8.7
   * - the router's pin access over every pin of the design
     - 5.5
   * - first pass (4,259 markers after it)
     - 20.1
   * - second pass (393 markers)
     - 18.2
   * - the fourteen passes after it, to 0 markers
     - 14.0

The round changes 313 cells and routes 428 nets again, with the 184 signal and clock nets whose wires end on a GCell line inside a pin, which are taken up so that the router does not stop on DRT-1231 (the ``tool:`` row of the pending list).
The first two passes cover the whole block whatever the number of nets, and take 58% of the round.
The router used 6.8 GB before its first pass and 33.7 GB in it, against 33.0 GB for the main routing at 12 threads, so its memory hardly depends on the thread count and the rounds could run at 12 threads alone on the machine.

Two cuts were weighed and not taken:

- 12 threads in the ECO rounds would shorten the passes by about a third, about 40 minutes over the three rounds, but a changed thread count routes differently, so both releases would be new layouts whose figures must be shown again, for a run that still takes more than a session.
- Routing fewer nets does not shorten the first two passes, which sweep the whole block, and the take-up of the cut nets is what keeps the rounds from stopping.

So ``make signoff`` keeps every stage setting of release 1.1 and is split into steps that each fit in a session and resume from the stamps, as README lists.

Release 1.1's ECO
-----------------

Release 1.1's ECO routed in 58.3 minutes at 34.8 GiB, with 908 markers after the first pass as in ledger-2, and its timing check on its own extraction repeated ledger-2's figures: func +42.8 and +22.9 ps of setup and hold at SS, +266.3 and +12.8 at TT, +367.5 and +3.5 at FF, and +3.5 ps of hold in shift mode.

Sign-off runs
-------------

The first ``make signoff`` started both sign-off runs at about 14:43, and they were ended unfinished with the working session.
``make signoff LEDGER_SIGNOFF_FLAGS=--record`` was then started again at 15:13 in the same clone and build folder.
Its ``make databases`` took 36.5 s: every stamp of both releases matched, and no stage ran again.
The two sign-off runs then ran side by side, each followed by its own checks and views, and the whole ``make signoff`` ended without an error after 127.4 minutes (``build/record/stages.txt``):

.. list-table::
   :header-rows: 1

   * - step
     - minutes
     - verdict
   * - ``signoff run signoff/cae.toml``, own checks, views (release 1.0)
     - 119.7
     - ``SIGNOFF PASS cae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``; own checks and views check pass
   * - ``signoff run signoff/cae_ledger.toml --record``, own checks, views (release 1.1)
     - 126.4
     - ``SIGNOFF PASS cae_ledger: 30 passed; not applicable: antenna, rebuilt, levels, record``; own checks and views check pass

``--record`` wrote release 1.1's 15 figures to ``runs/signoff.csv``, and the file came out byte for byte as committed, so release 1.1's figures are signoff-8's.
Summed over the run's own processes the memory peaked at 38.2 GiB (16:16), with both sign-off runs in their timing sessions.
The machine's peak, 47.2 GiB at 15:35, includes a release run of release 1.1 started beside them, which was ended at 15:52 with the memory full and started again at 16:46 as release 1.0's run ended (release-3, Release runs of the sign-off command), and an early run of the 900 MHz grade.
Two sign-off runs side by side need about 38 GiB here, so neither can share the machine with a router.
The second invocation wrote its own ``build/record/memory_databases.txt`` over the first one's, so the first databases step's memory figures stand only in this record (35.7 GiB for the run, 39.0 GiB for the machine).

Figures against README
----------------------

Every figure that README gives for either release from the sign-off command, the own checks or the views checks was read off this run's reports (``build/signoff/cae*/report.json``), own checks and views checks, and each equals README's to its last digit, and so does each figure that README takes from the stages' own reports, read off this run's logs (``floorplan.log``: 53.1% of the L; ``global_route.log``: no overflow on any layer; ``route.log``: 0 markers after 18 passes; ``eco.1.log``, ``eco_slew.1.log`` and ``eco_clock.1.log``: 0 markers after 15, 12 and 4 passes):

- release 1.0: setup +42.864 ps (func, SS), hold +3.127 ps, 132.93 mW, 12,105.1 um2 of cells, 86,850 synthesized and 87,668 placed standard cells, 627,639 um of wire, clock pin slew 43.16 ps at TT, port skew 24.8 ps on ``clk_core`` and 21.6 ps on ``clk_cfg`` at SS, worst data slew 271.7 ps at SS, IR drop 1.10% (VDD) and 1.00% (VSS), 258 DRC rules run, bench 12 of 12 runs, mutants 26 of 30 and 20 of 20, coverage 99.3% of lines and 98.7% of branches, 11,352 registers proved equal;
- release 1.1: setup +42.779 ps, hold +3.470 ps, 132.93 mW, 12,105.5 um2, 87,673 placed cells, the frozen check with 5 cells added, none removed, moved or resized and 60 nets rerouted, the released charge logic failing ``+test=ledger,ledger_race`` with 30 errors, mutants 26 of 30 and 20 of 20;
- own checks of both: SLVT 0.07%, utilization 57.48% over the L, 16 chains of 709 and 710 flops and a shift of all 11,347, and the clock figures of the table below;
- views of both: every read-back check passes.

Clock figures
-------------

The own clock check was run again on this run's parasitics with the correction that counts the lock-up latches (runs, Project checks, Clock insertion and skew), from ``d7cc9e7`` with ``make check-clock-tree`` pointed at each release's database and sign-off SPEF.
Its figures equal those of the check as it stood at ``19eaf98``, since no latch lies outside the span of its domain's flops on the rising edge:

.. list-table::
   :header-rows: 1

   * - figure, ps
     - release 1.0, SS / TT / FF
     - release 1.1, SS / TT / FF
   * - ``clk_core`` insertion
     - 346.8 / 266.5 / 221.7
     - 347.1 / 266.8 / 221.9
   * - ``clk_core`` skew
     - 68.9 / 63.1 / 60.2
     - 69.1 / 63.3 / 60.3
   * - ``clk_core`` lock-up latches (5), latency
     - 286.2 to 322.3 at SS
     - 286.2 to 322.7 at SS
   * - ``clk_cfg`` insertion and skew
     - 363.8 and 40.2 / 274.8 and 33.5 / 227.4 and 33.4
     - 363.5 and 40.2 / 274.6 and 33.5 / 226.7 and 33.3

The sign-off command's ``clock_skew_ns`` read 81.7 ps on release 1.0 in this run (``build/signoff/cae/report.json``), as in signoff-8.
Its timing sessions write one arrival for each register clock pin (``timing/MODE/CORNER/sta.tsv``, rows ``sink``), and the largest spread of those within one clock, over both modes and the three corners, is the figure:

.. list-table::
   :header-rows: 1

   * - mode, corner, clock
     - register clock pins
     - spread, ps
     - earliest and latest pin
   * - shift, SS, ``clk_test``
     - 11,355
     - 81.75
     - ``u_common/u_builder.grant_remaining[12]`` (``clk_core`` tree, 259.0) to ``scan_lockup_1_1`` (``clk_cfg`` tree, 340.8)
   * - shift, TT and FF, ``clk_test``
     - 11,355
     - 67.63 and 60.77
     -
   * - func, SS, ``clk_core``
     - 9,778
     - 74.35
     - ``grant_remaining[12]`` (259.0) to ``scan_lockup_5_1`` (333.4)
   * - func, SS, ``clk_cfg``
     - 1,158
     - 37.87
     -
   * - func, SS, ``clk_phy0`` to ``clk_phy2``
     - 140, 140, 139
     - 12.11, 15.50, 7.17
     -

A separate timing session on the same database, SPEF and functional SDC (``report_wns``, then the arrival of each edge, early and late) gave the arrivals that those rows hold: each pin's value is the mean of its early and late arrival of the register's active edge, the rising edge at a flop and the falling edge (less half a period) at the active-low lock-up latch.
For ``scan_lockup_5_1`` the rising edge comes at 279.2 and 319.3 ps and the falling edge at 311.6 and 355.2 ps, whose mean is the 333.4 ps of the row; for ``grant_remaining[12]`` the rising edge comes at 240.2 and 277.9 ps, mean 259.0.

So the two figures count different things:

- ``clock_skew_ns`` (81.7 ps on release 1.0, 81.4 ps on release 1.1 in signoff-8) is the largest spread of one clock over its register pins, and the largest is in shift mode, where ``clk_test`` clocks every domain, so it spans the ``clk_core`` and ``clk_cfg`` trees. It takes each pin at the mean of early and late arrival, a latch at its falling edge, and no SRAM pin.
- The own check's skew is the spread within one functional domain, over all its regions, at the late arrival of the rising edge (the 5% derate in), with the SRAM clock pins and, since ``d7cc9e7``, the lock-up latches. That is the specification's target (skew within each domain at most 80 ps, across every region).

The specification's target does not cover a spread across two domains, so the 81.7 ps is not a miss of it.
Within ``clk_core`` the command's own data reads 74.35 ps at SS, higher than the own check's 68.9 ps only because it takes the lock-up latch ``scan_lockup_5_1`` at its falling edge, which comes 36 ps later than its rising edge (late arrivals); the flops and SRAMs alone read 56.4 ps in the command's terms.
With the latch's falling edge and late arrivals the ``clk_core`` spread would be 355.2 - 277.9 = 77.3 ps, still within 80; the own check stays on the rising edge at every sink, so that skew measures one edge of the tree, and this record gives the other.
No row of the pending list follows from the trace.
