# Marmolada-CAE

Marmolada-CAE is the multi-link channel access engine of a tri-band Wi-Fi 7 access point SoC.
One engine serves the 2.4, 5 and 6 GHz links: it runs EDCA contention for four access categories per link, keeps a 64-bit context for each of 1,024 stations per link in twelve SRAM banks, sweeps them every slot, sorts the stations due for a Trigger frame, and sends trigger and grant descriptors to the TX builder while a TXOP ledger charges every grant.
The block `cae` is one flat level in ASAP7 at 800 MHz, with 16 SRAM macros in an L-shaped outline around the TX builder.

<img src="runs/final.png" width="320" alt="routed layout in the platform's layer colours, M8 and M9 hidden">

## Targets and results

Figures come from the runs named in the table; `runs/index.rst` lists each run with its commit or working state.
The RTL is frozen at commit `0734875`. place-7 to route-4 and signoff-1 ran the flow of commit `c26b570`, and layout-2 the final stage of commit `60d4283` on the same routes.
signoff-1 is the first full `signoff run signoff/cae.toml` on that routed design, in both modes at SS, TT and FF with extracted parasitics (`runs/route_pass.rst`); the project's own checks ran on the same database.
timing-2 (`--only timing`) and the RTL comparison (`--only rtl`) ran on layout-2 with commit `bf13e24`'s configuration (`runs/eco.rst`).

| target | limit | measured | run |
|---|---|---|---|
| sweep of 3,072 contexts | 512 cycles | 512 (`FIGURE sweep_cycles`) | bench `+test=workload` |
| slot boundary to TX request | 12 core cycles | 4 (`FIGURE tx_latency_cycles`) | bench `+test=workload` |
| bench runs | all pass | 10 of 10 (16 of 16 items), and the depth-16 run | signoff-1, `make bench-depth16` |
| mutants caught | 26 of 30, 14 of 20 in control logic | 26 of 30, 20 of 20 | `make mutants` |
| coverage | 90% of lines and branches | 99.1% of lines, 98.2% of branches | `make coverage` |
| standard cells | about 48,000 (ceiling 96,000) | 86,895 at `CANDIDATE_DEPTH` 4 | synthesis of place-7 |
| starting utilization over the L | 53% | 53.0% (54.6% placed) | place-7 |
| scan chains | 16, within 10%, none ending on a synchronizer's first stage | 700 to 701 flops, none | `check-scan-chains` on the final database |
| scan shift and four-state simulation | no wrong bit, no unknown control output | pass, pass | own checks on the final netlist |
| setup slack, both modes, SS TT FF | 0 | met at every corner | signoff-1 |
| hold slack, func | 0 | met at SS and TT, -7.6 ps at FF (29 endpoints) | signoff-1, timing-2 |
| hold slack, shift | 0 | -398 ps at SS, -289 at TT, -232 at FF | signoff-1, timing-2 |
| `clk_core` insertion, SS | 350 ps | 352.7 ps (272.0 TT, 226.6 FF) | own clock check on signoff-1's SPEF |
| `clk_core` skew over every region, SS | 80 ps | 80.3 ps (67.9 TT, 60.0 FF) | own clock check on signoff-1's SPEF |
| `clk_cfg` insertion and skew, SS | 420 ps, 80 ps | 358.5 ps, 42.2 ps | own clock check on signoff-1's SPEF |
| clock pin slew, TT | 60 ps | 83.2 ps on 24 pins (one clk_phy2 pin, 23 clk_core pins in `u_registers`) | signoff-1, timing-2 |
| data slew and capacitance | Liberty limits | 256 pins over slew at SS, 1 over capacitance at FF | signoff-1, timing-2 |
| global routing overflow | 0 | 0, 23.1% of M2 to M7 | groute-4 |
| detailed routing markers | 0 | 0 after 12 passes | route-4 |
| SLVT share | 25% | 0% | own check |
| static IR drop | 3% per rail | VDD 1.10%, VSS 1.00% | signoff-1 |
| power at 800 MHz, workload | reported | 132.4 mW | signoff-1 |
| equivalence, gate simulation, size, grid, macros, placement, constraints | pass | pass | signoff-1 |
| RTL against the final netlist | every register | pass (7 of 8 items; the eighth was the pending row, since removed), with the merged candidate station bits under `[[retimed]]`; signoff-1 had 12 of 11,460 differing | `--only rtl` on layout-2 |
| routing rules, DRC, LVS | 0 | signoff-1: 43,469 routing markers, 5 deck rules, 11 M2 shapes lost in the GDS, all on a database written without patch metal. layout-2, the same routes with the final stage of commit `60d4283`: routing, DRC and LVS pass | signoff-1, layout-2 |

