Release 1.2 before the sign-off command (signoff-10)
====================================================

The run
-------

signoff-10 is ``make signoff SIGNOFF_FLAGS=--record`` in a clone of ``532b331`` whose ``build`` is route-7's build folder (``make databases`` at ``5f15784`` with the ECO settings of ``035315c``; runs, An unclocked region and an SLVT tree), started at 05:09 UTC with signoff 1.6d and 8 jobs.
``make databases`` took 16 s: every stamp matched, and only the run-time Liberty copies were written again from the kit's files, since the fresh clone renews their dates.
The sign-off command then ran from 05:09 to 07:55, the own checks to 08:00, and the views and their check to 08:20; ``make signoff`` took 191.7 minutes (``build/record/stages.txt``).
Summed over the run's own processes the memory peaked at 42.9 GiB at 07:06, while the faults check built its benches; the route7-timing run and signoff-9 had read about 19 and 38 GiB, so no router may share the machine with a full run.
From 07:30 the rtl check's probes below ran beside it (Yosys and the sign-off command's rtl check alone, at most 4 GB each).

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL cae (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, record
   figures: bench_sweep_cycles=512 bench_tx_latency_cycles=4 synth_cells=89088 die_area_um2=54925 core_area_um2=54672
            cell_area_um2=12434 wire_length_um=6.3138e+05 power_mw=135.48 period_ns=1.25 setup_slack_ns=0.023528
            hold_slack_ns=0.008184 timed_endpoints=60607 exceptions=12 excepted_endpoints=13411 max_delays_ns=18.333

Every group but ``rtl`` passed.
``make signoff`` ended with make's error for the ``signoff-release`` target (status 2), because the command ended with status 1; the own checks and the views check passed.
``--record`` wrote the run's figures to ``runs/signoff.csv`` although the verdict is a failure, and they are committed as this run's.

Figures read off ``build/signoff/cae/report.json``:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - signoff-10
   * - setup slack, worst (func, SS)
     - 0
     - +23.528 ps, ``u_clocks/u_sync_core_rst.stage[1]`` to ``u_link0/u_edca.lfsr[15]``
   * - hold slack, worst (FF, func and shift)
     - 0
     - +8.184 ps, ``u_common/u_builder.list_station[56]`` to the scan input of ``list_station[58]``
   * - clock pin slew, TT
     - 60 ps
     - 44.9 ps (0 of 11,673 pins over)
   * - port skew at port registers, SS
     - 62.5 ps (``clk_core``), 125 ps (``clk_cfg``)
     - 26.0 ps, 33.6 ps
   * - data slew and capacitance
     - Liberty limits
     - 0 pins over at any corner; worst slew 272 ps at SS against 320
   * - static IR drop
     - 3%
     - VDD 1.10%, VSS 1.00%
   * - power at 800 MHz, workload, TT
     - reported
     - 135.5 mW
   * - routing, DRC, LVS
     - 0
     - pass; 0 opens of 90,059 signal nets; the deck's 258 rules
   * - bench
     - all pass
     - 12 of 12 runs (18 of 18 items), and on the synthesized and final netlists from four starts each (24 of 24)
   * - mutants
     - 26 of 30, 14 of 20
     - 26 of 30, 20 of 20 (survivors 1, 3, 9 and 11, as on release 1.1)
   * - coverage
     - 90%
     - 99.357% of lines, 98.742% of branches
   * - faults of release 1.1 planted again
     - each caught
     - 9 of 9
   * - equivalence with the synthesized netlist
     - pass
     - 11,670 of 11,670 registers, 181 of 181 outputs, 1,072 of 1,072 macro inputs
   * - equivalence with the RTL (``rtl``)
     - pass
     - **fail**: 949 of 11,453 registers' next states reported as differing (below)
   * - cells
     - 144,000 at most (buffers and ties aside)
     - 78,275; 89,088 synthesized in the command's count; 12,434.5 um2 of cell area

Own checks and views
--------------------

``make own-checks`` ran on the run's own parasitics (``build/signoff/cae/parasitics``) and passed every check that it could judge:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - SS
     - TT
     - FF
   * - ``clk_core`` insertion
     - 350 ps
     - 318.6
     - 252.8
     - 217.7
   * - ``clk_core`` skew
     - 80 ps
     - 62.2
     - 57.2
     - 55.2
   * - ``clk_cfg`` insertion
     - 420 ps
     - 314.6
     - 247.7
     - 212.8
   * - ``clk_cfg`` skew
     - 80 ps
     - 59.1
     - 51.3
     - 47.9

The SLVT share is 1.90% (1,708 of 90,127 cells), utilization over the L 58.34%, the 16 chains hold 729 or 730 flops (ratio 1.0014, none ends on a synchronizer's first stage), the shift simulation moved all 11,665 scan flops through their chains with no wrong bit, the four-state simulation found no unknown output on the RTL or the final netlist after reset, and no signal pin box is off its track.
The clock slew check reported NOT CHECKED in both modes, because neither SDC sets a clock-path slew limit; the sign-off command's clocks group judges clock pin slew (44.9 ps at TT above).
The views, with a late and an early timing model per corner, were written again from the final database, and every read-back check passed (``views-check: PASS``).

The rtl check
-------------

The ``rtl`` group reads:

.. code-block:: text

   fail registers: 949 of 11453 registers' next states differ from the RTL: u_common.idle,
        u_common.u_builder.buffer_ac[0], u_common.u_builder.buffer_ac[10], ... and 944 more
   note: compared only with scan_en = 0, test_mode = 0
   note: 307 registers of the RTL have no partner: u_common.u_builder.set_number[6], ...
   note: 105 registers of the final netlist have no partner: scan_lockup_12_1, ...

Its ports, outputs (181 of 181), clocks, resets and macro inputs (1,072 of 1,072) pass.
The registers reported are mostly the builder's (list, buffer, count and grant registers, the set numbers and the round robin's ``last_served``), the ledger's per-link registers, and a few in the status merge and the PHY FIFOs.
The final netlist holds flops of every name that the note gives as without a partner: ``u_common/u_builder.set_number[0]`` to ``[23]`` are all there, as SDFHx1 flops, and the equiv check below proves each of them equal to its synthesized twin.

The same run's ``equiv`` group proves all 11,670 registers of the final netlist equal to the synthesized netlist, with the same inputs held (``scan_en`` and ``test_mode`` at 0), and the bench passes on both netlists.
So the synthesized netlist was judged against the RTL on its own: the command's rtl check alone (``--only rtl``, 4 jobs) on route-7's databases, each named as the final database in a copy of ``signoff/cae.toml``:

.. list-table::
   :header-rows: 1

   * - database of route-7
     - netlist
     - rtl check alone
   * - ``floorplan.odb``
     - the synthesized netlist, before any flop is swapped
     - pass: 36,797 compare points, 59 of them on 20,000 random cycles
   * - ``scan.odb``
     - every flop swapped for SDFH, chains not yet stitched
     - fail: 11,587 of 11,740 registers, and 20 macro inputs
   * - ``place.odb``
     - chains stitched, placed
     - fail: 938 of 11,601 registers
   * - ``cts_tree.odb``, ``route.odb``, ``final.odb``
     - clock tree, routed, final
     - fail: 938 of 11,601 registers each

The failure starts with the scan swap and then stays the same through the tree, routing and the three ECO rounds, while the equiv check proves each register's next state unchanged by those steps.
Yosys's Verilog reader and ``read_slang`` were proved to read the RTL alike over all 44,714 compare points of the whole block (``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct``), and a bounded check of ``cae_common`` from reset (``sat -seq 12`` on a miter) did not end within 40 minutes and decides nothing.
At ``d7a5c0c`` the item was listed in ``signoff/pending`` as a ``tool:`` row, with the rtl check on the floorplan database (``make rtl-prescan``, which passed with 59 of 36,797 points on random cycles) standing in.
That row was wrong, as the next section shows, and ``6e2520d`` removes it with its stand-in.

Two runs started beside signoff-10 were lost with the machine before they ended: the rtl check on a floorplan database synthesized from the RTL with ``ledger_close.patch`` applied (the stand-in's bad input), and the first ECO round on route-7's routed database without the take-up of cut wires (the DRT-1231 row tried again).
Neither result is known.

Cause: the builder's recoded state
----------------------------------

The build folder of route-7 was lost with the machine, so the trace ran on new builds of the same flow inputs, up to placement (4 threads), with the command's rtl check alone (``--only rtl``, 4 jobs) on each database.
Release 1.1's RTL came from ``0d7f9b9``, whose flow to placement is the same as release 1.2's.

.. list-table::
   :header-rows: 1

   * - RTL and database
     - rtl check alone
   * - release 1.2, ``scan.odb`` (SE and SI open)
     - fail: 11,587 of 11,740 registers, 20 macro inputs
   * - release 1.1, ``scan.odb`` (SE and SI open)
     - fail: 11,197 of 11,352 registers, 8 macro inputs
   * - release 1.2, ``place.odb``
     - fail: 938 of 11,601 registers, 292 RTL registers without a partner
   * - release 1.1, ``place.odb``
     - pass: 7 of 7 items, 54 of 35,840 points on random cycles
   * - release 1.2, ``scan.odb`` with the chains stitched and nothing else
     - fail: 937 of 11,601 registers
   * - release 1.2 synthesized with ``synth -nofsm``, ``place.odb``
     - pass: 7 of 7 items, 55 of 36,865 points on random cycles
   * - route-8 (``make databases`` at ``6e2520d``, the same ``place.odb``), ``hold.odb`` after the tree and hold repair
     - pass: 7 of 7 items, 55 of 36,865 points on random cycles

The unstitched scan database fails on both releases alike, because its SE pins are open and the held ``scan_en`` reaches none of them, so it tells nothing.
Once stitched, release 1.1 passes and release 1.2 fails, without placement or any buffer.
The two synthesized netlists hold the same flop names in ``cae_common``, and Yosys recodes the builder's state one-hot in both (``000 -> ----1``, ``100 -> ---1-``, ``010 -> --1--``, ``001 -> -1---``, ``011 -> 1----``).
The recoded machine has five flops, of which ``state[0]`` to ``state[2]`` carry the names of the RTL's three binary bits but not their meaning.
On release 1.2's stitched database the check reports exactly that:

.. code-block:: text

   differs registers u_common.u_builder.state[0]
   differs registers u_common.u_builder.state[1]
   differs registers u_common.u_builder.state[2]
   only in the final netlist: u_common.u_builder.state[3]
   only in the final netlist: u_common.u_builder.state[4]

The other registers of the list are mostly the builder's and the ledger's and those that they feed. Among them, ``set_number``, ``arm_used`` and ``previous_seen`` have flops of their names in both designs but no partner.
On release 1.1's placed database no builder register is among the points left unproved, so the check paired its recoded machine there; why it pairs release 1.1's and not release 1.2's, whose transitions mend 5 changed, was not traced inside the command.

The mend is in the flow: synthesis keeps the RTL's state encoding (``synth -nofsm``), so that every state flop has the name and meaning of an RTL bit.
That removes 14 flops (two in the builder, two in each sweep and two in each link's clock control) and 568 cells: 88,542 synthesized cells against 89,110.
On that netlist the rtl check passes at placement, which is where release 1.2's check first failed, and again after the clock tree and hold repair of route-8.
The layout is rebuilt from synthesis (route-8).

Not done
--------

- Release 1.2 is not signed off: signoff-10 failed the rtl check, and route-8 has not been judged.
- ``signoff run --release`` was not run on route-7.
