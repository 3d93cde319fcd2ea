Own sign-off checks
===================

The sign-off command does not measure the clock trunk per region, the SLVT share, utilization over the L, the scan chains or the netlist's behaviour in shift and after reset.
We cover these with seven scripts under ``flow/checks/``, run from ``flow/checks.mk``.
Each script prints one line per figure and a last line ``NAME: PASS`` or ``NAME: FAIL``.
It exits 1 on a miss and 2 when it cannot run, so a missing file or tool, a report line that it cannot parse, an unexpected simulator line or a time-out (30 minutes) fails the check.

.. list-table::
   :header-rows: 1

   * - check
     - script
     - make target
     - limit
   * - clock insertion delay and skew
     - ``clock_tree.tcl``
     - ``check-clock-tree``
     - ``clk_core`` 350 ps, ``clk_cfg`` 420 ps, skew 80 ps in every domain
   * - SLVT share
     - ``slvt_share.tcl``
     - ``check-slvt-share``
     - 25% of standard cells
   * - utilization over the L
     - ``utilization.tcl``
     - ``check-utilization``
     - ``UTILIZATION_RANGE`` of ``flow/config.mk`` (50% to 60%)
   * - scan chain structure
     - ``scan_chains.tcl``
     - ``check-scan-chains``
     - 16 chains, every scan flop on one, longest at most 1.10 times the shortest, no chain ending on a synchronizer's first stage
   * - scan shift simulation
     - ``scan_shift.py``
     - ``check-scan-shift``
     - no wrong bit at any ``scan_out``
   * - four-state reset simulation
     - ``four_state.py``
     - ``check-four-state``
     - no control output X or Z in the 200 ``clk_core`` cycles after reset
   * - clock-path slew
     - ``clock_slew.tcl``
     - ``check-clock-slew``
     - the SDC's ``set_max_transition -clock_path``, if it sets one

``make own-checks`` runs all seven on ``FINAL_DB`` (default ``build/flow/final.odb``) and ``FINAL_V`` (default ``build/flow/final.v``) and fails if any fails.
``make checks-bad`` runs each on its bad input from ``tests/cases/checks/`` and fails unless each reports a miss.
A bad input that makes a check unable to run does not count as a miss.

Clock tree
----------

The clock check runs one OpenROAD session per corner (SS, TT and FF), because with several corners loaded a generated clock's latency mixes them.
Each session reads:

- the kit's AO, INVBUF, OA, SEQ and SIMPLE Liberty groups in LVT, RVT and SLVT at that corner,
- the fakeram Liberty, which has one typical view and is read at every corner,
- the sign-off run's SPEF (``build/signoff/cae/parasitics/CORNER.spef``) when it is newer than the database, or else a SPEF that ``extract.tcl`` writes from the routed database with the platform's ``rcx_patterns.rules``,
- ``constraints/cae_func.sdc`` after ``set ::clock_tree_built 1``, so that clocks are propagated and the 5% cell and net derates apply.

The SDC's 10% macro derate is read with it.
It acts on the macros' own arcs, and the arrival at an SRAM clock pin is built by the cells and wires ahead of it, so no figure of this check depends on the derate.

The sinks are the ``CLK`` pin of every flop, the ``clk`` pin of each of the 16 SRAMs and, since ``d7cc9e7``, the ``CLK`` pin of each of the 8 scan lock-up latches.
Clock gates are left out.
A sink's latency is the late arrival of the rising edge, and skew is the spread of those latencies over a domain, across all its regions, latches included.
The latency limits hold for ``clk_core`` and ``clk_cfg`` over the flops and SRAM pins, which the specification names; the latches' latencies are printed beside them.
Until ``d7cc9e7`` the lock-up latches were left out of the skew too, although they are clocked sinks of their domain's tree; on both releases' final layouts the correction changes no figure (runs, Release 1.1 from an empty build folder, Clock figures).
The skew limit holds in every domain, ``clk_phy0`` to ``clk_phy2`` included.
Figures are printed per region (``u_link0/``, ``u_link1/``, ``u_link2/``, ``u_common/``, and the rest), together with the arrival at each clock gate's output.
The check also fails when a connected driver has no parasitics, or when a sink has no clock or more than one.

Other checks
------------