## Status

- Closed: full-size RTL of every unit, frozen at `0734875` with the outline that its synthesis gives (234.36 um box, 128.25 um notch, 38,476.5 um2 of L, 54,924.6 um2 of die); the testbench and its reference model, with mutants and coverage in CI; constraints for `func` and `shift`; the flow from synthesis to GDS, and a full sign-off run of route-4.
- Setup and hold are repaired at one corner a session up to routing: SS after the tree, FF in `flow/hold.tcl`, SS again at global routing. With both corners loaded and the functional SDC, the divided `clk_cfg` took the slow latency at FF too.
- signoff-1 ended SIGNOFF FAIL (19 checks passed). Its structure and crossing failures came from the configuration, and its routing, DRC and LVS markers from a final database written after extraction; both are fixed, and on the same routes (layout-2) routing, DRC, LVS and the RTL comparison pass.
- The ECO stage `flow/eco.tcl` (`make eco`, between `route` and `final`) repairs the routed database in one session at SS and FF with the shift-mode SDC, which has one clock: it takes out the 13 delay buffers that the tree builder put on the test clock (the cause of the shift-mode hold misses), repairs slew and capacitance and then hold at both corners, and routes the changed nets again (`runs/eco.rst`). Before routing it reached +10.0 ps of hold at both corners. No run of it has yet written a database: the router stopped on one pin without access in five runs, which the stage now answers by moving that cell; the run that got past it was ended by the machine's out-of-memory killer in the router's third pass (330 markers), and its rerun stopped in the same pass on a second unchanged cell without pin access. The `final` stage and `make signoff` depend on it, so `make signoff` from a clean checkout has not yet run to its verdict.
- Open, each with its figure in `signoff/pending`: hold at FF in `func` and in every corner of `shift`, data slew on the test nets and the `scan_en` tree, one capacitance miss at FF, clock pin slew at the far ends of long leaf wires, `clk_core` insertion and skew just over their limits at SS, and three clock tree drivers that the project's clock check finds without parasitics.
- The project's own checks exit 1 on their open misses, so `make signoff` fails while those rows are open, whatever the sign-off command's verdict.
- The cell count is about 80% above the planned 48,000 at the smallest accepted list depth.
- The design is not signed off.

## Required tools

The project builds from its own checkout with the tools installed on the machine:

- `signoff` (1.6d), the sign-off command. Only its `SIGNOFF PASS` counts as signed off.
- Verilator 5, Icarus Verilog, Yosys 0.69, OpenROAD, KLayout, and the ASAP7 platform of OpenROAD-flow-scripts at `/opt/orfs/flow/platforms/asap7`, read where it lies.
- GNU make, gzip, md5sum and Python 3.

## Use

The test command, which `.ci/run` calls, is `make ci`.

| command | what it does |
|---|---|
| `make ci` | bench, mutants, coverage, depth-16 bench, flow through detailed placement, floorplan check and the early sign-off run |
| `make bench` | `signoff run signoff/cae.toml --only lock,design,bench` |
| `make mutants`, `make coverage` | the same command with `--only mutants` and `--only coverage` |
| `make bench-depth16` | the bench's backpressure run with the list depth at 16, in Verilator |
| `make place` | synthesis, floorplan, scan flop swap and stitching, global and detailed placement |
| `make check` | floorplan and scan targets on the placed database |
| `make early` | `signoff run signoff/cae.toml --early` on the placed database |
| `make ir` | static IR drop on the placed database |
| `make cts`, `make hold`, `make global_route`, `make route`, `make eco`, `make final`, `make gds` | clock tree with repair at SS, hold repair at FF, global routing with repair, detailed routing and fill, the ECO on the routed database (`flow/eco.tcl`), final views, GDS |
| `make signoff` | the whole flow to GDS, then `signoff run signoff/cae.toml` and the project's own checks (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |

`CANDIDATE_DEPTH` (make variable and the define `CAE_CANDIDATE_DEPTH`) sets the sorter's list depth; the design is built at 4.

## Documents

- `doc/specification.rst`: structure, timing that the structure fixes, sizing and floorplan.
- `doc/interface.rst`: ports, registers and the outcome of every collision.
- `doc/design_review.rst`: review findings and the test or run that covers each.
- `runs/`: the table of implementation runs and a record of each run that decided something.
