First clock tree and routing pass
=================================

The first pass took place-5 (depth 4, the netlist of commit ``1e7f717``) through the clock tree, global routing and detailed routing with the new stages ``flow/cts.tcl``, ``flow/global_route.tcl``, ``flow/detail_route.tcl`` and ``flow/finish.tcl``.
The tree is built at SS with M5 wire parasitics for the clock, BUFx4, BUFx8 and BUFx12 (LVT) and a BUFx12 root.
The 16 SRAM clock pins are taken off their nets before the tree and joined after it to the leaf net of the nearest flop on the same net, so that each bank hangs on its region's register tree.

cts-1: repair stopped
---------------------

cts-1 ran setup and hold repair at SS and FF straight after the tree.
After 25 minutes inside ``repair_timing -setup`` with no progress line it was stopped.
The tree report and the paths read from the tree's checkpoint showed three causes:

::

   Clock clk_cfg
    675.85 source latency u_registers/write_data[28]$_DFFE_PN_/CLK ^
   -385.70 target latency u_registers/g_link[0].g_edca[0].fields[24]$_SDFFE_PN0P_/CLK ^

   1.4   10.7   23.5  249.8 ^ u_clocks/delaybuf_18_clk_core/Y (BUFx12_ASAP7_75t_L)
   ...   (14 delay buffers in series)
   1.3   19.0   20.1  458.6 ^ u_clocks/u_gate_cfg.u_icg/GCLK (ICGx1_ASAP7_75t_L)

   wns max -999.67
   worst slack min -417.52

- The tree builder balanced the clk_cfg subtree against the clk_core leaves with 14 delay buffers ahead of the divider gate, about 330 ps, so every clk_cfg register stood 300 ps behind the clk_core registers that it exchanges data with. ``flow/cfg_delay.tcl`` now takes the chain out after the tree, and the divider gate hangs on the clk_core trunk again.
- The ``scan_en`` tree is about 1.5 ns deep at SS (a chain of BUFx24 with 50 to 80 loads each). With the earlier multicycle path removed, it failed every SE pin by up to 1 ns.
- With the multicycle path in, its hold multiplier also applied to the ``scan_en`` paths into the PHY domains, whose setup is a ``set_max_delay``, and asked for 3.75 ns of hold there. Hold repair was chasing that.

The multicycle path is replaced by ``set_max_delay 5000 -ignore_clock_latency`` from ``scan_en``, with its reason in the SDC.
A false path had been tried first, and the early run failed it (``inputs are cut in every mode``, and the crossings into ``clk_phyN`` lost their bound).

cts-2, groute-2 and groute-3
----------------------------

cts-2 is the tree with the delay chain removed and no timing repair.
groute-2 routed it globally with the multicycle path on ``scan_en`` still in the SDC and ran only ``repair_design``.
groute-3 routed the same tree with ``scan_en`` already taken out of the functional timing, and was stopped after 40 minutes inside hold repair at SS and FF, so it wrote no database.
Global routing had no overflow in either:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              711051        265620           37.36%             0 /  0 /  0
   M3              968367        385928           39.85%             0 /  0 /  0
   M4              743974        164495           22.11%             0 /  0 /  0
   M5              820185        126240           15.39%             0 /  0 /  0
   M6              614251        107567           17.51%             0 /  0 /  0
   M7              629992         15576            2.47%             0 /  0 /  0
   Total          4487820       1065426           23.74%             0 /  0 /  0
   Total wirelength: 772897 um

.. list-table::
   :header-rows: 1

   * - run
     - WNS ps
     - TNS ps
   * - groute-2, after repair_design
     - -335
     - -33,404
   * - groute-3, before repair
     - -17
     - not read

route-2 is the detailed routing of groute-2 at 8 threads.
Its first pass reported 15,011 markers at 60% after 20 minutes and 22 GB.
The log was not flushed again, and after 79 minutes at 30 GB, still growing, the run was stopped, so there is no routed database, GDS or full sign-off run yet.
The next routing run should start from a hold-repaired global route, and its first pass and memory should be watched at 4 threads.

Open after this pass
--------------------

- Hold repair at SS and FF after the tree did not converge in the time allowed. It has to be judged again on a tree with the delay chain removed and the ``scan_en`` bound, at one corner a session where a generated clock is involved.
- Design-review findings 12 and 13 need the repaired tree. ``flow/review_timing.tcl`` reports the gating checks, the read-modify-write paths and the latency for one corner a session, and was not run on a repaired database yet.
- The new RTL (place-6) has not been taken through the tree.
