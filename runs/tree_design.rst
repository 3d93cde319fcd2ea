Clock tree design
=================

The tree of route-4 was the tree builder's stock result, with the two delay chains that it made taken out afterwards, one in the tree stage and one in the ECO.
On the routed layout it missed the clock limits at SS by a little (signoff-2: ``clk_core`` insertion 353.2 ps against 350, skew 80.4 ps against 80) and the clock pin slew by more (89.8 ps at TT against 60, on 23 ``clk_cfg`` pins in ``u_registers`` and one ``clk_phy2`` pin).
We tried the tree builder's options and our own edits on place-7's placed database, reading each tree at SS on the placement estimate with the clock report that the tree stage now writes (``flow/clock_report.tcl``).
The figures are the latest and earliest late arrival at the register and SRAM clock pins in ps, and the largest clock pin slew on the estimate.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change against the stock tree
     - ``clk_core`` arrivals
     - skew
     - result
   * - stock
     - cts-4's tree, ``clk_cfg`` chain taken out
     - 278.5 to 351.7
     - 73.1
     - ``clk_phy2`` pin slew 141.9 ps (one port register 128 um from its leaf buffer)
   * - b
     - cluster size 20, diameter 30, ``-delay_buffer_derate 0``
     - 238.0 to 360.0
     - 121.9
     - the derate left the 32 delay buffers in place: the option is stored but not used by the latency balancer
   * - c
     - cluster size 12, diameter 20
     - 262.9 to 369.0
     - 106.1
     - worse, ungated pin slew 128 ps
   * - h
     - divider gate and test AND gate off the net during the build, joined to the trunk after it
     - 278.5 to 371.8
     - 93.3
     - no chains, but the gate trunk changed and every regional gate came 20 to 30 ps later
   * - i2
     - as h, with ``-no_insertion_delay``
     - 218.6 to 489.8
     - 271.2
     - the gated regions 100 to 150 ps behind the ungated group
   * - j
     - leaves with sinks beyond 35 um split, every tree
     - 266.2 to 360.6
     - 94.4
     - slew at most 38 ps, but split leaves in the ungated tree spread it from 63 to 94 ps
   * - k1
     - leaves split only in the ``clk_cfg`` and PHY trees
     - 278.5 to 351.7
     - 73.1
     - ``clk_cfg`` and ``clk_phy2`` pin slew 37 and 28 ps, ``clk_core`` as stock
   * - k2
     - k1 with a BUFx24 root and BUFx16f in the trunk
     - 294.0 to 349.2
     - 55.2
     - link1's registers lost their clock in the report and an ungated pin had 135 ps of slew; not used
   * - k3
     - k1 with link2's gate one trunk level nearer the root
     - 278.5 to 341.9
     - 63.4
     - taken
   * - k4
     - k3 with BUFx16f in the buffer list and as root
     - 276.7 to 339.3
     - 62.6
     - link1's registers again without a clock in the report, ungated pin slew 138 ps; not used
   * - k5
     - k3 with a BUFx24 root
     - 288.9 to 352.1
     - 63.2
     - no gain

We kept the stock build with its chains taken out at once in the tree stage (``flow/cts.tcl``), because taking the two pins off before the build (h and i2) moved the gate trunk and cost 20 ps of insertion.
That is one of the plan's asks left undone: the tree builder still makes the chains, and the tree stage, not the ECO, removes them.
The ECO no longer edits the clock network, and the test muxes (AO21x2) and the gates (ICGx5) are sized before the tree.

tree-1
------

tree-1 is the tree stage of the working state on place-7, with the clock wire model set to the mean of M4 and M5 (clocks now route on M4 to M7):

::

   clock     region   sinks  earliest    latest    skew  max slew
   clk_cfg   all       1157     349.0     390.9    41.9      36.7
   clk_core  link0     2243     314.9     343.7    28.8      28.4
   clk_core  link1     2243     318.2     343.6    25.3      28.1
   clk_core  link2     2243     301.6     343.6    42.0      45.1
   clk_core  common    1938     303.8     322.8    18.9      24.5
   clk_core  rest       987     281.1     342.9    61.8      47.0
   clk_core  all       9654     281.1     343.7    62.6      47.0
   clk_phy2  all        139     235.9     277.1    41.2      28.0

The tree stage's aims were at most 330 ps of insertion and 60 ps of skew at SS on the estimate, so that routing leaves room under 350 and 80.
tree-1 misses both, by 13.7 and 2.6 ps.
Every region ends near 343 ps, four buffer levels below a gate at 158 to 175 ps, and the ungated group spans 62 ps by itself, so a lower insertion needs a faster trunk (k2 pointed that way) rather than balancing.

groute-5
--------

