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
The own clock check, run on the tree stage's database with the placement estimate at SS (late arrivals with the 5% derate, SRAM clock pins in), reads both releases' tree stages as follows:

.. list-table::
   :header-rows: 1

   * - figure at SS, ps
     - aim at the tree stage
     - release 1.0 (signoff-9's ``cts.odb``)
     - grade (g900-place-1's ``cts.odb``)
   * - ``clk_core`` insertion
     - 330
     - 399.4 (``u_link2/u_bank2.u_ram``)
     - 479.5 (``u_status/g_bank[3].u_bank.u_ram``)
   * - ``clk_core`` skew over every region
     - 60
     - 107.1
     - 182.9
   * - ``clk_core`` skew in link2's region
     -
     - 58.4
     - 56.8
   * - ``clk_core`` skew in the rest (ungated registers and status banks)
     -
     - 80.7
     - 182.9
   * - ``clk_cfg`` insertion and skew
     - 420 (limit), 60
     - 420.1, 87.9
     - 424.8, 88.1
   * - ``clk_phy2`` skew
     - 60
     - 9.2
     - 88.8

The tree script's own report (``reports/cts_clock_regions.txt``, without derate and without the SRAM pins) gave 352.6 ps and 54.9 ps for ``clk_core`` on release 1.0 and 397.5 ps and 111.6 ps on the grade.
Release 1.x never met the aims at the tree stage on this measure: its ECO rounds on the routed database brought ``clk_core`` to 346.8 ps and 68.9 ps (eco-13) and ``clk_cfg`` to 40.2 ps (eco-15).
On the grade the latest ``clk_core`` sinks are the status banks' SRAMs (479.5 and 478.9 ps) and the status registers near them at 146 to 160 um across and 44 to 56 um up, on leaves 87 to 91 of the ungated register tree (467 to 469 ps).
On release 1.0 they are link2's banks 2 and 3 (399.4 and 398.0 ps) and the north-west registers of ``u_phy0`` and ``u_clocks`` (391.6 ps).
The grade must meet the aims at the tree stage, so its tree needs work there before routing: the status banks' SRAM clock buffers, whose bank 3 is the latest sink at 479.5 ps, the far ``clk_cfg`` sinks of the register file, and ``clk_phy2``'s leaves.

Hold repair and global routing
------------------------------

``make g900-global_route`` then took the grade through release 1.x's hold stages (func at FF and TT, shift at SS, TT and FF, 15 ps margin on the estimate) and global routing with repair.
Release 1.0's stages of signoff-9 ran on the same scripts the same day.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (signoff-9)
     - grade
   * - hold at FF (func) before repair, worst and total, ps
     - -23.0, -1,562
     - -50.2, -5,262
   * - hold buffers at FF (func)
     - 4,046
     - 4,890
   * - hold at TT (func) before repair
     - met
     - +22.3, met
   * - hold buffers in shift mode
     - 475
     - 248
   * - setup on the global routes before the stage's repair
     - -99.4
     - -156.7
   * - setup and hold after it (SS)
     - 0 and +17.3
     - 0 and +26.0
   * - global routing overflow
     - 0
     - 0 (23.5% of the tracks used)
   * - standard cells, SLVT share
     - 87,447, 0%
     - 87,497, 13.50%
   * - utilization over the L
     - 57.43%
     - 57.22%

The tightest setup class on the global routes is ``desc_ready`` into the builder's ``previous_station`` registers (+12.8 ps); the core reset fan-out has left the list of worst paths.
Placed timing and global routing meet the conditions for routing, but the tree stage does not meet its aims, so the grade is not routed until its tree is.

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

Tree trials
~~~~~~~~~~~

Two trials on the grade's tree stage, in a scratch folder, show where the tree loses its time, and neither is part of the flow yet:

- The ungated register tree (``clk_core_regs``) is an H-tree whose level-4 buffers 12 to 15 stand at 78 to 123 um up the column at x = 86 to 89 um, near the root, while their loads are the status registers at 130 to 160 um across and 44 to 70 um up, up to 150 um away. On release 1.0 the same buffers stand among their loads, no more than 41 um from any. Moving each buffer of that tree whose farthest load is over 50 um away to the centroid of its loads, then legalizing, took the rest of the tree from 296.5 to 479.5 ps down to 321.9 to 382.5 ps at SS, and ``clk_core`` as a whole from 479.5 ps and 182.9 ps to 398.5 ps and 91.2 ps. Link2's region (341.8 to 398.5 ps) is then the latest. Moving the trunk buffers of the gated trees the same way made link2's gate 30 ps later, so only the register tree should be treated so.
- SLVT buffers for the whole tree (``CTS_BUFFERS`` and ``CTS_ROOT_BUFFER`` of the SL flavour) made every region 30 to 60 ps earlier, but left 4,314 sinks of link1's and the common region's gates without a clock. The tree builder had shared one delay buffer between the divider gate's chain and the branch to those gates, and the tree script's removal of the divider gate's delay chain, which assumes that each chain drives only its own pin, deleted it.

The grade's tree stage therefore needs the register tree's buffers placed among their loads, and a delay chain removal that stops at a buffer with other loads, before SLVT tree buffers can be tried again. The second is a change of the release's tree script, which release 1.x's stamps hash.

Mutants
-------

``signoff run signoff/cae_900.toml --only mutants`` on the grade's sources (998 s at 3 jobs) caught 27 of 30 mutants (90%) and 20 of 20 in control logic.
The three survivors are those of rows 1 to 3 of the design review (Surviving mutants), at the same places, and the ledger subtraction of row 4 is no longer in the grade.

Not done at this trial: the timing of the global routes at TT and FF.
