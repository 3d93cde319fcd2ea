Release 1.2 with the RTL's state encoding (route-8)
===================================================

The run
-------

route-8 is ``make databases`` in the working tree of ``6e2520d`` (synthesis with ``synth -nofsm``), started at 01:38 UTC on 2026-12-30 with an empty build folder.
The detailed router was held from 02:09 to 02:16 while the CI run of ``6e2520d`` finished beside it.

.. list-table::
   :header-rows: 1

   * - stage
     - route-8
     - route-7
   * - synthesized cells
     - 88,542 (11,651 flops)
     - 89,088 (11,665 flops)
   * - scan chains
     - 16 of 728 to 729 flops, 8 lock-up latches
     - 16 of 729 to 730 flops
   * - ``clk_core`` at global routing, earliest and latest (flow's clock report, SS)
     - 282.7 ps, 350.2 ps (67.5 ps)
     - 263.0 ps, 337.0 ps (74.0 ps)
   * - ``clk_cfg`` at global routing
     - 281.5 ps, 338.1 ps
     - 280.1 ps, 351.1 ps
   * - global routing
     - no overflow (23.48% of the resource), WNS 0, hold +21.3 ps on the estimate
     - no overflow (23.70%), WNS 0, hold +25.9 ps
   * - detailed routing
     - 0 markers after 17 passes, 626,065 um, 56.6 min at 12 threads, 34.0 GB
     - 0 markers after 18 passes

The command's rtl check passes on route-8's ``hold.odb`` (runs, Release 1.2 before the sign-off command).

First ECO round
---------------

The first ECO round (``flow/eco.tcl``, 8 threads) ran from 03:19 to 04:02 and stopped in the router's post-processing:

.. code-block:: text

   Completing 100% with 1 violations.
   Error: desc_data[91] 1 pin not visited #guides = 46
   Error: desc_data[108] 1 pin not visited #guides = 34
   Error: checkConnectivity break, net desc_data[108]
   [ERROR DRT-0206] checkConnectivity error.

The router ended its 18 passes with one marker and left the two output nets open.
Both nets run from their port buffers (``output196`` and ``output234``) along the row under the notch's horizontal edge to M5 pins on that edge (x 130.3 um and 141.2 um).
Neither net had a pin changed by the ECO, and neither has a wire end on a GCell line inside its driver's pin, so the ECO took up neither before routing.
In the routed database one tie cell drives 73 tied-low ``desc_data`` ports and six sorter count flops.
The round's ``repair_tie_fanout`` gives each of those ports a tie cell of its own, 74 in all, and a run of the ECO script up to legalization (``eco_legalize``) on the same routed database puts 37 of them into the top row under the notch's horizontal edge, between x 106.7 um and 127.4 um, beside the ports' M5 pins and under the wires of both open nets.
The round was run again with the same inputs and a marker report after every router pass (``-drc_report_iter_step 1``, outside the flow, 04:22 to 05:15), and ended the same way.
The reports of passes 11, 15 and 16 hold the same single marker:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:net8717 net:VDD
           bbox = (125.0220, 105.8580) - (125.0880, 105.8770) on Layer M5

``net8717`` joins the new tie cell ``cae_8734`` (x 125.1 um, in the top row) to port ``desc_data[65]``, whose M5 pin starts at x 125.088 um on the notch edge, and the marker lies between that net's M5 and VDD's M5 beside the pin.
While the router worked on it, the two port nets that pass over the new tie cells were left open.
On route-7 the same tie repair passed, with a different placement.

Not done
--------

- No fix was tried. Giving the tied-low ports their own tie cells before routing would rebuild the layout from placement, and keeping the ECO's new tie cells clear of the port pins' row needs a run of its own.
- The second and third ECO rounds, the Vt stage, the final database, the GDS and the sign-off run have not run on route-8.