groute-5 took tree-1 through the new hold sessions (FF and TT in functional mode, SS, TT and FF together in shift mode, each with a 15 ps margin) and global routing with clocks on M4 to M7 and slew and capacitance repaired with 20% margins.
It ran on the old netlist in a scratch folder, to judge the stages before the rebuild.

.. list-table::
   :header-rows: 1

   * - step
     - endpoints below the margin
     - worst hold before, ps
     - hold buffers
   * - tree stage, SS, func
     - 311
     - n/a
     - 304 (at a 25 ps margin)
   * - FF, func
     - 3,342
     - -20.0
     - 4,050
   * - TT, func
     - 0
     - n/a
     - 0
   * - SS, TT, FF, shift
     - 169
     - -71.1 (``u_phy2/port_event[6]``, an input port path)
     - 401

At global routing the overflow was 0 (23.2% of M2 to M7), setup slack 0 after 16 endpoints were repaired, hold +21.2 ps at SS, and the clock report read ``clk_core`` 284.8 to 352.0 ps (67.2 ps of skew), ``clk_cfg`` 355.1 to 402.7 ps and at most 69.4 ps of pin slew at SS.
The slew report still listed the ``test_mode`` net at up to 603 ps, because its case analysis kept it out of the repair: the repair now lifts it (``repair_slew_and_cap`` in ``flow/common.tcl``).

Rebuild on the fixed RTL: place-8 to groute-6
----------------------------------------------

The flow of ``f3c7487`` was run from synthesis on the RTL of ``60e77ec`` (86,872 cells, 53.1% starting utilization in the fixed outline, 55.1% placed, every pin on track).
The tree stage (cts-5) read ``clk_core`` 297.7 to 352.6 ps with 54.9 ps of skew at SS on the estimate, ``clk_cfg`` 322.1 to 393.6 ps, and at most 52.3 ps of pin slew.
Hold repair took 76 buffers at SS, 4,046 at FF and none at TT in functional mode, and 475 in shift mode (worst -34.7 ps before).
At global routing (groute-6) the clock report read:

::

   clock     region   sinks  earliest    latest    skew  max slew
   clk_cfg   all       1157     328.9     405.6    76.6      79.6
   clk_core  link0     2244     318.8     344.7    25.9      31.9
   clk_core  link1     2244     327.5     346.5    18.9      28.9
   clk_core  link2     2244     309.9     349.1    39.2      50.5
   clk_core  common    2070     304.4     327.1    22.6      31.1
   clk_core  rest       987     307.2     366.3    59.1      72.3
   clk_core  all       9789     304.4     366.3    61.9      72.3
   clk_phy2  all        139     196.9     204.8     7.9      33.9

Setup was met after 16 endpoints were repaired (-99.4 ps before), hold at SS was +17.3 ps, and the overflow was 0 (23.5% of M2 to M7).
The ungated group's latest sink moved from 352.6 ps at the tree stage to 366.3 ps on the global routes, so the 350 ps limit is likely to be missed again after routing unless the ECO or a faster trunk recovers it.
route-5 then routed groute-6 to 0 markers after 18 passes (34,658 after the first), in 1 h 47 min at 12 threads with a 34.2 GB peak, and the router warned of no port pin off its grid.
Fourteen pins stayed over the 320 ps slew limit: all are loads of one tie cell (``bs_rd_data[18]``, 71 loads), a net that slew repair leaves alone; the ECO of the time then gave each tie load a cell of its own, and the global placement stage does so now.

On route-5's extraction the tree came out faster than on the global routes.
The project's clock check (``flow/checks/clock_tree.tcl`` at SS with route-5's SPEF) read:

::

   SS clk_core link0   2240 flops  4 SRAMs   latency   289.4 to   314.3 ps   skew   24.9 ps
   SS clk_core link1   2240 flops  4 SRAMs   latency   300.5 to   321.7 ps   skew   21.2 ps
   SS clk_core link2   2240 flops  4 SRAMs   latency   284.1 to   320.3 ps   skew   36.2 ps
   SS clk_core common  2070 flops  0 SRAMs   latency   277.4 to   302.9 ps   skew   25.4 ps
   SS clk_core rest     983 flops  4 SRAMs   latency   292.5 to   336.7 ps   skew   44.3 ps
   SS clk_core insertion delay ps                      336.7   limit <= 350.0     pass
   SS clk_core skew ps                                  59.3   limit <= 80.0      pass
   SS clk_cfg insertion delay ps                       376.9   limit <= 420.0     pass
   SS clk_cfg skew ps                                   78.3   limit <= 80.0      pass

So the global routes' estimate put the latest sink 29.6 ps too late, and the insertion limit holds on route-5 with 13.3 ps to spare.
``clk_cfg``'s skew has 1.7 ps to spare, and its latest sinks are the ``u_registers`` banks whose leaf buffers stand 30 um away (ECO on the routed database, section eco-11 on route-5).

