Synthesis and list depth
========================

The first synthesis of the full RTL (flow/synth.tcl, LVT, kit clock gates kept, no adder map) was run at the planned ``CANDIDATE_DEPTH`` of 8 and then at the ends of the accepted range.

.. list-table::
   :header-rows: 1

   * - depth
     - cells
     - of which flops
     - of which buffers
     - cell area um2
   * - 4
     - 81,073
     - 10,917
     - 9,976
     - 9,457
   * - 8
     - 92,108
     - 12,524
     - 11,740
     - 10,785
   * - 16
     - 124,180
     - 16,089
     - 16,895
     - 14,576

Areas are the whole design less the 9,828 um2 of macros.
Every depth is above the planned 48,000 cells, so the depth was set to 4, the nearest.
At depth 4 the design is still 69% above the plan.
Most of the excess is in the twelve lanes (about 4,400 cells each with their update queues of CANDIDATE_DEPTH + 8 entries) and the register block's read multiplexer (8,700 cells).
Nothing was added or removed to move the count.
The outline of the floorplan was recomputed from the depth-8 netlist (see the specification, Floorplan) and is recomputed again at RTL freeze.
