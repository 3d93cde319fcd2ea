Marmolada-CAE 900 MHz grade
===========================

The 900 MHz grade is the engine of release 1.1 with ``clk_core`` at 900 MHz, for an SoC part that keeps the present TX builder, queue manager and floorplan.
It drops into the same place: the L outline, every port pin with its layer and order, the 16 SRAM macros and all interfaces are those of release 1.x.
Its function is release 1.1's, with the ledger fix (Marmolada-CAE interface, TXOP ledger).
The ledger's remaining-time subtraction is left out, because after that fix no reader sees a remaining time that a charge has changed (design review, Surviving mutants, row 4).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - setup uncertainty
     - hold uncertainty
   * - ``clk_core``
     - SoC PLL, 900 MHz
     - 1.11111 ns
     - 33.3333 ps
     - 8 ps
   * - ``clk_cfg``
     - ``clk_core`` divided by two on the block
     - 2.22222 ns
     - 66.6667 ps
     - 8 ps
   * - ``clk_phy0`` to ``clk_phy2``
     - baseband PLLs, 480 MHz
     - 2.08334 ns
     - 62.5 ps
     - 8 ps
   * - shift clock on ``clk_core``
     - tester, 100 MHz
     - 10 ns
     - 300 ps
     - 8 ps

The functional SDC, ``constraints/cae_900_func.sdc``, is written by ``flow/g900/sdc.py`` from release 1.x's, and every number in it that derives from the ``clk_core`` period follows the grade:

- the two clocks and their setup uncertainties, 3% of each period
- the ``scan_en`` bound of four ``clk_core`` periods (4.444 ns)
- the reset wire bound of one ``clk_core`` period (1.111 ns), the shortest period that a reset synchronizer meets
- the event crossings into ``clk_core``, bound by one ``clk_core`` period (1.111 ns)

The arm crossings into ``clk_phyN`` keep their bound of one ``clk_phyN`` period.
The generator refuses a release SDC in which a listed line is missing or repeated, or in which a release period number appears on any other line.
Scan shift at 100 MHz keeps release 1.x's SDC.

Port budgets are absolute and stay as they are: 500/500 ps at the queue manager and the descriptors, 1.0/1.1 ns at AXI4-Lite and 0.9/0.9 ns at the PHY event ports.
A core port path therefore keeps 578 ps inside the block for its logic and its clock once the setup uncertainty is taken, against 712 ps at 800 MHz.
An output port launched at the tree's 330 ps aim with the 5% late derate (346.5 ps) has 231 ps left for clock to output and the wire to its pin, and 210 ps at the 350 ps insertion limit, so the descriptor and queue-manager outputs are a path class of their own.
``cfg_phase`` still marks each ``clk_core`` cycle that ends with a ``clk_cfg`` edge, so the SoC aligns its 450 MHz register clock to it as before.

Cycle counts
------------

Every cycle count that the bench predicts or the specification fixes stays:

.. list-table::
   :header-rows: 1

   * - timing
     - cycles
     - at 900 MHz
   * - sweep of a link's 1,024 contexts
     - 512 ``clk_core``
     - 0.569 us, inside the 9 us slot
   * - update from ``rd_out`` to ``wd_in``
     - 1 ``clk_core``
     - 1.111 ns
   * - slot boundary to ``phyN_tx_request``
     - at most 12 ``clk_core`` (2 ``clk_phyN``, 3.75 ``clk_core``, in the design)
     - 13.3 ns limit, 4.17 ns in the design
   * - slot event to arm
     - as release 1.x: one ``clk_phyN`` edge into the event FIFO, two synchronizer edges, the event register and the arm register
     - 6 or 7 ``clk_core`` cycles

The event FIFO drains one entry per 1.111 ns against one written per 2.083 ns, so it still never fills.
The reset minimum lengths of release 1.x (24 ns for ``rst_core_n`` and 12 ns for ``rst_phyN_n``) cover the grade, whose synchronizer chains take 12.2 ns and 10.4 ns with the asynchronous sample.
A 9 us slot is 8,100 ``clk_core`` cycles, so a bank is free for 7,588 of them after its sweep.