The layout of signoff-6
-----------------------

The layout of signoff-6 is route-5 with the ECO's first two rounds (eco-13 and eco-14) and the Vt stage.
The project's clock check on the sign-off run's SPEF (signoff-6, ``flow/checks/clock_tree.tcl``):

::

   SS gate output u_clocks/u_gate_cfg.u_icg ps         149.3
   SS gate output u_clocks/u_gate_common.u_icg ps        140.6
   SS gate output u_clocks/u_gate_link0.u_icg ps        147.5
   SS gate output u_clocks/u_gate_link1.u_icg ps        157.3
   SS gate output u_clocks/u_gate_link2.u_icg ps        172.1
   SS clk_core link0   2240 flops  4 SRAMs   latency   289.4 to   314.3 ps   skew   24.8 ps
   SS clk_core link1   2240 flops  4 SRAMs   latency   298.0 to   319.4 ps   skew   21.3 ps
   SS clk_core link2   2240 flops  4 SRAMs   latency   310.1 to   346.3 ps   skew   36.2 ps
   SS clk_core common  2070 flops  0 SRAMs   latency   277.7 to   303.2 ps   skew   25.6 ps
   SS clk_core rest     983 flops  4 SRAMs   latency   292.6 to   322.7 ps   skew   30.1 ps
   SS clk_core insertion delay ps                      346.3   limit <= 350.0     pass
   SS clk_core skew ps                                  68.7   limit <= 80.0      pass
   SS clk_cfg  rest    1157 flops  0 SRAMs   latency   296.7 to   394.9 ps   skew   98.3 ps
   SS clk_cfg insertion delay ps                       394.9   limit <= 420.0     pass
   SS clk_cfg skew ps                                   98.3   limit <= 80.0      MISS
   SS clk_phy0 rest     139 flops  0 SRAMs   latency   101.6 to   105.0 ps   skew    3.4 ps
   SS clk_phy1 rest     139 flops  0 SRAMs   latency   122.8 to   126.9 ps   skew    4.2 ps
   SS clk_phy2 rest     139 flops  0 SRAMs   latency   193.8 to   201.7 ps   skew    7.9 ps
   TT clk_core insertion delay ps                      266.2   limit <= 350.0     pass
   TT clk_core skew ps                                  62.9   limit <= 80.0      pass
   TT clk_cfg  rest    1157 flops  0 SRAMs   latency   222.4 to   305.9 ps   skew   83.5 ps
   TT clk_cfg skew ps                                   83.5   limit <= 80.0      MISS

``clk_core`` meets both limits at SS, with link2 latest: its gate output is 172.1 ps, 24.6 ps after link0's, since the gate's clock input now takes a BUFx16f half way along its 141 um trunk net (eco-13).
``clk_cfg`` misses its skew limit at SS and TT.
Its two earliest sinks, one on a far buffer of a single sink and one on a trunk net, arrive at 296.7 and 300.8 ps at SS, and the next at 325 ps; its latest are leaves of ``u_registers`` whose parent nets the ECO's first round routed again.
That round's cut-wire workaround took up 31 clock nets with a wire end on a GCell line inside a pin, ``clk_cfg``'s trunk nets ``clknet_1_1_0`` and ``clknet_2_2_0`` among them, and its resized leaves' parent nets lost their wires too; after routing, ``clkbuf_far_1``, which the ECO never edited, read 408.7 ps where route-5 had 367.9 ps (ECO on the routed database, eco-13 on route-5).
The Vt stage's SLVT ``clkbuf_far_1`` brought it to 394.9 ps.
A ``clk_cfg`` tree with room under 80 ps at the tree stage, and a first ECO round that keeps clock nets' wires as the second round does, were the next steps named here; neither was run. A third ECO round that moves the outlying sinks was run instead (next section).

The final layout (signoff-7)
----------------------------

The final layout is route-5 with the ECO's three rounds (eco-13, eco-14 and eco-15) and the Vt stage.
eco-15 moved the seven ``clk_cfg`` sinks that lay outside the 55 ps window holding the rest onto leaves near them and removed the clock buffers that this and the tree stage's far buffers had left without a load (ECO on the routed database, eco-15).
The project's clock check on the sign-off run's SPEF (signoff-7, ``flow/checks/clock_tree.tcl``):

