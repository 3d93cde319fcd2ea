Static IR drop on the floorplan grid
====================================

Design-review finding 11 asks for static IR on the placed database, with the drop per layer over the link0 bank row and the status banks.
``flow/ir.tcl`` was run at TT (0.7 V) with 5 mW per fakeram_256x64, 3 mW per fakeram7_256x32, M8 and M9 at 8.4e-3 and 8.9e-3, and sources on the M9 straps under 16 x 16 um pads every 50 um inside the L (16 VDD and 12 VSS pads).
No run on a placed database from the flow was made yet, so the figures below are the floorplan database (macros only) and a legalized copy of a global placement with the cells' power at an assumed activity of 0.1 and 0.3.

.. list-table::
   :header-rows: 1

   * - case
     - load mW
     - VDD mV (%)
     - VSS mV (%)
   * - floorplan, current grid
     - 72
     - 10.8 (1.54)
     - 19.7 (2.81)
   * - legalized copy, activity 0.1
     - 85.5
     - 11.3 (1.61)
     - 20.9 (2.99)
   * - legalized copy, activity 0.3
     - 107
     - 12.1 (1.73)
     - 23.0 (3.29)
   * - legalized copy, M8 and M9 at 1.9 um every 6 um, activity 0.3
     - 107
     - 7.1 (1.02)
     - 9.8 (1.39)

Over the link0 bank row the worst VSS node reads 13.9 mV at M8, 15.2 at M5, 15.7 at the bank pins and 12.7 at M1; over the status banks 12.3, 13.4, 13.5 and 12.5.
Most of the drop lies in M9 between the pads and the first M8 crossings, so the mesh share (1.5%) is over on VSS while the strap and rail shares are met.
The extra M8 pairs over the bank rows in ``flow/pdn.tcl`` were found not to be built, because pdngen drops a second M8 stripe in one grid.
The denser mesh in the last row is the fix for the next run; its DRC has not been checked.
