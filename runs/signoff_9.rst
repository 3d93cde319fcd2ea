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
     - running at landing, about 1.5 a session
     - 1.5

``make route``, the step to the routed database, took 2 h 16 min from the first recipe line to the end of routing.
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

State at landing
----------------

At landing (13:15 UTC) the run was in release 1.0's Vt stage, after three ECO rounds that each routed to 0 markers, and the ECO check, the final database and the GDS of release 1.0, release 1.1's ECO and both sign-off runs were still to come.
At the rates above the databases step ends about seven and a half hours after the start, so the run needs the steps that README lists.
It is continued from the stamps in the build folder with ``make signoff``, and nothing of it is yet compared with README's figures.
The sign-off command's ``clock_skew_ns`` figure is traced on that run's sign-off data, and ``signoff run signoff/cae_ledger.toml --release`` follows it; neither is done yet.