::

   SS gate output u_clocks/u_gate_cfg.u_icg ps         149.6
   SS gate output u_clocks/u_gate_common.u_icg ps        140.7
   SS gate output u_clocks/u_gate_link0.u_icg ps        147.6
   SS gate output u_clocks/u_gate_link1.u_icg ps        157.5
   SS gate output u_clocks/u_gate_link2.u_icg ps        172.6
   SS clk_core link0   2240 flops  4 SRAMs   latency   289.5 to   314.4 ps   skew   24.8 ps
   SS clk_core link1   2240 flops  4 SRAMs   latency   298.2 to   319.6 ps   skew   21.3 ps
   SS clk_core link2   2240 flops  4 SRAMs   latency   310.6 to   346.8 ps   skew   36.2 ps
   SS clk_core common  2070 flops  0 SRAMs   latency   277.9 to   303.5 ps   skew   25.6 ps
   SS clk_core rest     983 flops  4 SRAMs   latency   293.6 to   323.4 ps   skew   29.8 ps
   SS clk_core insertion delay ps                      346.8   limit <= 350.0     pass
   SS clk_core skew ps                                  68.9   limit <= 80.0      pass
   SS clk_cfg  rest    1157 flops  0 SRAMs   latency   323.6 to   363.8 ps   skew   40.2 ps
   SS clk_cfg insertion delay ps                       363.8   limit <= 420.0     pass
   SS clk_cfg skew ps                                   40.2   limit <= 80.0      pass
   SS clk_phy0 rest     139 flops  0 SRAMs   latency   101.6 to   105.0 ps   skew    3.4 ps
   SS clk_phy1 rest     139 flops  0 SRAMs   latency   122.3 to   126.8 ps   skew    4.5 ps
   SS clk_phy2 rest     139 flops  0 SRAMs   latency   193.9 to   201.7 ps   skew    7.9 ps
   TT clk_core link0   2240 flops  4 SRAMs   latency   213.7 to   232.3 ps   skew   18.6 ps
   TT clk_core link1   2240 flops  4 SRAMs   latency   221.3 to   238.7 ps   skew   17.4 ps
   TT clk_core link2   2240 flops  4 SRAMs   latency   236.3 to   266.5 ps   skew   30.3 ps
   TT clk_core common  2070 flops  0 SRAMs   latency   203.4 to   224.8 ps   skew   21.3 ps
   TT clk_core rest     983 flops  4 SRAMs   latency   217.5 to   243.0 ps   skew   25.5 ps
   TT clk_core insertion delay ps                      266.5   limit <= 350.0     pass
   TT clk_core skew ps                                  63.1   limit <= 80.0      pass
   TT clk_cfg  rest    1157 flops  0 SRAMs   latency   241.4 to   274.8 ps   skew   33.5 ps
   TT clk_cfg skew ps                                   33.5   limit <= 80.0      pass
   FF clk_core link0   2240 flops  4 SRAMs   latency   170.8 to   186.5 ps   skew   15.7 ps
   FF clk_core link1   2240 flops  4 SRAMs   latency   178.5 to   194.0 ps   skew   15.5 ps
   FF clk_core link2   2240 flops  4 SRAMs   latency   193.9 to   221.7 ps   skew   27.8 ps
   FF clk_core common  2070 flops  0 SRAMs   latency   161.5 to   180.9 ps   skew   19.4 ps
   FF clk_core rest     983 flops  4 SRAMs   latency   174.9 to   198.6 ps   skew   23.7 ps
   FF clk_core insertion delay ps                      221.7   limit <= 350.0     pass
   FF clk_core skew ps                                  60.2   limit <= 80.0      pass
   FF clk_cfg  rest    1157 flops  0 SRAMs   latency   194.1 to   227.4 ps   skew   33.4 ps
   FF clk_cfg skew ps                                   33.4   limit <= 80.0      pass

Both domains meet their limits at every corner.
``clk_core`` has 3.2 ps of its insertion limit to spare at SS, with link2 latest: its gate output is 172.6 ps, 25.0 ps after link0's, since the gate's clock input takes a BUFx16f half way along its 141 um trunk net (eco-13).
``clk_cfg``'s latest sink is now the single sink of ``clkbuf_far_3`` at 363.8 ps, and its earliest the single sink of ``clkbuf_eco_near_18762``, a buffer of the first ECO round, at 323.6 ps (scratch probe of eco-15's extraction, whose range equals the check's).

What was not done
-----------------

- The trials read the placement estimate only. None of them was routed.
- cts-5's latest ``clk_core`` sinks (348 to 353 ps on the estimate, 336.7 ps on route-5's extraction) are the core-side registers of ``u_phy0`` and ``u_clocks`` in the north-west corner, at x = 6 to 9 um and y = 176 to 189 um, on three leaves of the ungated tree about 100 um from its root; its earliest (302 ps) are ``u_status`` registers near the status banks. A trial on cts-5's placement that moved the six ungated leaves latest above 345 ps one level up, onto their parent's input net, made the group worse (299.3 to 367.3 ps), because that net then drove six more buffers about 100 um away. A branch buffer of their own, placed near them and fed from higher in the trunk, is the next step for the insertion limit, and was not tried.
- k2's lost link1 clock was not looked into.
