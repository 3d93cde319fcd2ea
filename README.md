# Marmolada-CAE

Marmolada-CAE is the multi-link channel access engine of a tri-band Wi-Fi 7 access point SoC.
One engine serves the 2.4, 5 and 6 GHz links: it runs EDCA contention for four access categories per link, keeps a 64-bit context for each of 1,024 stations per link in twelve SRAM banks, sweeps them every slot, sorts the stations due for a Trigger frame, and sends trigger and grant descriptors to the TX builder while a TXOP ledger charges every grant.
The block `cae` is one flat level in ASAP7 at 800 MHz, with 16 SRAM macros in an L-shaped outline around the TX builder.

<img src="runs/place.png" width="320" alt="placed layout: link0 red, common orange, link1 green, link2 blue, ungated units grey, macros purple">

## Targets and results

Figures come from commit `f0aa351` and the working state described in `runs/` (place-5, synthesis at depth 4).

| target | limit | measured | run |
|---|---|---|---|
| sweep of 3,072 contexts | 512 cycles | 512 (`FIGURE sweep_cycles`) | bench `+test=workload` |
| slot boundary to TX request | 12 core cycles | 4 (`FIGURE tx_latency_cycles`) | bench `+test=workload` |
| standard cells | about 48,000 | 84,307 at `CANDIDATE_DEPTH` 4 | synthesis, `runs/synthesis.rst` |
| starting utilization over the L | 53% | 53.0% (54.5% placed) | place-5 |
| placed WNS at SS, ideal clocks | no worse than -62 ps | 0 ps (TNS 0) | place-5 |
| scan chains balanced | within 10% | 688 to 689 flops | place-5 |
| static IR drop per rail | 3% | VSS 2.81% on the floorplan, macros only; 3.29% with cells at activity 0.3 | `runs/ir_floorplan.rst` |
| bench runs | all pass | 8 of 9 (power save open) | `signoff run --only lock,design,bench` |
| clock latency, skew, hold, routing, DRC, LVS | see the specification | not run | none yet |

## Status

- Closed: full-size RTL of every unit, the testbench with nine runs and its reference model, constraints for `func` and `shift`, and the flow through detailed placement with timing met at SS with ideal clocks.
- Open, with their figures in `tb/pending`: the power-save run (11 errors). Mutants join CI once every bench run passes.
- Open: the grid's M8 and M9 mesh on VSS, slew and capacitance repair, and everything from the clock tree onward. The design is not signed off.
- The cell count is about 70% above the planned 48,000 at the smallest accepted list depth.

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

`CANDIDATE_DEPTH` (make variable and the define `CAE_CANDIDATE_DEPTH`) sets the sorter's list depth; the design is built at 4.

## Documents

- `doc/specification.rst`: structure, timing that the structure fixes, sizing and floorplan.
- `doc/interface.rst`: ports, registers and the outcome of every collision.
- `doc/design_review.rst`: review findings and the test or run that covers each.
- `runs/`: the table of implementation runs and a record of each run that decided something.
