Full sign-off of the ECO's layout (signoff-2)
==============================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` from a clean clone of commit ``0f6979a``, with its ``build/`` linked to the build cache: every stage's stamp matched, so the run reused route-4, eco-9 and the final stage with the port wire, and went straight to ``signoff run signoff/cae.toml`` and the project's own checks.
The command ran from 10:51 to 11:52 (the RTL comparison took 61 minutes of it, DRC 48), and the own checks until 12:07.
``runs/signoff.csv`` is that run's record.

Verdict
-------

::

   SIGNOFF OPEN cae (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks then passed all but the clock check, whose two misses at SS are rows in ``signoff/pending``, so ``make signoff`` exited 1 as the Makefile intends (``make[1]: *** [flow/checks.mk:22: own-checks] Error 2``).

Worst paths per mode and corner
-------------------------------

The sign-off command's own lines (``report.json``), slack in ns:

::

   setup/func/SS    pass  0.006744  u_clocks/u_sync_core_rst.stage[1]/QN to u_link0/u_edca.lfsr[7]/D
   setup/func/TT    pass  0.24715   u_clocks/u_sync_core_rst.stage[1]/QN to u_link0/u_edca.lfsr[7]/D
   setup/func/FF    pass  0.36112   desc_ready to u_common/u_builder.set_number[15]/D
   hold/func/SS     pass  0.016228  u_registers/g_link[1].g_edca[3].fields[3]/QN to .../fields[1]/SI
   hold/func/TT     pass  0.003875  u_registers/g_link[1].g_edca[3].fields[3]/QN to .../fields[1]/SI
   hold/func/FF     fail -0.005141  u_registers/g_link[0].seed[0]/QN to u_registers/g_link[0].ra_count[3]/SI; 10 of 34218 endpoints miss, by 0.02148 ns in all
   setup/shift/SS   pass  4.3915    scan_lockup_5_1/Q to u_link0/u_sweep.sweep_skip[4]/SI
   setup/shift/TT   pass  4.4741    scan_lockup_15_1/Q to u_clocks/g_phy_rst[0].u_sync_phy_rst.stage[0]/SI
   setup/shift/FF   pass  4.516     scan_lockup_15_1/Q to u_clocks/g_phy_rst[0].u_sync_phy_rst.stage[0]/SI
   hold/shift/SS    fail -0.024514  phy2_event_valid to u_phy2/port_valid/D; 24 of 23424 endpoints miss, by 0.1687 ns in all
   hold/shift/TT    fail -0.017862  axi_wstrb[1] to u_registers/write_strobe[1]/D; 32 of 23424 endpoints miss, by 0.2848 ns in all
   hold/shift/FF    fail -0.019795  axi_wstrb[1] to u_registers/write_strobe[1]/D; 48 of 23424 endpoints miss, by 0.4528 ns in all

Output setup and hold, pulse width and minimum period passed in both modes at every corner.
In ``shift`` the worst hold path at SS starts at an input port whose external delay is taken from a ``clk_link[1]`` leaf (255 ps) and ends at a PHY register that the test clock reaches through the AND gate, the test mux and the ``clk_phy[2]`` tree (365 ps); the 13 delay buffers that made that gap 450 ps are gone.

Clock latency and skew per region
---------------------------------

The project's clock check on the run's SPEF (``flow/checks/clock_tree.tcl``), latency from the port to each flop and SRAM clock pin:

::

   SS clk_core link0   2239 flops  4 SRAMs   latency   284.4 to   315.2 ps   skew   30.8 ps
   SS clk_core link1   2239 flops  4 SRAMs   latency   299.8 to   326.5 ps   skew   26.8 ps
   SS clk_core link2   2239 flops  4 SRAMs   latency   308.5 to   353.2 ps   skew   44.6 ps
   SS clk_core common  1938 flops  0 SRAMs   latency   291.6 to   317.3 ps   skew   25.7 ps
   SS clk_core rest     983 flops  4 SRAMs   latency   272.8 to   351.0 ps   skew   78.3 ps
   SS clk_core insertion delay ps                      353.2   limit <= 350.0     MISS
   SS clk_core skew ps                                  80.4   limit <= 80.0      MISS
   SS clk_cfg  rest    1157 flops  0 SRAMs   latency   316.1 to   358.3 ps   skew   42.1 ps
   SS clk_phy0 rest     139 flops  0 SRAMs   latency   102.9 to   109.4 ps   skew    6.6 ps
   SS clk_phy1 rest     139 flops  0 SRAMs   latency   125.1 to   129.6 ps   skew    4.5 ps
   SS clk_phy2 rest     139 flops  0 SRAMs   latency   205.5 to   241.4 ps   skew   36.0 ps
   TT clk_core insertion delay ps                      272.8   limit <= 350.0     pass
   TT clk_core skew ps                                  68.4   limit <= 80.0      pass
   FF clk_core insertion delay ps                      227.7   limit <= 350.0     pass
   FF clk_core skew ps                                  60.8   limit <= 80.0      pass
   SS clk_cfg insertion delay ps                       358.3   limit <= 420.0     pass
   SS clk_cfg skew ps                                   42.1   limit <= 80.0      pass

The gate outputs at SS: ``u_gate_link0`` 137.9 ps, ``u_gate_cfg`` 139.4, ``u_gate_common`` 152.3, ``u_gate_link1`` 154.8, ``u_gate_link2`` 170.9.
Clock pin slew, from the sign-off command: 89.831 ps at TT against 60 on 24 of 11,220 pins, the worst ``u_phy2/tx_request_reg/CLK``.

Power, drop and layout
----------------------

::

   ir drop/VDD pass 1.0967 % (at most 3), 7.68 mV at u_status/g_bank[1].u_bank.u_ram (129.47, 29.28)
   ir drop/VSS pass 0.99943 % (at most 3), 7 mV at u_status/g_bank[1].u_bank.u_ram (129.47, 28.896)
   power total pass 132.3 mW on the run test=workload, mode func, corner TT
   routing opens pass 0 of 83920 signal nets open
   routing shorts pass 0 shorts
   drc deck pass ran 258 rules
   lvs: 7 of 7 items passed

The DRC deck ran on 116 of the die's 576 windows, which the command draws; 103,957 markers lie in 17 rules that stock blocks break too and are not judged.
The drop is static, with the supplies ideal at the M9 pins.
The RTL comparison proved 11,405 of 11,460 registers' next states and found no difference in 64 random runs of 20,000 cycles.