Read-modify-write at SS
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - period
     - 1111.1
   * - setup uncertainty, 3%
     - 33.3
   * - SRAM clock to ``rd_out`` with the 10% macro derate
     - 240
   * - SRAM setup on ``wd_in``
     - 50
   * - left for the update logic and wires
     - 788

Release 1.x holds the update logic to 730 ps at SS in a budget of 922 ps.
The grade must hold it to about 600 ps, so the lane's update path is the first path class that the placement trial reads.

Sources
-------

The grade's sources are built in ``build/g900/src`` from ``rtl/``, ``tb/`` and ``model/``, with release 1.1's patches (``eco/ledger_rtl.patch``, ``eco/ledger_bench.patch``) and then the grade's own (``g900/*.patch``, in name order).
``g900/ledger_remaining.patch`` removes the subtraction.
Any further RTL change is made only for a path class that cells, placement and the tree cannot close, with the report that shows it as its reason, as a patch that passes the bench and keeps every cycle count above.
A change that moves a pipeline stage or a crossing is reviewed against the requirements before it is built.

Implementation
--------------

The grade runs release 1.x's stage scripts in its own build folder, ``build/g900``, with the settings of ``flow/config_g900.mk`` and its own SDC.
Release 1.x's stage inputs are not changed, so its stamps still hold.

- Synthesis runs at a delay target of 1111 ps.
- SLVT is in the grade's libraries from synthesis on, with its share capped at 20% of cells at every stage, so that every repair, hold repair included, sees the final threshold voltage and the Vt stage after routing keeps only a small tail under the 25% limit.
- Synthesis times the SRAM pins as ideal, so the update path from ``rd_out`` to ``wd_in`` is read on the synthesized netlist with the SRAM's clock to output and setup in, before placement.
- The floorplan is release 1.0's: the same rows (868 in the box, 475 in the notch), the same macro places and the same regions, with every port pin placed where release 1.0's floorplan database has it.
- The placement trial reads the worst paths at SS with scan flops, gates, OCV and uncertainty in, and records each path class with its slack, the SLVT share, and the cell area against the utilization range over the L (50 to 60%).
  Routing starts only when placed timing is within about 5% of the period (56 ps) and global routing has no overflow.
- The clock tree is built to the specification's aims at the tree stage: 330 ps of ``clk_core`` insertion and 60 ps of skew at SS.
  Release 1.x's tree stage builds it, and the grade's own tree step after it (``flow/g900/tree.tcl``) moves every buffer of the ungated register tree that stands more than 50 um from its farthest load to the centroid of its loads, then gives every clock buffer and inverter its SLVT twin, which keeps places and wires.
  Hold repair starts from that step, and no later round edits the clock: the ECO rounds on the routed database run release 1.x's scripts with the clock pin mend of the first round and the sink balance of the third turned off (``flow/g900/config_eco.mk``, ``flow/g900/config_clock_eco.mk``), so that only the router's take-up of cut wires touches a clock net.
  A clock edit that the final layout then needs is a correction round of its own, recorded as one.
  Its figures are recorded at the tree stage, after routing and on the final layout.
- Hold at FF is repaired at each stage where it arises, and the SLVT share and hold buffers are compared with release 1.1's.

Integration
-----------

The SoC keeps the block's place, pins, supply straps and interfaces, and changes the following:

- ``clk_core`` is 900 MHz, and the SoC's AXI4-Lite clock, aligned to ``cfg_phase``, is 450 MHz.
- ``MU_TICK`` resets to 6,553,600 cycles, which is 8 TU only at 800 MHz. Software must write 7,372,800 (``0x708000``) before it associates a station, or every MU-EDCA timer and the power-save tick count run 11% fast.
- The hand-off views are those of the grade, with the timing models at its clocks.

Sign-off
--------

The grade's configuration, ``signoff/cae_900.toml``, holds it to the grade's limits (``signoff/cae_900.limits.toml``), with the same bars, budgets and goals as release 1.x and the grade's periods.
Its ``[frozen]`` table keeps the ports, pins, pin order and outline of release 1.0's floorplan database, so that the drop-in is judged by the sign-off command.
Both modes are timed at SS, TT and FF, and the own clock check reports insertion and skew of every domain and region at all three corners.
The bench runs at the grade's clocks, since the sign-off command passes the ``clk_core`` period of the grade's design file to it.
Release 1.0's charge logic is planted back as a fault that must fail the bench.
