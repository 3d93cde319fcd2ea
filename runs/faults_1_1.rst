Faults of release 1.1
=====================

Seven faults of release 1.1 were seen at the block's ports, at list depth 4 and 16, and each is mended in ``rtl/`` at ``d22f722`` (design review, Faults of release 1.1).
This record gives the runs that show each directed test failing on release 1.1 and passing on the mend, the trials on the way to the mend of the third fault, and the state of release 1.2's layout.

Bench builds
------------

The trials were run in Verilator builds of the bench's own files (``design.json``'s RTL, ``model/cae_model.sv`` and ``tb/cae_tb.sv``) with the kit's SRAM and clock gate models as the sign-off command's bench writes them, at ``-O0``, and each run with the plusargs of its ``design.json`` entry, ``+verilator+seed+1`` and ``+period_ns=1.25``.
These are not the sign-off command's bench check; that check runs in CI (``make bench``) and in the sign-off run.

.. list-table::
   :header-rows: 1

   * - build
     - RTL
     - bench and model
   * - old
     - release 1.1's ``rtl/`` (``0d7f9b9``)
     - ``b90d07c``
   * - base
     - the first six mends, with the association marks but without the merge of later reports
     - ``b90d07c``
   * - rmw
     - base with the merge, the refill of a marked station as an association without buffer status
     - ``b90d07c``
   * - rmw2
     - ``b90d07c``
     - ``b90d07c``
   * - rmw3
     - ``d22f722``
     - ``d22f722`` (the same as ``b90d07c``)

Directed tests on release 1.1
-----------------------------

Each directed test run alone in the old build fails; the first error of each:

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - test
     - errors
     - first error
   * - ``assoc_mu``
     - 31
     - context of link 0 station 9 reads 80001f2e3d4c0000, expected 8009000000000000: MU-EDCA timers 1f2e3d4c after its association, expected 0
   * - ``ps_seed``
     - 2
     - link 0 raised TX requests at slots 3 9 20 25 35 and link 1 at slots 3 13 26 32 35 37, expected the same slots once both LFSRs restarted from ``LFSR_SEED``
   * - ``ps_assoc``
     - 4
     - link 0 station 5 reads 80000a0b0c0d0025 after its association while link 0 was stopped, expected active with the trigger and MU-EDCA timers at 0
   * - ``ps_assoc_update``
     - 12
     - link 0 station 17 reads eb541122334401be after an association and a report while link 0 was stopped, expected eb54000000000000
   * - ``ps_refill_slot``
     - 1
     - set 0 of link 0 after the restart has stations 255 3 2 1, and station 255 left the link while it was stopped
   * - ``round_robin``
     - 4
     - trigger of link 0 shown when ``desc_`` freed at cycle 3827, ahead of the set of link 2 armed at cycle 3675; link 1 was served last
   * - ``ledger_ignored``
     - 8
     - ``ENGINE`` link 0 reads 00102344 after TX ended with an arm outstanding and no TX in progress, expected bits 22:20 = 5
   * - ``ps_phy_reset``
     - 6
     - link 0 station 0 has trigger timer 300 (``IND_RDATA0`` 0000012c) after five slot events while stopped and a PHY reset, expected 295

The mend of the third fault
---------------------------

The association marks alone (build base) passed ``ps_assoc`` but failed ``ps_assoc_update`` with 4 errors: a report and a status write after the association wrote the station's word without its mark, so the refill kept the old timers of stations 17 and 530 (``eb541122334401be`` and ``f5dc050607080056``).
With the merge (build rmw) the timers came out 0, and the same test still failed with 4 errors, because the refill applied a marked station as an association from the queue manager, with an unknown buffer status, and lost the report's queue size (``8000000000000000`` for ``eb54000000000000``).
In ``b90d07c`` an association takes its buffer status from its data, which the status interface sends as 0 for an association from the queue manager and as the word's fields for a marked refill.

The bench on the mend
---------------------

