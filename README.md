# Marmolada-CAE

Marmolada-CAE is the multi-link channel access engine of a tri-band Wi-Fi 7 access point SoC.
One engine serves the 2.4, 5 and 6 GHz links: it runs EDCA contention for four access categories per link, keeps a 64-bit context for each of 1,024 stations per link in twelve SRAM banks, sweeps them every slot, sorts the stations due for a Trigger frame, and sends trigger and grant descriptors to the TX builder while a TXOP ledger charges every grant.
The block `cae` is one flat level in ASAP7 at 800 MHz, with 16 SRAM macros in an L-shaped outline around the TX builder.

<img src="runs/final.png" width="320" alt="Final layout of release 1.0: the L, context and status banks, placement regions and clock trunks">

## Release 1.0

Release 1.0 is the commit tagged `release-1.0`. Its layout is the one that the flow of commit `a79f7bb` builds (route-5, eco-12 and the Vt stage); the commits after it change documents and pending rows only. Release 1.0 is not signed off.
signoff-3, `make signoff` from a clean clone of that commit, ended `SIGNOFF FAIL`: slack and clocks failed only on three pending rows that no longer matched a miss, and electrical is open on 56 pins over the slew limit. With those rows removed, `signoff run --only slack,clocks,electrical` on the same layout gave slack and clocks `PASS` and electrical `OPEN`. The project's own clock check misses `clk_core` insertion and skew and `clk_cfg` skew at SS. `signoff run --release` was not run, because the verdict is not `SIGNOFF PASS`. The hand-off views were built from this layout by signoff-3's `make views`, and every read-back check passes but that of the timing models, whose earliest output arrivals come 10 to 57 ps late (a `tool:` row); the integration notes give the figures (`doc/integration.rst`).

## Targets and results

Every figure comes from signoff-3 unless the run column names another; the table of runs and their records is under `runs/`.
The RTL was frozen at commit `0734875`, and commit `60e77ec` fixes two reload faults that failing bench tests showed after the freeze (design review, Weaknesses found after RTL freeze).

| target | limit | measured | run |
|---|---|---|---|
| sweep of 3,072 contexts | 512 cycles | 512 (`FIGURE sweep_cycles`) | bench `+test=workload` in signoff-3 |
| slot boundary to TX request | 12 core cycles | 4 (`FIGURE tx_latency_cycles`) | bench `+test=workload` in signoff-3 |
| bench runs | all pass | 12 of 12 (18 of 18 items) | signoff-3 |
| mutants caught | 26 of 30, 14 of 20 in control logic | 26 of 30, 20 of 20 | signoff-3 |
| coverage | 90% of lines and branches | 99.3% of lines, 98.7% of branches | signoff-3 |
| standard cells | about 48,000 (ceiling 96,000) | 86,850 synthesized at `CANDIDATE_DEPTH` 4, 87,729 placed | signoff-3 |
| utilization over the L | 50 to 60% | 53.1% at the start, 57.5% final | place-8, own check in signoff-3 |
| scan chains | 16, within 10%, none ending on a synchronizer's first stage | 709 to 710 flops, none | own check in signoff-3 |
| setup slack, both modes, SS TT FF | 0 | met, worst +42.6 ps (func, SS) | signoff-3 |
| hold slack, both modes, SS TT FF | 0 | met, worst +3.2 ps (FF) | signoff-3 |
| `clk_core` insertion, SS | 350 ps | 369.0 ps (283.3 TT, 234.7 FF), missed | own clock check in signoff-3 |
| `clk_core` skew over every region, SS | 80 ps | 91.2 ps (79.9 TT, 73.2 FF), missed | own clock check in signoff-3 |
| `clk_cfg` insertion and skew, SS | 420 ps, 80 ps | 393.6 ps, 92.0 ps (75.0 TT), skew missed | own clock check in signoff-3 |
| clock pin slew, TT | 60 ps | 43.2 ps | signoff-3 |
| port skew at port registers | 5% of the period or 30 ps | 27.1 ps worst (`clk_core`, SS) | signoff-3 |
| data slew and capacitance | Liberty limits | 56 pins over slew at SS, 4 at TT, 2 at FF; no capacitance miss | signoff-3 |
| global routing overflow | 0 | 0 | groute-6 |
| detailed routing markers | 0 | 0 after 18 passes, 0 after the ECO's 12 | route-5, eco-12 |
| SLVT share | 25% | 0.07% | own check in signoff-3 |
| static IR drop | 3% per rail | VDD 1.10%, VSS 1.00% | signoff-3 |
| power at 800 MHz, workload | reported | 133.0 mW (SRAM power estimated) | signoff-3 |
| equivalence, gate simulation, RTL against the final netlist, size, grid, macros, placement, structure, crossings, constraints | pass | pass | signoff-3 |
| routing rules, DRC, LVS | 0 | pass, pass (deck on 116 of 576 windows), pass | signoff-3 |

## Status

- Closed: full-size RTL of every unit with the outline fixed at the freeze (234.36 um box, 128.25 um notch, 54,924.6 um2 of die); the testbench and its reference model, with mutants and coverage in CI; constraints for `func` and `shift`; the flow from synthesis to GDS with a scripted ECO and a Vt stage on the routed database; hand-off views with read-back checks (`make views`) and the integration notes.
- Timing closes in both modes at SS, TT and FF on the extracted layout. The closure routing took the core reset's fan-out to -21.5 ps at SS, and the Vt stage's 57 SLVT gates gave it +42.6 ps. Hold was repaired before routing in both modes at every corner, by the ECO in shift mode, and by RVT swaps where the check on the ECO's own extraction still read a miss.
- Clock pin slew went from 89.8 to 43.2 ps at TT, because the ECO moved far leaf buffers among their sinks and buffered link2's gate. Those moves made the trunk wires into the leaves longer and the gate later, so `clk_core` insertion and skew and `clk_cfg` skew now miss at SS, where route-5's extraction had met them (336.7 ps, 59.3 ps and 78.3 ps). The fix (copies of leaf buffers from the same parent, and a trunk buffer for the gate, checked on the estimate first) needs another ECO round with routing.
- Open in `signoff/pending`, each with its figure and cause: the 56 slew pins (20 of them inputs of the ECO's own split buffers at the end of weak drivers' long wires, the rest 18 small drivers that need sizing up), the three clock-check misses, the timing model's earliest output arrivals (a `tool:` row) and the router's DRT-1231 on untouched pins (a `tool:` row, met by taking up the cut wires).
- `make signoff` exits 1 while those rows are open, as its Makefile intends.
- CI (`make ci`) runs its parts side by side. A clean run with an empty HOME on `f9efab9` passed in 21 min 52 s, the placement part taking 19 of them; one on `167a705` passed in 23 min 16 s beside signoff-3 on the same machine.
- The cell count is about 80% above the planned 48,000 at the smallest accepted list depth.
- The design is not signed off.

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
