Full sign-off of the final layout (signoff-7)
==============================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7 THREADS=4`` from a clean clone of commit ``f56e7cf``, with its ``build/`` linked to the build cache.
The cache held the flow of commit ``5830039`` built up to the GDS (route-5, the ECO's rounds eco-13, eco-14 and eco-15, the Vt stage, the ECO check, the final stage), so every stage's stamp matched and the run went straight to ``signoff run signoff/cae.toml``; ``f56e7cf`` changes only documents and ``signoff/pending``.
The command ran from about 11:25 to 12:47 on 2026-12-26, beside release-2 on copies of the same files (Release runs of the sign-off command), and ``runs/signoff.csv`` is its record.

Verdict
-------

::

   SIGNOFF PASS cae: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks (``make own-checks``) passed on the same database and on the run's SPEF, so every target of the requirements that the sign-off command and the own checks measure is met on this layout.

Worst paths per mode and corner
-------------------------------

The sign-off command's own lines (``report.json``), slack in ns:

::

   setup/func/SS    pass  0.042864  u_clocks/g_link[1].state[1]/QN to u_common/u_builder.g_link[1].drops[31]/D
   setup/func/TT    pass  0.2512    desc_ready to u_common/u_builder.set_number[22]/D
   setup/func/FF    pass  0.35148   desc_ready to u_common/u_builder.g_link[1].previous_station[18]/D
   hold/func/SS     pass  0.022852  u_registers/g_link[0].g_edca[4].fields[12]/QN to u_registers/g_link[0].g_edca[7].fields[18]/SI
   hold/func/TT     pass  0.012838  u_link2/u_edca.arm_txop_reg[1]/QN to u_link2/u_sweep.sweep_skip[26]/SI
   hold/func/FF     pass  0.003127  u_status/g_bank[1].g_lane[2].push_data[0]/QN to u_link2/status_data[15]/D
   setup/shift/SS   pass  4.393     scan_lockup_15_1/Q to u_clocks/g_phy_rst[0].u_sync_phy_rst.stage[0]/SI
   hold/shift/SS    pass  0.022852  u_registers/g_link[0].g_edca[4].fields[12]/QN to u_registers/g_link[0].g_edca[7].fields[18]/SI
   hold/shift/TT    pass  0.012838  u_link2/u_edca.arm_txop_reg[1]/QN to u_link2/u_sweep.sweep_skip[26]/SI
   hold/shift/FF    pass  0.003127  u_status/g_bank[1].g_lane[2].push_data[0]/QN to u_link2/status_data[15]/D
   output_hold/func/FF  pass  0.035902  u_common/u_builder.desc_ac[1]/QN to desc_data[121]

signoff-6's worst hold path at FF ended at ``u_registers/g_link[0].g_edca[2].fields[9]``, a sink of the removed ``clkbuf_far_1``; eco-15 moved it onto ``clknet_far_16``, whose sinks arrive earlier, and that path left the worst list.
Port skew passed at every corner: 24.8 ps worst on ``clk_core``'s 526 port registers at SS against 62.5 ps, and 21.6 ps on ``clk_cfg``'s 1,091 against 125 ps (signoff-6: 49.8 ps).
The worst clock pin slew at TT is 43.2 ps on 11,355 pins against 60 ps.

Slew and capacitance
--------------------

No pin is over the 320 ps slew limit in either mode at any corner.
The worst are ``u_common/_18550_/A2`` at 271.7 ps at SS and ``u_phy1/tx_count_reg[18]/SE`` at 253.9 and 267.3 ps at TT and FF, as in signoff-6; the worst capacitance is 17.79 fF of 23.04 at FF.

Clock latency and skew per region
---------------------------------

The project's clock check on the run's SPEF (``flow/checks/clock_tree.tcl``) is given in full in the clock tree record (Clock tree design, The final layout).

.. list-table::
   :header-rows: 1

   * - clock
     - SS insertion, skew
     - TT insertion, skew
     - FF insertion, skew
   * - ``clk_core``
     - 346.8 ps, 68.9 ps
     - 266.5 ps, 63.1 ps
     - 221.7 ps, 60.2 ps
   * - ``clk_cfg``
     - 363.8 ps, 40.2 ps
     - 274.8 ps, 33.5 ps
     - 227.4 ps, 33.4 ps

``clk_cfg`` went from 296.7 to 394.9 ps at SS in signoff-6 to 323.6 to 363.8 ps here, since eco-15 moved its seven sinks outside the 55 ps window onto leaves near them (ECO on the routed database, eco-15).

Power, IR drop and layout
-------------------------

- Power at 800 MHz on the workload, TT: 132.9 mW, of which 108.6 mW in the SRAMs (the specification's estimates) and 12.8 mW in the clock network.
- Static IR drop: VDD 1.10% (7.68 mV), VSS 1.00% (7.0 mV), both at ``u_status/g_bank[1].u_bank.u_ram``, against 3%, with ideal supplies at the M9 pin shapes.
- Routing: 0 opens of 87,614 signal nets, 0 shorts and 0 rule violations; the GDS holds every wire, via and cell of the database; the DRC deck ran 258 rules and passed; LVS passed (metal traced to the cells' pins, SRAMs as black boxes, no device extracted).
- 87,668 placed cells (19 fewer than signoff-6), cell area 12,105.1 um2, 627,639 um of wire.
- Bench 18 of 18 items, mutants 26 of 30 (20 of 20 in control logic), coverage 99.3% of lines and 98.7% of branches.

Own checks
----------

``make own-checks``, run by ``make signoff`` after the command, on the same database and on the run's SPEF:

::

   clock_tree: PASS                 SS, TT and FF (clk_core 68.9 ps, clk_cfg 40.2 ps of skew at SS)
   slvt_share: PASS                 0.07% (57 SLVT, 10 RVT of 87,668 cells)
   utilization: PASS                57.48% over the L
   scan_chains: PASS                709 to 710 flops a chain, 8 lock-up latches
   scan_shift: PASS                 11,347 flops shifted, 0 wrong bits
   four_state rtl: PASS, four_state netlist: PASS
   clock_slew: PASS (no limit in mode func), PASS (no limit in mode shift)
   pin_tracks: PASS                 0 of 491 signal pin boxes off track

Release run
-----------

release-2 ran ``signoff run signoff/cae.toml --release`` on copies of this run's database, GDS and netlist, side by side with it, and ended in ``SIGNOFF PASS`` with 29 groups passed (Release runs of the sign-off command).