In build rmw2 (``b90d07c``) all 12 runs of ``design.json`` pass, the eight directed tests among them, four runs at a time beside the flow.

The CI run of ``b90d07c`` (``.ci/run`` in a clean clone with an empty HOME) passed every part but the 900 MHz grade's bench, which failed its power-save run with 7 errors at a period of 1.11111 ns.
Its first error was ``review7_stopped_link_updates``: 241 updates for link 1 alone waited more than 3 cycles while link 1 was stopped.
In ``b90d07c`` every report read its word first while any link was stopping, stopped or refilling, which takes the bank for three cycles, so ``qm_ready`` fell for updates although no mark was held.
The later errors of that run (link 2 did not arm in ``review9_common_gate_descriptor``, and link 2 then did not stop in time) followed from it: the same run on the base build passed at 1.11111 ns.
In ``d22f722`` the merge is on only from an association that sets a mark until every link runs again.
In build rmw3 all 12 runs pass at 1.25 ns, and the power-save run passes at 1.11111 ns.

Faults check
------------

A trial of the sign-off command's faults check alone, ``signoff run signoff/cae.toml --only faults -j 4`` on the working tree of ``b90d07c`` with the patches of ``3ec13d6``, took 4,619 s beside the flow and a CI run, for the clean bench and one copy for each of the eight patches.
Seven patches failed the bench, each first in the run of its directed test or, for ``assoc_mu_timers``, in the workload run (25 errors; ``ENGINE`` bits 19:16 set on link 1):

.. list-table::
   :header-rows: 1

   * - patch
     - first failing run, errors
   * - ``assoc_mu_timers``
     - ``+test=workload``, 25
   * - ``stopped_seed``
     - the power-save run, 2
   * - ``stopped_association``
     - the power-save run, 8
   * - ``merge_off``
     - the power-save run, 4
   * - ``early_choice``
     - ``+test=collisions,unaligned,round_robin``, 4
   * - ``ledger_close``
     - ``+test=ledger,ledger_race,ledger_ignored``, 8
   * - ``phy_reset_count``
     - the power-save run, 6

``refill_sweep`` was not caught: no bench item went from pass to fail.
That patch took ``~refill_busy`` out of the sweep's start condition alone and left it in ``sweep_hold``, so the lane queues stayed open during the refill and the sweep did not start until the lanes were quiet.
The patch now takes the term out of both, which is release 1.1's sweep.
The start condition without ``~refill_busy`` passed the bench then.
The refill walks of the four banks start together and advance in step, two cycles per address, and the lanes keep pace, so with that patch the lanes fell quiet during ``ps_refill_slot``'s refill only before the first entry reached them (7 cycles) and after the last address, and the sweep started after the whole refill.
A mark clear costs its bank one extra cycle, and when every bank clears a mark at the same address all four lanes are idle together for a cycle.
``ps_refill_sweeps`` (``1078b1a``, in the run ``+test=queues,ps_refill_sweeps``) gives 12 stations at bank addresses 64, 128 and 192 an association during the stop, sends the four stations at the last address of each bank off the link, and sends a slot event 40, 150, 300 or 450 cycles into the refill; the first set after the restart must be stations 3, 2 and 1.

.. list-table::
   :header-rows: 1

   * - sources
     - ``ps_refill_sweeps``, 1.25 ns and 1.11111 ns
   * - ``d22f722``
     - pass (seeds 1 to 6)
   * - start condition without ``~refill_busy``
     - 3 errors (offsets 40, 150 and 300): ``set 0 of link 0 after a slot event 40 cycles into the refill has stations 255 511 767 1023, expected 3 2 1``
   * - ``refill_sweep.patch``
     - 4 errors

