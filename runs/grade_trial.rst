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

Not done at this trial: hold at FF (the first hold reading comes after the tree), the grade's clock tree, and the IR run with the macros scaled to 900 MHz.