- SLVT share counts instances whose master ends in ``_ASAP7_75t_SL`` over all standard cells, with taps, fillers and decaps (LEF classes ``CORE WELLTAP`` and ``CORE SPACER``) left out.
- Utilization divides standard cells, taps and macros by the die box less the notch, which is the hard placement blockage at the die's north-east corner as ``flow/check_floorplan.tcl`` finds it. Fillers and decaps are not counted. The figure is reported against the placement target range.
- Scan chains are traced backwards from each ``scan_out[i]`` through SDFH (``QN`` to ``SI``), ``scan_lockup_*`` latches (``Q`` to ``D``), and buffers and inverters, to ``scan_in[i]``. A synchronizer's first stage is a flop named ``u_*sync*.stage[0]`` (the flops of ``cae_sync``), and the check stops if it finds none. It also fails when an SE pin does not reach ``scan_en`` through buffers.
- The scan shift simulation runs the final netlist in Icarus with ``test_mode`` and ``scan_en`` at 1, resets released and ``clk_core`` at 100 MHz. Each chain gets 0011 four times, five ones and a zero as a marker, its index with each bit sent as the bit and its inverse, and 0011 again. The marker gives the chain's length as seen, and every bit after it is compared, inverted when the length is odd. The lengths must add up to the SDFH count of the netlist.
- The four-state simulation holds ``rst_phyN_n`` low for 12 ns and ``rst_core_n`` for 24 ns from time 0, the minimums of the interface note (Marmolada-CAE interface, Reset behaviour), with inputs idle. It then samples every output except ``desc_data`` and ``axi_rdata`` at each falling edge of ``clk_core`` for 200 cycles. It runs twice, with the core release moved by one ``clk_core`` cycle, so that both ``clk_cfg`` phases are seen. The RTL and the final netlist are both run.
- The clock slew check reads each mode's SDC with ``set_max_transition`` recorded. If no limit falls on a clock path, which includes a limit on clocks given without ``-clock_path`` or ``-data_path``, it says so and passes. Otherwise it reads the slew at every pin that carries a clock (ports, buffers, gates, muxes and clock pins) at each corner, against the tightest limit of the clocks that reach the pin.

Simulation models
~~~~~~~~~~~~~~~~~

Both simulations use run-time copies of the platform's Verilog models in ``build/checks/kit/``.

- The standard-cell models exist as RVT only, so each flavour is the same model under its own names.
- Flop and latch outputs get 10 ps of delay, so that a flop behind a deeper clock branch never takes its neighbour's new value in the same time step. Icarus gave the same result on the clock-tree netlist with and without it.
- The fakeram models OR each write into the old word, which is corrected, and their specify blocks, which Icarus cannot read, are removed.
- Taps, fillers and decaps get empty modules.

Verilator builds the kit's UDP flops, but in a first trial on three-flop chains, before the delay was added, it showed every chain two flops long, so both simulations run in Icarus.
Icarus took 4 minutes 14 seconds for the 825 shift cycles of the placed netlist and 5 minutes 19 seconds on the clock-tree netlist.

Runs
----

The checks ran on the working tree over commit ``1e7f717``.
Until the routed database exists, they read copies of the placed and clock-tree databases (``build/checks/place.odb`` and ``cts.odb``).
The netlist checks read netlists written from those databases with ``write_verilog``.
The clock check on ``cts.odb`` used placement estimates of the parasitics, which it reports as a miss, so its figures are estimates.

.. list-table::
   :header-rows: 1

   * - check
     - place.odb
     - cts.odb
   * - SLVT share
     - 0.00% of 76,471 cells, pass
     - 0.00% of 79,244 cells, pass
   * - utilization over the L
     - 54.51% (10,679 + 162 + 9,831 of 37,927 um2), pass
     - 55.67% (11,119 + 162 + 9,831 of 37,927 um2), pass
   * - scan chains
     - 688 to 689 flops, ratio 1.0015; chain 15 ends on a synchronizer's first stage, fail
     - the same, fail
   * - scan shift
     - lengths 688 and 689, no wrong bit, pass
     - the same, pass
   * - four-state, RTL
     - pass on both release edges
     - n/a
   * - four-state, netlist
     - 12 of 16 ``scan_out`` bits X in all 200 cycles, fail
     - the same 12 bits, fail
   * - clock slew
     - not run
     - no clock-path limit in ``func`` or ``shift``, pass
   * - clock tree (SS, TT, FF)
     - not meaningful, no tree
     - see below, estimate

The scan chain miss, from ``check-scan-chains`` on ``place.odb``::

   MISS: chain 15 ends on synchronizer first stage u_clocks/g_phy_rst[2].u_sync_phy_rst.stage[0]$_DFF_P_
   longest over shortest                              1.0015   limit <= 1.10      pass
   scan_chains: FAIL (1 misses)