The test relies on the walks staying in step, which a builder read or software status access in one bank during the refill would break, and the 7 idle cycles at the start of each refill are not aimed at.
A first version of the test ran two trials without a reset between them, and on ``d22f722`` link 0 then did not stop within 4,000 cycles (``PS_STATUS`` 0x010); each trial now starts from reset, and that stop was not traced.
The same cause in the PHY event path, an event delivered in the cycle in which the link stops, has its own test, ``ps_event_edge`` (``db4836c``), in the power-save run.
Link 0 contends on AC 1 with every backoff 0, and in each of 19 to 28 trials a slot event is sent at an offset swept across the ``PS_REQ`` write, and the slot of the TX request after the restart shows whether the engine took it.
On the mend the offsets at which the event is taken while stopping span about two ``clk_core`` cycles, and with the sequencer's ``~ev_next`` taken out (``tests/cases/faults/event_at_stop.patch``) about one:

.. list-table::
   :header-rows: 1

   * - build
     - 1.25 ns
     - 1.11111 ns
   * - mend, ``ps_event_edge`` alone
     - pass (gap 2.81 cycles)
     - pass (gap 2.32)
   * - mend, power-save run
     - pass, 16.0 s (gap 2.10)
     - pass, 13.8 s (gap 2.76)
   * - ``event_at_stop``, ``ps_event_edge`` alone
     - 1 error
     - 1 error
   * - ``event_at_stop``, power-save run
     - 1 error
     - 1 error

The error reads ``slot events -1.27 and 0.33 cycles from the PS_REQ write were swept and not taken, at most two clk_core cycles apart, so a slot event delivered as the link stopped was lost``.
An outcome event cannot be the lost one, because an outstanding arm or a TX in progress keeps the link busy, and a lost medium idle event is replaced by the one delivered at the restart, so only a slot event's count-down shows the fault, and only across trials.
The smallest gap on the mend, 2.10 cycles against the bound of 2, comes from the spacing of the trials.
At 1.11111 ns the bench rounds the ``clk_core`` half period to 1 ps, so its time and its cycle count drift apart by about 80 cycles in 100,000, and the test takes every offset within one trial; other tests that compare times far apart were not checked for this.

CI runs of ``.ci/run`` in clean clones with an empty HOME: ``b90d07c`` failed only the grade's bench (above); ``27b46b2`` passed in 45.5 minutes, from 17:57 to 18:42 UTC; ``1078b1a``, with both further tests, passed in 49 minutes, from 19:57 to 20:46 UTC. Both passing runs gave mutants 26 of 30 and 20 of 20 with the four survivors of release 1.1, and coverage 99.4% of lines and 98.7% of branches.

In Verilator builds of ``d22f722`` with one patch each, the power-save run fails with the new ``refill_sweep`` patch (1 error: set 0 of link 0 after the restart has stations 255 3 2 1, and station 255 left the link while it was stopped) and with the ``merge_off`` patch of ``d22f722`` (4 errors: station 17 on link 0 reads eb541122334401be after an association and a report while link 0 was stopped).

Release 1.2's layout (route-6)
------------------------------

