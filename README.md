# Marmolada-CAE

Marmolada-CAE is the multi-link channel access engine of a tri-band Wi-Fi 7 access point SoC.
One engine serves the 2.4, 5 and 6 GHz links: it runs EDCA contention for four access categories per link, keeps a 64-bit context for each of 1,024 stations per link in twelve SRAM banks, sweeps them every slot, sorts the stations due for a Trigger frame, and sends trigger and grant descriptors to the TX builder while a TXOP ledger charges every grant.
The block `cae` is one flat level in ASAP7 at 800 MHz, with 16 SRAM macros in an L-shaped outline around the TX builder.

<img src="runs/place.png" width="320" alt="placed layout: link0 red, common orange, link1 green, link2 blue, ungated units grey, macros purple">

## Targets and results

Figures come from the runs named in the table; `runs/index.rst` lists each run with its commit or working state.

| target | limit | measured | run |
|---|---|---|---|
| sweep of 3,072 contexts | 512 cycles | 512 (`FIGURE sweep_cycles`) | bench `+test=workload` |
| slot boundary to TX request | 12 core cycles | 4 (`FIGURE tx_latency_cycles`) | bench `+test=workload` |
| standard cells | about 48,000 | 86,956 at `CANDIDATE_DEPTH` 4 | synthesis of place-6 |
| starting utilization over the L | 53% | 53.0% (54.6% placed) | place-6 |
| placed WNS at SS, ideal clocks | no worse than -62 ps | 0 ps (TNS 0) | place-6 |
| scan chains balanced | within 10% | 700 to 701 flops | place-6 |
| static IR drop per rail | 3% | VSS 1.39% with the 6 um M8 and M9 mesh, on a legalized copy at activity 0.3 | `runs/ir_floorplan.rst` |
| bench runs | all pass | 10 of 10 | `signoff run --only lock,design,bench` on commit `dd0b665` |
| global routing overflow | 0 | 0 | groute-2, `runs/clock_tree.rst` |
| WNS after the tree, SS | 0 | -335 ps at global routing, without setup or hold repair | groute-2 |
| clock latency, skew, hold, detailed routing, DRC, LVS, full sign-off | see the specification | not reached | none yet |

## Status

- Closed: full-size RTL of every unit, the testbench and its reference model, constraints for `func` and `shift`, and the flow through detailed placement with timing met at SS with ideal clocks.
- Written and run to global routing on the earlier netlist (place-5): the clock tree, global and detailed routing, final views and GDS stages. Detailed routing had not finished, so no full sign-off run exists yet. `make signoff` runs the whole flow, `signoff run signoff/cae.toml` and the project's own checks.
- Open: mutants are not in CI yet. The first mutant run stopped before drawing any, because with no mutant on the workload run fails on the RTL as Yosys reads it (74 errors, builder status reads returning queue 0 and AC 0). The failure reproduces with `cae_builder` alone and comes from the variable part-select write of `user_status`, which Yosys reads differently from the simulator; a per-slot generate loop fixes it but is not in yet. The depth-16 extra bench also needs settling for mutants, because the mutated design is read at the default depth.
- The project's own checks (`make own-checks`, `make checks-bad`, `runs/checks.rst`) run on the tree database: SLVT share 0%, utilization 55.7% over the L, scan shift simulation without a wrong bit. They show three misses to fix: chain 15 ends on the first stage of the link2 PHY reset synchronizer, 12 of the 16 `scan_out` bits are unknown after reset in the netlist (each chain ends on a flop without reset), and `clk_core` insertion reads 427 ps at SS with 138 to 156 ps of skew from placement estimates (limits 350 and 80).
- Open: hold repair after the tree, clock latency and skew per region, design-review findings 12 and 13, coverage, RTL freeze. The design is not signed off.
- The cell count is about 80% above the planned 48,000 at the smallest accepted list depth.

## Required tools

The project builds from its own checkout with the tools installed on the machine:

- `signoff` (1.6d), the sign-off command. Only its `SIGNOFF PASS` counts as signed off.
- Verilator 5, Yosys 0.69, OpenROAD, KLayout, and the ASAP7 platform of OpenROAD-flow-scripts at `/opt/orfs/flow/platforms/asap7`, read where it lies.
- GNU make, gzip and md5sum.

## Use

The test command, which `.ci/run` calls, is `make ci`.

| command | what it does |
|---|---|
| `make ci` | bench, flow through detailed placement, floorplan check and the early sign-off run |
| `make bench` | `signoff run signoff/cae.toml --only lock,design,bench` |
| `make place` | synthesis, floorplan, scan flop swap and stitching, global and detailed placement |
| `make check` | floorplan and scan targets on the placed database |
| `make early` | `signoff run signoff/cae.toml --early` on the placed database |
| `make ir` | static IR drop on the placed database |
| `make cts`, `make global_route`, `make route`, `make final`, `make gds` | clock tree with repair, global routing, detailed routing and fill, final views, GDS |
| `make signoff` | the whole flow to GDS, then `signoff run signoff/cae.toml` and the project's own checks |

`CANDIDATE_DEPTH` (make variable and the define `CAE_CANDIDATE_DEPTH`) sets the sorter's list depth; the design is built at 4.

## Documents

- `doc/specification.rst`: structure, timing that the structure fixes, sizing and floorplan.
- `doc/interface.rst`: ports, registers and the outcome of every collision.
- `doc/design_review.rst`: review findings and the test or run that covers each.
- `runs/`: the table of implementation runs and a record of each run that decided something.
