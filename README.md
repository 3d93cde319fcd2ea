# Marmolada-CAE

Marmolada-CAE is the multi-link channel access engine of a tri-band Wi-Fi 7 access point SoC.
One engine serves the 2.4, 5 and 6 GHz links: it runs EDCA contention for four access categories per link, keeps a 64-bit context for each of 1,024 stations per link in twelve SRAM banks, sweeps them every slot, sorts the stations due for a Trigger frame, and sends trigger and grant descriptors to the TX builder while a TXOP ledger charges every grant.
The block `cae` is one flat level in ASAP7 at 800 MHz, with 16 SRAM macros in an L-shaped outline around the TX builder.

<img src="runs/final.png" width="320" alt="Final layout of release 1.0: the L, context and status banks, placement regions and clock trunks">

## Release 1.0

Release 1.0 is the commit tagged `release-1.0`, the last commit of this state. Its layout is the one that the flow of commit `715f1e5` builds: route-5, the ECO's first round (eco-13) and second round (eco-14) on the routed database, and the Vt stage; the commits after it change documents and pending rows only. The tag was moved there from `47b6647`, whose layout (eco-12) was not signed off.

signoff-6, `make signoff` from a clean clone of `9295304`, ended **`SIGNOFF PASS`** for `cae` (28 groups passed, none open). The project's own clock check on the same run's parasitics misses one target: `clk_cfg` skew, 98.3 ps at SS and 83.5 ps at TT against 80 ps (75.6 ps at FF), a row of `signoff/pending`. So `make signoff` exits 1, and the requirement of at most 80 ps of skew in every domain is not met for `clk_cfg`. `signoff run --release` was started after the verdict; its result had not come when this state was written, and it is not recorded. The hand-off views of this layout (views-6) pass every read-back check but that of the timing models, whose earliest output arrivals come 10 to 57 ps late (a `tool:` row); the integration notes give the figures (`doc/integration.rst`).

## Targets and results

Every figure comes from signoff-6 unless the run column names another; the table of runs and their records is under `runs/`.
The RTL was frozen at commit `0734875`, and commit `60e77ec` fixes two reload faults that failing bench tests showed after the freeze (design review, Weaknesses found after RTL freeze).

| target | limit | measured | run |
|---|---|---|---|
| sweep of 3,072 contexts | 512 cycles | 512 (`FIGURE sweep_cycles`) | bench `+test=workload` in signoff-6 |
| slot boundary to TX request | 12 core cycles | 4 (`FIGURE tx_latency_cycles`) | bench `+test=workload` in signoff-6 |
| bench runs | all pass | 12 of 12 (18 of 18 items), on the RTL and the final netlist | signoff-6 |
| mutants caught | 26 of 30, 14 of 20 in control logic | 26 of 30, 20 of 20 | signoff-6 |
| coverage | 90% of lines and branches | 99.3% of lines, 98.7% of branches | signoff-6 |
| standard cells | about 48,000 (ceiling 96,000) | 86,850 synthesized at `CANDIDATE_DEPTH` 4, 87,687 placed | signoff-6 |
| utilization over the L | 50 to 60% | 53.1% at the start, 57.5% final | place-8, own check in signoff-6 |
| scan chains | 16, within 10%, none ending on a synchronizer's first stage | 709 to 710 flops, none; shift of all 11,347 flops | own checks in signoff-6 |
| setup slack, both modes, SS TT FF | 0 | met, worst +43.4 ps (func, SS) | signoff-6 |
| hold slack, both modes, SS TT FF | 0 | met, worst +3.0 ps (FF) | signoff-6 |
| `clk_core` insertion, SS | 350 ps | 346.3 ps (266.2 TT, 221.2 FF) | own clock check in signoff-6 |
| `clk_core` skew over every region, SS | 80 ps | 68.7 ps (62.9 TT, 59.9 FF) | own clock check in signoff-6 |
| `clk_cfg` insertion and skew, SS | 420 ps, 80 ps | 394.9 ps, 98.3 ps (83.5 TT, 75.6 FF), skew missed | own clock check in signoff-6 |
| clock pin slew, TT | 60 ps | 43.2 ps | signoff-6 |
| port skew at port registers | 5% of the period or 30 ps | 24.8 ps worst on `clk_core` (SS), 49.8 ps on `clk_cfg` against 125 | signoff-6 |
| data slew and capacitance | Liberty limits | 0 pins over at any corner, worst 271.7 ps at SS against 320 | signoff-6 |
| global routing overflow | 0 | 0 | groute-6 |
| detailed routing markers | 0 | 0 after 18 passes, 0 after the ECO rounds' 15 and 12 | route-5, eco-13, eco-14 |
| SLVT share | 25% | 0.07% | own check in signoff-6 |
| static IR drop | 3% per rail | VDD 1.10%, VSS 1.00% | signoff-6 |
| power at 800 MHz, workload | reported | 133.0 mW (SRAM power estimated) | signoff-6 |
| equivalence, gate simulation, RTL against the final netlist, size, grid, macros, placement, structure, crossings, constraints | pass | pass | signoff-6 |
| routing rules, DRC, LVS | 0 | pass, pass (deck on 116 of 576 windows), pass | signoff-6 |

## Status