route-6 is ``make databases`` in a clean clone whose flow inputs are those of ``d22f722``, with an empty build folder, started at 17:34 UTC (a first start at 16:21 on ``b90d07c``'s status interface was ended in detailed routing when ``d22f722`` changed it).
A CI run and the bench builds of this record ran beside it.
Stage times from the stage record (``make run-record``):

.. list-table::
   :header-rows: 1

   * - stage
     - started (UTC)
     - minutes
   * - synthesis (89,104 cells)
     - 17:34
     - 2.4
   * - floorplan (54.0% of the L)
     - 17:37
     - 1.9
   * - global placement, scan stitching and repair
     - 17:39
     - 10.8
   * - detailed placement (WNS 0)
     - 17:50
     - 3.2
   * - clock tree (WNS 0)
     - 17:53
     - 4.5
   * - hold repair, func FF, func TT, shift
     - 17:58
     - 11.1
   * - global routing with repair (WNS 0, hold +25.0 ps, no overflow)
     - 18:09
     - 5.6
   * - detailed routing, 12 threads (0 markers after 16 passes, 33.0 GiB)
     - 18:14
     - 76.0
   * - extraction of the routed database
     - 19:30
     - 0.8

The route step took 1 h 56 min, against 2 h 16 min in signoff-9.
On the global routes the clock report gives, at SS:

.. list-table::
   :header-rows: 1

   * - clock, region
     - sinks
     - earliest, latest (ps)
     - skew (ps)
   * - ``clk_core``, link0
     - 2,244
     - 325.3, 350.5
     - 25.2
   * - ``clk_core``, link2
     - 2,244
     - 323.8, 361.4
     - 37.6
   * - ``clk_core``, common
     - 2,070
     - 301.4, 348.3
     - 46.9
   * - ``clk_core``, rest
     - 1,305
     - 307.8, 408.9
     - 101.2
   * - ``clk_cfg``
     - 1,157
     - 309.6, 391.7
     - 82.1
   * - ``clk_phy2``
     - 139
     - 237.7, 314.8
     - 77.1

On this estimate ``clk_core`` misses its limits on the extracted layout (350 ps of insertion and 80 ps of skew at SS), in the rest region, and ``clk_cfg`` is 2.1 ps above its 80 ps of skew.
The ECO's first and third rounds on the routed database size and move far leaf buffers and move clock sinks outside the window of their domain, and whether they bring these figures within the limits is not known yet.
``clk_phy2`` arrives about 120 ps later than ``clk_phy0`` and ``clk_phy1`` (114.5 to 128.3 ps), which was not traced.

The first ECO round (eco-16) started at 19:31 and took 58.4 minutes at 35.9 GiB, with a CI run beside it.
Its log gives, on route-6's extraction:

.. code-block:: text

   eco: clock pins over 50 ps on 11 nets; 8 leaf buffers sized up and moved, 0 copied, 3 buffers added
   eco: 200 pins over 272.0 ps on the extraction; 59 nets: 56 drivers sized up, 2 buffered at the driver, 1 split
   eco: 359 cells new, moved or resized; 542 nets to route again
   eco: 180 nets with a wire end on a GCell line inside a pin routed again

Hold went from -2.6 ps to +10.0 ps on the estimate, and the router reached 0 markers after 10 passes (3,577 after the first, 363 after the second).
The second round (eco-17) started at 20:30 and took 44.9 minutes at 35.8 GiB, alone on the machine after the CI run ended.
On eco-16's extraction it found 12 pins over 272 ps of slew on 5 nets and sized up their drivers, routed those nets and 80 cut-wire nets again, and reached 0 markers after 8 passes (1,099 after the first); the worst hold slack on its estimate is +0.8 ps.
The third round started at 21:16. On eco-17's extraction it reads, at SS:

.. code-block:: text

   eco_clock: clk_core: 7863 sinks, 291.6 to 374.8 ps
   eco_clock: clk_core: window 312.7 to 367.7 ps holds 7817 sinks
   eco_clock: clk_phy2: 139 sinks, 203.7 to 267.2 ps
   eco_clock: clk_cfg: 1157 sinks, 282.0 to 360.8 ps
   eco_clock: clk_cfg: window 308.3 to 363.3 ps holds 1155 sinks
   eco_clock: 16 sinks moved

On this measure ``clk_cfg`` spreads over 78.8 ps, and ``clk_core`` over 83.2 ps with its latest sinks above 350 ps; the window that the round moves sinks into ends at 367.7 ps, so ``clk_core``'s insertion on the final layout is the first figure to read. The round was ended with the working session in its router's first pass, and it, the Vt stage, the check on a fresh extraction, the final database and the sign-off run have not run.
The stamps of route-6 are in its build folder, so ``make databases`` with the same flow inputs resumes after the last stage that ended.

The clock tree of route-6 left link1's gate without a driver, so route-6 and both its ECO rounds are void as a layout of release 1.2, and route-7 replaces them (runs, An unclocked region and an SLVT tree).
