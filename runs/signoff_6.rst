Full sign-off of the final layout (signoff-6)
==============================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` from a clean clone of commit ``9295304``, with its ``build/`` linked to the build cache.
Every stage's stamp matched the flow of commit ``715f1e5``, which signoff-5 had just built in the same cache (route-5, the ECO's first round eco-13, its second round eco-14, the Vt stage, the ECO check, the final stage and the GDS), so the run went straight to ``signoff run signoff/cae.toml``.
The command ran from 06:09 to 07:12 (the RTL comparison took 63 minutes of it, beside a CI dry run on the same machine), and ``runs/signoff.csv`` is its record.
signoff-5 had failed electrical only on the pending row of the slew misses, which eco-14 had removed, and was stopped; commit ``9295304`` takes that row and the two ``clk_core`` rows out, and changes nothing that a stage reads.

Verdict
-------

::

   SIGNOFF PASS cae: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks (``make own-checks``, run on the same database and on signoff-6's SPEF) passed all but the clock check, which misses ``clk_cfg`` skew at SS and TT, a row of ``signoff/pending``.
``make signoff`` therefore exits 1, as its Makefile intends.

Worst paths per mode and corner
-------------------------------

The sign-off command's own lines (``report.json``), slack in ns:

::

   setup/func/SS    pass  0.043417  u_clocks/g_link[1].state[1]/QN to u_common/u_builder.g_link[1].drops[31]/D
   setup/func/TT    pass  0.25007   desc_ready to u_common/u_builder.set_number[22]/D
   setup/func/FF    pass  0.35201   desc_ready to u_common/u_builder.g_link[1].previous_station[18]/D
   hold/func/SS     pass  0.023853  u_link2/u_edca.arm_txop_reg[1]/QN to u_link2/u_sweep.sweep_skip[26]/SI
   hold/func/TT     pass  0.01284   u_link2/u_edca.arm_txop_reg[1]/QN to u_link2/u_sweep.sweep_skip[26]/SI
   hold/func/FF     pass  0.003043  u_registers/write_data[9]/QN to u_registers/g_link[0].g_edca[2].fields[9]/D
   setup/shift/SS   pass  4.3933    scan_lockup_15_1/Q to u_clocks/g_phy_rst[0].u_sync_phy_rst.stage[0]/SI
   hold/shift/SS    pass  0.023853  u_link2/u_edca.arm_txop_reg[1]/QN to u_link2/u_sweep.sweep_skip[26]/SI
   hold/shift/TT    pass  0.01284   u_link2/u_edca.arm_txop_reg[1]/QN to u_link2/u_sweep.sweep_skip[26]/SI
   hold/shift/FF    pass  0.003043  u_registers/write_data[9]/QN to u_registers/g_link[0].g_edca[2].fields[9]/D
   output_hold/func/FF  pass  0.035716  u_common/u_builder.desc_ac[1]/QN to desc_data[121]
   min_period/func/SS   pass  1.093   u_link0/u_bank0.u_ram/clk

Port skew passed at every corner (worst 24.8 ps on ``clk_core``'s 526 port registers at SS against 62.5 ps, 49.8 ps on ``clk_cfg``'s 1,091 against 125 ps), and the worst clock pin slew at TT is 43.2 ps on 11,355 pins against 60 ps.

Slew and capacitance
--------------------

No pin is over the 320 ps slew limit in either mode at any corner (signoff-3: 56, 4 and 2 at SS, TT and FF).
The worst are ``u_common/_18550_/A2`` at 271.7 ps at SS and ``u_phy1/tx_count_reg[18]/SE`` at 253.9 and 267.3 ps at TT and FF.
eco-13 sized up the weak drivers of 43 slow nets and eco-14 gathered the far loads of scan_en's last long nets onto one buffer each (ECO on the routed database, eco-13 and eco-14).

Clock latency and skew per region
---------------------------------

The project's clock check on the run's SPEF (``flow/checks/clock_tree.tcl``) is given in full in the clock tree record (Clock tree design, The final layout).
``clk_core`` met its limits at every corner (346.3 ps and 68.7 ps at SS, 266.2 and 62.9 at TT, 221.2 and 59.9 at FF).
``clk_cfg`` missed its skew limit at SS (98.3 ps, 296.7 to 394.9 ps) and at TT (83.5 ps), and met it at FF (75.6 ps); its insertion is 394.9 ps against 420.

Power, IR drop and layout
-------------------------

- Power at 800 MHz on the workload, TT: 133.0 mW, of which 108.6 mW in the SRAMs (the specification's estimates) and 12.8 mW in the clock network.
- Static IR drop: VDD 1.10% (7.68 mV), VSS 1.00% (7.0 mV), both at ``u_status/g_bank[1].u_bank.u_ram``, against 3%, with ideal supplies at the M9 pin shapes.
- Routing: 0 opens of 87,625 signal nets, 0 shorts and 0 rule violations; the GDS holds every wire, via and cell of the database; the DRC deck ran 258 rules on 116 of 576 windows and passed; LVS passed (metal traced to the cells' pins, SRAMs as black boxes, no device extracted).
- 87,687 placed cells, cell area 12,108.3 um2, 627,788 um of wire.
- Bench 18 of 18 items, mutants 26 of 30 (20 of 20 in control logic), coverage 99.3% of lines and 98.7% of branches.

Own checks
----------

::

   clock_tree: FAIL (1 misses)      SS, clk_cfg skew 98.3 ps
   clock_tree: FAIL (1 misses)      TT, clk_cfg skew 83.5 ps
   clock_tree: PASS                 FF
   slvt_share: PASS                 0.07%
   utilization: PASS                57.49% over the L
   scan_chains: PASS
   scan_shift: PASS                 11,347 flops shifted
   four_state rtl: PASS, four_state netlist: PASS
   clock_slew: PASS (no limit in mode func), PASS (no limit in mode shift)
   pin_tracks: PASS

These figures come first from ``make own-checks`` on the same database and SPEF with its output in a scratch folder, run while the command was still on its last groups; signoff-6's own ``make own-checks``, after the command, gave the same results and figures.

``make views`` of signoff-6 was still running when these records were written. The views' figures in the records are those of views-6, built by ``make views`` from the same final database (Hand-off views, Views of the final layout).

Release run
-----------

``signoff run signoff/cae.toml --release --out build/signoff/release -j 8`` was started on the same clone at 07:12, after the verdict, beside signoff-6's own checks and views, and was ended before its verdict so that the machine was free for CI.
release-1 ran the release bars again on copies of the same database, GDS and netlist and ended in ``SIGNOFF PASS`` with 29 groups passed (Release runs of the sign-off command).