The stitch keeps a flop right before the one whose D its QN drives, but a reset synchronizer stage drives the next through an inverter (SDFH has only ``QN``), so the pair is not seen and placement order put the first stage last on chain 15.

The four-state miss on the placed netlist, from ``check-four-state``::

   netlist release_edge 0 scan_out[1] unknown cycles      200 of 200   limit 0   MISS (first at cycle 1)
   netlist release_edge 0 scan_out[2] unknown cycles      200 of 200   limit 0   MISS (first at cycle 1)
   four_state netlist: FAIL (24 misses)

Each of those chains ends on a data flop that no reset clears (chain 1 ends on ``u_common/u_sorter.g_link[2].in_word[14]``), and with ``scan_en`` at 0 its X reaches ``scan_out``.
Every other control output is known from the first cycle after release.

The clock tree on ``cts.odb`` as rewritten after the divider gate was moved, with placement estimates:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk_core`` latency
     - ``clk_core`` skew
     - ``clk_cfg`` latency
     - ``clk_cfg`` skew
     - ``clk_phyN`` skew
   * - SS
     - 426.7 (miss)
     - 155.5 (miss)
     - 369.2
     - 69.6
     - 4.8 to 6.7
   * - TT
     - 342.6
     - 143.3 (miss)
     - 286.7
     - 62.0
     - 4.2 to 6.5
   * - FF
     - 297.1
     - 137.6 (miss)
     - 240.9
     - 57.9
     - 4.0 to 6.4

At SS the regions spread as follows (``check-clock-tree`` lines)::

   SS clk_core link0   2238 flops  4 SRAMs   latency   321.9 to   367.1 ps   skew   45.3 ps
   SS clk_core link1   2238 flops  4 SRAMs   latency   296.2 to   323.4 ps   skew   27.2 ps
   SS clk_core link2   2238 flops  4 SRAMs   latency   341.8 to   408.1 ps   skew   66.3 ps
   SS clk_core common  1752 flops  0 SRAMs   latency   271.1 to   324.3 ps   skew   53.2 ps
   SS clk_core rest     974 flops  4 SRAMs   latency   308.5 to   426.7 ps   skew  118.1 ps
   SS clk_core insertion delay ps                      426.7   limit <= 350.0     MISS
   latest: u_phy0/arm_drop_reg[14]$_SDFFE_PN0P_ in rest
   SS clk_core skew ps                                 155.5   limit <= 80.0      MISS

The regional gates' outputs arrive at 148 to 194 ps and the divider gate's at 131 ps.
The first ``cts.odb`` had the divider gate at 459 ps and ``clk_cfg`` at 697 ps at SS, which the rewritten database brought to 369 ps.

Bad inputs
----------

Each check was seen to fail on its input from ``tests/cases/checks/`` (``make checks-bad``):

.. list-table::
   :header-rows: 1

   * - check
     - bad input
   * - clock tree
     - ``clock/``: a small netlist with the names of ``cae``, built by ``make_db.tcl``, whose link0 branch has 1.5 kohm and 180 fF in ``late.spef``
   * - clock tree, lock-up latch
     - the same netlist with ``late.spef`` edited by ``clock/latch.sed``: the lock-up latch on ``clk_cfg`` gets 2 kohm and 100 fF on its own branch, and the target also fails unless the ``clk_cfg`` skew is among the misses (the check as it stood before ``d7cc9e7`` read 0.0 ps of ``clk_cfg`` skew on it and passed that domain)
   * - SLVT share
     - ``slvt_share/make_db.tcl``: three SLVT cells of eight
   * - utilization
     - ``utilization/make_db.tcl``: four cells in a 20 um L
   * - scan chains
     - ``scan_chains/make_db.tcl``: one chain of 14 flops against 10, one ending on ``u_phy0/u_arm_sync.stage[0]``, one flop on no chain
   * - scan shift
     - ``scan_shift/wrong_bits.v``: a stray inverter on chain 7 and SE tied low in chain 9
   * - four-state
     - ``four_state/unreset.v``: ``desc_valid`` from a register that no reset clears
   * - clock slew
     - ``clock/slew_limit.sdc``: a 60 ps clock-path limit on the same small netlist