- Closed: full-size RTL of every unit with the outline fixed at the freeze (234.36 um box, 128.25 um notch, 54,924.6 um2 of die); the testbench and its reference model, with mutants and coverage in CI; constraints for `func` and `shift`; the flow from synthesis to GDS with a scripted two-round ECO and a Vt stage on the routed database; hand-off views with read-back checks (`make views`) and the integration notes.
- The sign-off command passes on the final layout: timing in both modes at SS, TT and FF on the extracted layout, clock pin slew, port skew, data slew and capacitance, routing, DRC and LVS, IR drop and power. Before the Vt stage setup read -22.0 ps at SS on eco-14's extraction, and the Vt stage's 57 SLVT gates gave +43.4 ps.
- Slew: eco-13 sized up the weak inverters of 43 slow nets (eco-12 had split them, leaving 56 pins over the limit), and eco-14 gathered the far loads of scan_en's last long nets onto one buffer each.
- Clocks: eco-13 sized up the far leaf buffers to BUFx16f and moved them half way to their sinks, and fed link2's gate from a BUFx16f half way along its trunk net, so `clk_core` is back under its limits (346.3 ps and 68.7 ps at SS; signoff-3 369.0 and 91.2).
- Open in `signoff/pending`, each with its figure and cause: `clk_cfg` skew (98.3 ps at SS, 83.5 at TT). The ECO's first round routed again the clock nets that its cut-wire workaround and its resized leaves touched, `clk_cfg` trunk nets among them, and leaves that it never edited came up to 41 ps later. The second round keeps clock nets' wires; a `clk_cfg` tree with room under 80 ps at the tree stage, and a first round that keeps them too, are the next steps.
- Also open: the timing model's earliest output arrivals (a `tool:` row) and the router's DRT-1231 on untouched pins (a `tool:` row, met by taking up the cut wires).
- `make signoff` exits 1 while the clock check misses, as its Makefile intends.
- CI (`make ci`) runs its parts side by side. A clean run with an empty HOME on `9295304` passed in 31 min 33 s beside signoff-6 on the same machine; one on `f9efab9` passed in 21 min 52 s with the machine otherwise idle, the placement part taking 19 of them.
- The cell count is about 80% above the planned 48,000 at the smallest accepted list depth.
- The design is not fully closed: the sign-off command passes, and one of the project's own clock targets is missed.

## Required tools

The project builds from its own checkout with the tools installed on the machine:

- `signoff` (1.6d), the sign-off command. Only its `SIGNOFF PASS` counts as signed off.
- Verilator 5, Icarus Verilog, Yosys 0.69, OpenROAD, KLayout, and the ASAP7 platform of OpenROAD-flow-scripts at `/opt/orfs/flow/platforms/asap7`, read where it lies.
- GNU make, gzip, md5sum and Python 3.

Where the sign-off command cannot judge something, the project's own checks stand in (`make own-checks`): insertion delay and skew per clock and region, utilization over the L, the SLVT share, scan chain balance and a shift simulation through every chain, a four-state simulation, and port pins on their tracks.

## Use

The test command, which `.ci/run` calls, is `make ci`.

| command | what it does |
|---|---|
| `make ci` | bench, mutants, coverage and the depth-16 bench beside the flow through detailed placement, then the floorplan check and the early sign-off run, on 15 cores at most, with a log for each part in `build/ci` |
| `make bench` | `signoff run signoff/cae.toml --only lock,design,bench` |
| `make mutants`, `make coverage` | the same command with `--only mutants` and `--only coverage` |
| `make bench-depth16` | the bench's backpressure run with the list depth at 16, in Verilator |
| `make place` | synthesis, floorplan, scan flop swap and stitching, global and detailed placement |
| `make check` | floorplan and scan targets on the placed database |
| `make early` | `signoff run signoff/cae.toml --early` on the placed database |
| `make ir` | static IR drop on the placed database |
| `make cts`, `make hold`, `make global_route`, `make route`, `make eco`, `make final`, `make gds` | clock tree with repair at SS, hold repair at FF and TT (func) and at SS, TT and FF (shift), global routing with repair, detailed routing and fill, the ECO on the routed database (`flow/eco.tcl`), its second round for nets still near the slew limit (`flow/eco_slew.tcl`), the Vt stage (`flow/eco_vt.tcl`) and the check on a fresh extraction (`flow/eco_check.tcl`), final database, GDS |
| `make views`, `make views-check-bad` | hand-off views into `build/views` and their read-back checks, and each check on its bad input |
| `make picture` | layout picture from the final DEF (`runs/final.png` is a copy) |
| `make signoff` | the whole flow to GDS, then `signoff run signoff/cae.toml` and the project's own checks (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |

`CANDIDATE_DEPTH` (make variable and the define `CAE_CANDIDATE_DEPTH`) sets the sorter's list depth; the design is built at 4.

## Documents

- `doc/specification.rst`: structure, timing that the structure fixes, sizing and floorplan.
- `doc/interface.rst`: ports, registers and the outcome of every collision.
- `doc/design_review.rst`: review findings and the test or run that covers each.
- `doc/integration.rst`: outline, pins, power, clocks, budgets and open points for the SoC integration.
- `runs/`: the table of implementation runs and a record of each run that decided something.
