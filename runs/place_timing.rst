First placed timing
===================

place-3 reached detailed placement with a WNS of -707 ps.
Every failing endpoint was an SE pin: the functional constraints timed ``scan_en`` at ``clk_core``, and repair had built the 12,600-pin net as a chain of BUFx24.
A multicycle path on ``scan_en`` with a written reason, and a real 500 ps budget on the scan ports, took those paths out of the top.

Reading the global placement of that run with ``scan_en`` held at 0 showed the functional paths behind it (WNS -211 ps):

::

   u_common/u_builder.set_link[0] -> ... -> u_link1/u_edca.g_ac[0].backoff_reg[10]/D   -217.0 (VIOLATED)
   u_link1/u_lane3.sweep_pass -> 10 x BUFx2 -> u_link1/u_bank1.u_ram/addr_in[4]       -156.0 (VIOLATED)

- The builder's backlog crossed from the common region into the backoff draw unregistered. It is now registered at each EDCA engine.
- ``desc_ready`` reached the 32-bit descriptor counters in one cycle after its 500 ps input delay (-154 ps in place-4's predecessor). The counters now count a registered accept.

place-4 then read -383 ps, all from one register to the banks:

::

   u_link0/u_lane3.sweep_pass -> u_link0/u_bank0.u_ram   -383.2

Synthesis had merged the four lanes' identical ``sweep_pass`` registers into one, and ABC buffered its fanout as a chain of BUFx2.
The next run keeps each lane as its own module, so that the lanes keep their registers, removes ABC's buffers at the floorplan, and adds setup repair after legalization.

place-5 (depth 4, 84,307 cells at synthesis) applied all three and met timing at placement:

::

   wns max 0.00
   tns max 0.00
   utilization 54.5% over the L (20672.1 of 37927.0 um2)
   scan chains: 688 to 689 flops
   floorplan check: pass

.. list-table::
   :header-rows: 1

   * - run
     - WNS ps
     - TNS ps
   * - place-3
     - -707
     - -1,207,362
   * - place-4
     - -383
     - -126,428
   * - place-5
     - 0
     - 0

Not yet checked: 799 lines of slew, capacitance and fanout violations remain in the placed report (mostly the register block's read multiplexer and the ``test_mode`` net, which repair skips under case analysis), hold was not analysed, and the clocks are ideal.