The scripts' own lines::

   clock_tree on its bad input:
     SS clk_core insertion delay ps                      750.6   limit <= 350.0     MISS
     SS clk_core skew ps                                 707.5   limit <= 80.0      MISS
     clock_tree: FAIL (2 misses)
   clock_tree_latch on its bad input:
     SS clk_core insertion delay ps                      750.6   limit <= 350.0     MISS
     SS clk_core skew ps                                 707.5   limit <= 80.0      MISS
     SS clk_cfg skew ps                                  349.9   limit <= 80.0      MISS
     clock_tree: FAIL (3 misses)
   slvt_share on its bad input:
     SLVT share %                                        37.50   limit <= 25.0      MISS
     slvt_share: FAIL (1 misses)
   utilization on its bad input:
     utilization over the L %                             0.18   limit 50 to 60     MISS
     utilization: FAIL (1 misses)
   scan_chains on its bad input:
     MISS: chain 5 ends on synchronizer first stage u_phy0/u_arm_sync.stage[0]
     flops on no chain                                       1   limit 0            MISS
     longest over shortest                              1.4000   limit <= 1.10      MISS
     scan_chains: FAIL (3 misses)
   scan_shift on its bad input:
     chain  7  length     3  true        55 bits compared  wrong bits   55   limit 0   MISS (first at cycle 3)
     chain  9  no marker at scan_out[9] in 58 cycles   MISS
     flops shifted over all chains                      45   limit 48 (SDFH in the netlist)   MISS
     scan_shift: FAIL (3 misses)
   four_state on its bad input:
     bad release_edge 0 desc_valid unknown cycles           200 of 200   limit 0   MISS (first at cycle 1)
     bad release_edge 1 desc_valid unknown cycles           200 of 200   limit 0   MISS (first at cycle 1)
     four_state bad: FAIL (2 misses)
   clock_slew on its bad input:
     SS func clock pins over their limit                     4   limit 0            MISS
     clock_slew: FAIL (1 misses)

Open points
-----------

- The clock check has run on estimated parasitics only, and its figures from the routed database are still to come. On the clock-tree database ``clk_core`` misses 350 ps at SS, and its skew misses 80 ps at every corner.
- The extraction path (``extract.tcl``, then the SPEF read with its divider and the count of drivers without parasitics) has run end to end only on a small routed layout of the clock test netlist.
- The extraction in ``extract.tcl`` has no via resistance, as the rules hold none, so it reads a little early against the sign-off run's SPEF. The sign-off SPEF is used whenever it is newer than the database.
- The clock slew check measured slews only on the small bad input, since neither SDC sets a clock-path limit.
- The four-state run starts from X in every register and memory and holds inputs idle. It does not try random start states or traffic, which the sign-off command's gate simulation covers.
- The netlist's ``scan_out`` follows un-reset data flops in functional mode. Gating each ``scan_out`` with ``scan_en`` in the stitch would make it 0 there, as in the RTL, and ``scan_chains.tcl`` already accepts such a gate.
- The shift simulation has zero delay apart from the 10 ps on flop outputs, so it shows the chains' logic, not their hold margins.
- Synchronizer first stages are found by name. A stage renamed by synthesis would not be seen, although the check fails if it finds none at all.
- Every session reads the constraints as they stand in the working tree. One clock run stopped with STA-0341 while ``constraints/cae_func.sdc`` was being edited, and the check reported that as a failure.

Runs on place-7 and groute-4
----------------------------

The scan stitch now keeps a pair joined through one inverter together and gates each ``scan_out`` with ``scan_en`` (AND2x2), and the checks ran again on the databases of the second pass (``runs/route_pass.rst``).
The netlist checks read a netlist written from ``global_route.odb`` with ``write_verilog``, taps removed.

.. list-table::
   :header-rows: 1

   * - check
     - database
     - result
   * - scan chains
     - place-7
     - 700 to 701 flops in 16 chains, 8 lock-up latches, none of the 23 synchronizer first stages at a chain's end, pass
   * - scan shift
     - groute-4 netlist
     - 839 shift cycles, lengths 700 and 701, no wrong bit, 11,212 flops shifted, pass
   * - four-state, RTL and netlist
     - groute-4 netlist
     - no output unknown in 200 cycles on either release edge, the 16 ``scan_out`` bits included, pass
   * - clock tree (SS)
     - cts-4, placement estimate
     - ``clk_core`` 413 ps insertion and 124 ps skew (misses), ``clk_cfg`` 381 ps and 61 ps, PHY clocks 4 to 52 ps of skew
