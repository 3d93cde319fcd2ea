# Marmolada-CAE

Marmolada-CAE is the multi-link channel access engine of a tri-band Wi-Fi 7 access point SoC.
One engine serves the 2.4, 5 and 6 GHz links: it runs EDCA contention for four access categories per link, keeps a 64-bit context for each of 1,024 stations per link in twelve SRAM banks, sweeps them every slot, sorts the stations due for a Trigger frame, and sends trigger and grant descriptors to the TX builder while a TXOP ledger charges every grant.
The block `cae` is one flat level in ASAP7 at 800 MHz, with 16 SRAM macros in an L-shaped outline around the TX builder.

<img src="runs/final.png" width="320" alt="Final layout of release 1.2 (route-9): the L, context and status banks, placement regions and clock trunks">

## Release 1.2 (in progress)

Release 1.2 is release 1.1 with seven functional faults mended in the RTL: an association that kept the MU-EDCA timers, a seed write lost while the link is stopped, an association lost at the restart of a stopped link, a slot event during the refill that swept old contexts, a round robin decided before the stream was free, a ledger that closed on events that the engine ignores, and a PHY reset that cleared the count of slots taken during a stop (design review, Faults of release 1.1).
Each has a directed bench test that fails on release 1.1's RTL and passes on the mend, and a patch in `tests/cases/faults` that plants it again for the sign-off command's faults check; a ninth test, `ps_event_edge`, covers a PHY event delivered as a link stops, a fault of the same cause as the lost seed write, and a tenth, `ps_refill_sweeps`, a sweep that starts in the middle of a refill.
Release 1.1's charge fix and race test are part of `rtl/`, `tb/` and `model/`, so the next layout is a new run of the whole flow from `rtl/`.

What stands at this commit:

- RTL, bench and model of release 1.2 are those of `d22f722`. The bench's 12 runs pass on it, and each of the eight directed tests (`assoc_mu`, `ps_seed`, `ps_assoc`, `ps_assoc_update`, `ps_refill_slot`, `round_robin`, `ledger_ignored`, `ps_phy_reset`) fails on release 1.1's RTL, in Verilator builds of the bench's own files (runs, Faults of release 1.1).
- Synthesis keeps the RTL's encoding of every state machine (`synth -nofsm` in `flow/synth.tcl`). The sign-off command's `rtl` check compares the final netlist with the RTL register by register, and on a one-hot recoded builder state it failed once the scan chains were stitched. With the encoding kept, the check passes on the placed database of release 1.2 (runs, Release 1.2 before the sign-off command).
- **Release 1.2 is not signed off.** Its newest layout, route-9 (`make databases` at `7553c49` from an empty build folder, with tie cells given one load each in the global placement stage), routed at 0 markers after 20 passes, and the first run of its first ECO round stopped with DRT-0206 on `desc_data[108]`, an output net under the notch edge that route-8's first round had left open too (runs, Release 1.2 with tie cells given at placement). Since `e0ab26d` a run that leaves nets open hands them to the next run, which routes them from their guides; route-9's run 2, started by hand with the loop's command and list, so routed the round at 0 markers. `make databases` at `13b304f` then ran the second and third ECO rounds (0 markers after 6 passes each), the Vt stage (no cell swapped), the final database and the GDS, with setup +84.7 ps at SS and hold +8.9 ps at FF in the flow's own timing check. The sign-off run of route-9 (`make signoff SIGNOFF_FLAGS=--record` at `9d52667`) started at 05:44 UTC on 2026-12-31 and had not ended at this commit: by 09:05 the command's 28 groups that had ended had passed (`rtl` among them) and 4 were not applicable, while the `faults` group, whose eight planted faults had each failed the bench, was running its clean bench; the own checks and the views check had not started.
- `runs/signoff.csv` holds `cae`'s figures from signoff-10 (route-7, `SIGNOFF FAIL`). This commit's `make signoff` builds and judges `cae` alone; release 1.1's `cae_ledger` figures are those of `runs/signoff.csv` at `19eaf98`, where its flow runs.
- The last layout of release 1.2 that finished is route-9 above, not yet judged by the sign-off command. The one before it, route-7 (`make databases` at `5f15784` with `flow/config_eco.mk` of `035315c`), is not signed off: signoff-10 ended in `SIGNOFF FAIL` on the `rtl` check, for the recoded state above. Its database is no longer kept. The table below gives its figures.
- The last signed-off layout is release 1.1's (`464b2f2`), whose tables follow further down.

Release 1.2's route-7 in signoff-10 (`make signoff` at `532b331`):

| target | limit | measured |
|---|---|---|
| verdict of the sign-off command | `SIGNOFF PASS` | **`SIGNOFF FAIL`**: 28 passed; failed: `rtl`; not applicable: frozen, antenna, rebuilt, levels, record |
| setup slack, both modes, SS TT FF | 0 | +23.5 ps (func, SS) |
| hold slack, both modes, SS TT FF | 0 | +8.2 ps (FF, func and shift) |
| bench runs | all pass | 12 of 12 (18 of 18 items), on the RTL, the synthesized and the final netlist |
| faults of release 1.1 planted again | each caught | 9 of 9 |
| mutants caught | 26 of 30, 14 of 20 | 26 of 30, 20 of 20 |
| coverage | 90% of lines and branches | 99.4% of lines, 98.7% of branches |
| equivalence with the synthesized netlist | pass | 11,670 of 11,670 registers |
| equivalence with the RTL | pass | **fail**: 949 of 11,453 registers, the builder's one-hot state and the registers that it feeds |
| standard cells | about 48,000 (ceiling 96,000) | 89,088 synthesized, 90,127 placed |
| utilization over the L | 50 to 60% | 58.34% (own check) |
| scan chains | 16, within 10% | 729 to 730 flops; shift of all 11,665 flops (own checks) |
| `clk_core` insertion and skew, SS | 350 ps, 80 ps | 318.6 ps, 62.2 ps (own clock check) |
| `clk_cfg` insertion and skew, SS | 420 ps, 80 ps | 314.6 ps, 59.1 ps (own clock check) |
| clock pin slew, TT | 60 ps | 44.9 ps |
| port skew at port registers, SS | 62.5 ps (`clk_core`), 125 ps (`clk_cfg`) | 26.0 ps, 33.6 ps |
| data slew and capacitance | Liberty limits | 0 pins over; worst 272 ps at SS against 320 |
| SLVT share | 25% | 1.90% (own check) |
| static IR drop | 3% per rail | VDD 1.10%, VSS 1.00% |
| power at 800 MHz, workload | reported | 135.5 mW |
| routing rules, DRC, LVS | 0 | pass, pass (258 rules), pass |

- The tables of release 1.1.1, 1.1 and 1.0 below are of release 1.1's layout and RTL (`464b2f2`, judged again at `19eaf98`), not of `rtl/` as it stands.
- Release 1.1's ECO files stay in the tree outside the build and CI: `eco/ledger_rtl.patch`, `eco/ledger_bench.patch`, `flow/ledger.mk`, `flow/ledger/`, `flow/config_ledger.mk` and `signoff/cae_ledger.toml`. They run at `19eaf98`, whose make includes `flow/ledger.mk` and whose `rtl/` is release 1.0's.

## Release 1.1.1

Release 1.1.1 is commit `19eaf98`. Its layouts are those of release 1.1 for both configurations: no stage input changed since `464b2f2`, so every stamp of release 1.0's flow and of release 1.1's ECO hashes the same files, and the run below repeated every figure of signoff-8.
What changed since `464b2f2`, and why: `make signoff` from a clean clone of `464b2f2` with an empty build folder ran release 1.0's sign-off run beside release 1.1's ECO router, and the kernel's out-of-memory killer ended the router, so release 1.1 was neither built nor judged (release 1.1's commit `464b2f2` is the one whose clean-folder `make signoff` failed on memory).
At `19eaf98` `make signoff` first builds every database of both releases one stage at a time (`make databases`), and starts the two sign-off runs only then; every recipe line's time, exit status and peak memory go to `build/record` (`make run-record`).
The commit also carries the 900 MHz grade's locked limits, which no release target reads.

signoff-9 was `make signoff LEDGER_SIGNOFF_FLAGS=--record` from a clean clone of `19eaf98` with an empty build folder (runs, Release 1.1 from an empty build folder):

| | release 1.0 (`cae`) | release 1.1 (`cae_ledger`) |
|---|---|---|
| verdict of the sign-off command | **`SIGNOFF PASS`**, 29 passed | **`SIGNOFF PASS`**, 30 passed; its figures written to `runs/signoff.csv` came out byte for byte as committed |
| `signoff run --release` | release-2 (release 1.0's layout, `f56e7cf`): **`SIGNOFF PASS`**, 29 passed | release-3, on copies of signoff-9's files in a clean clone of `19eaf98`: **`SIGNOFF PASS`**, 31 passed, `record` among them |
| setup and hold, worst | +42.864 ps (func, SS), +3.127 ps (FF) | +42.779 ps, +3.470 ps |
| own checks, views checks | all pass | all pass |
| time | `make databases` 7 h 0.6 min for both releases (the route step 2 h 16 min of it), then the two sign-off runs with own checks and views side by side, 127.4 min at a peak of 38.2 GiB | |

Every figure of the two tables below came out equal to its last digit: those of the sign-off command, the own checks and the views checks, and those that the tables take from the stages' own reports (53.1% of the L at the floorplan, no global-routing overflow, 0 markers after 18 router passes and after the ECO rounds' 15, 12 and 4).
The sign-off runs were first started at the end of a working session and ended with it; `make signoff` then resumed from the stamps with nothing rebuilt (36.5 s for `make databases`), so the record spans two sessions.

`clock_skew_ns`, the sign-off command's clock figure, read 81.7 ps on release 1.0 in signoff-9 (81.4 ps on release 1.1 in signoff-8), and the own clock check reads 68.9 ps and 69.1 ps of `clk_core` skew at SS.
They count different things (runs, Release 1.1 from an empty build folder, Clock figures):

- `clock_skew_ns` is the largest spread of one clock over its register clock pins, over both modes and all corners. The largest is in `shift` at SS, where the test clock reaches every domain: 81.75 ps from a `clk_core` flop at 259.0 ps to a lock-up latch on the `clk_cfg` tree at 340.8 ps. Each pin is taken at the mean of its early and late arrival of its active edge (the falling one at a lock-up latch), and SRAM clock pins are not counted. Within `clk_core` in `func` the same data gives 74.35 ps.
- The own check measures the specification's target, the skew within each domain across every region: the late arrival of the rising edge (5% derate in) at every flop, SRAM clock pin and, since `d7cc9e7`, scan lock-up latch of the domain, at SS, TT and FF. Counting the latches changed no figure on either release.

No target is missed: the 81.7 ps spans two domains, which the specification's target does not cover.

## Release 1.1

Release 1.1 is release 1.0 with one functional fix, made as an ECO on release 1.0's final database: a descriptor accepted in the same cycle as the next arm of its link is no longer charged to the new TXOP (design review, Weaknesses found after RTL freeze, 5; interface, TXOP ledger).
At release 1.1 the fix and its test were patches in `eco/`, which make applied to a copy of the sources in `build/ledger/src`, while `rtl/`, `tb/` and release 1.0's flow scripts stayed as they were; since `0d7f9b9` both are part of `rtl/`, `tb/` and `model/`.
The ECO (`flow/ledger/eco.tcl`) adds five gates by query in the places of fill cells beside the charge register, legalizes them with every other cell locked, routes only their nets and the router's cut-wire nets, and leaves the clock tree and every other wire alone; its database, extraction, timing check and views are in `build/ledger` and `build/views_ledger`.
Its sign-off configuration is `signoff/cae_ledger.toml`, with the same locked limits, a `[frozen]` table that starts from release 1.0's final database, goals on the frozen figures set from the planned change, and the released RTL planted back as a fault.

Release 1.1 is commit `464b2f2`.
signoff-8, `make signoff` from a clean clone of `c09a7e4` (whose flow, patches and configurations are those of this commit), built release 1.1's layout from release 1.0's final database and judged both configurations side by side:

| | release 1.0 (`cae`) | release 1.1 (`cae_ledger`) |
|---|---|---|
| verdict of the sign-off command | **`SIGNOFF PASS`**, 29 passed | **`SIGNOFF PASS`**, 30 passed (the frozen layout and the fault among them) |
| setup, worst (func, SS) | +42.864 ps | +42.779 ps |
| hold, worst (FF, both modes) | +3.127 ps | +3.470 ps |
| frozen against release 1.0 | n/a | ports, pins, pin order, outline, clock tree and placement unchanged; 5 cells added, 0 removed, moved or resized, 60 nets rerouted |
| bench, with the race test | 12 of 12 runs (without it) | 12 of 12 runs; the released RTL planted back fails `+test=ledger,ledger_race` with 30 errors |
| mutants | 26 of 30, 20 of 20 | 26 of 30, 20 of 20 (the same four survivors) |
| equivalence | with synth-d4 | with the patched RTL resynthesized, 11,352 of 11,352 registers |
| cells placed, cell area | 87,668, 12,105.1 um2 | 87,673, 12,105.5 um2 |
| power at 800 MHz, workload | 132.93 mW | 132.93 mW |
| `clk_core` insertion and skew, SS (own check) | 346.8 ps, 68.9 ps | 347.1 ps, 69.1 ps |
| `clk_cfg` insertion and skew, SS (own check) | 363.8 ps, 40.2 ps | 363.5 ps, 40.2 ps |
| own checks | all pass | all pass |
| hand-off views, with an early model per corner | views-8: every read-back check passes | views-9: every read-back check passes, LEF unchanged |

The ECO's own timing stage, on its extraction, gave every mode at SS, TT and FF a positive slack, and +493.7 ps of setup and +41.8 ps of hold at the worst corner on the paths through the new gates (runs, Functional ECO of release 1.1).
`make signoff` ended without an error: both sign-off runs, both sets of own checks and both views checks passed. That run took 2 h 8 min with every stage in the build cache; from an empty build folder the flow to release 1.0's GDS and the ECO's routing (51 minutes in ledger-2) run first.

## Rebuilding from an empty build folder

`make signoff` from a clean clone of `464b2f2` with an empty build folder did not rebuild release 1.1: release 1.0's sign-off run started beside the ledger ECO's router, and the kernel's out-of-memory killer ended the router at 27 GB, so release 1.1 was neither built nor judged.
From `19eaf98` on, `make signoff` first builds every database, one stage at a time (`make databases`), and starts the sign-off runs only when nothing is left to build, so that no router runs beside a sign-off run. At `19eaf98` that was both releases' databases and two sign-off runs side by side; since `0d7f9b9` it is the one flow from `rtl/` and one sign-off run.
Every recipe line's wall time and the peak memory of its largest process go to `build/record/stages.txt`, the memory summed over each step's processes and the machine's memory in use go beside it, and `make run-record` prints them as a table.
At `19eaf98` none of this changed a stage's inputs, so the layouts of both releases were those of release 1.1.
The two sign-off runs side by side peak at about 38 GiB of the machine's 47, so neither may share the machine with a router (about 35 GiB).

From an empty folder the whole run takes longer than a working session on this machine, so it is made in steps that resume from the stamps. The times are those of signoff-9, at `19eaf98`:

| step | what it builds | time |
|---|---|---|
| `make route` | release 1.0 from synthesis to the routed database | 2 h 16 min in signoff-9, the router 91 min at 12 threads and 33.0 GiB |
| `make databases` | release 1.0's ECO rounds, Vt stage, final database and GDS, then release 1.1's patched sources, synthesis, ECO, timing check, final database and GDS | 4 h 46 min after the route step in signoff-9: the three ECO rounds 66.5, 69.1 and 51.3 min at 8 threads and up to 35.6 GiB, the Vt stage, check, final database and GDS 22 min, release 1.1's ECO 58.3 min at 34.8 GiB and the rest of release 1.1 13 min |
| `make signoff` | both sign-off runs side by side, each with its own checks and views | 127.4 min in signoff-9 with every database built, at a peak of 38.2 GiB |

signoff-9 is that rebuild, `make signoff` from a clean clone of `19eaf98` with an empty build folder (runs, Release 1.1 from an empty build folder), and release 1.1.1 above is its result.

## 900 MHz grade (release 2.0, in progress)

The 900 MHz grade is release 1.1's function with `clk_core` at 900 MHz and `clk_cfg` at 450 MHz, for an SoC part that keeps the same floorplan, so it must drop in at the same outline, pins, macros and interfaces (Marmolada-CAE 900 MHz grade).
It is built beside release 1.x by `make g900-STAGE` in `build/g900`, from `rtl/` with the ledger's unread subtraction left out (`g900/ledger_remaining.patch`), with its own SDC, settings and sign-off configuration (`signoff/cae_900.toml`); release 1.x's stage inputs are unchanged.
It is not signed off.
The results below were made on release 1.1's sources, before the mends of release 1.2, and are to be made again on `rtl/` as it now stands.
So far:

- The locked bench passes on the grade's sources at the grade's clocks (18 of 18 items), and the mutants give 27 of 30 and 20 of 20, with the three equivalent survivors of release 1.x.
- Release 1.0's charge logic planted back fails the bench (12 errors on `LEDGER_LAST`).
- g900-place-1 met setup at placement at SS (WNS 0, core reset fan-out +9.8 ps) with 14.56% SLVT and 54.90% of the L, and its floorplan places every pin and macro where release 1.0's does (runs, Placement trial of the 900 MHz grade).
- Release 1.x's tree stage gave the grade 397.5 ps and 111.6 ps of `clk_core` at SS, because the ungated register tree's H-tree left buffers up to 150 um from their loads. The grade's own tree step after it moves those buffers among their loads and gives every clock buffer its SLVT twin, which brought the tree stage to 304.4 ps and 48.0 ps (aims 330 and 60) and `clk_cfg` to 340.0 ps and 54.9 ps; on the global routes (g900-groute-2) they read 312.6 ps and 52.1 ps, and 360.6 ps and 69.3 ps, with setup met at SS, no overflow and 15.61% SLVT.
- g900-route-2 routed the grade to 0 markers in 12 passes and 46 minutes at 34.0 GB, alone on the machine, after the grade's fill list got SLVT fillers (g900-route-1 had stopped in the fill step on DPL-0050). On its extraction the own clock check reads `clk_core` 291.1 ps and 56.4 ps and `clk_cfg` 336.6 ps and 70.1 ps at SS, within every limit at SS, TT and FF; `clk_cfg`'s skew is 10.1 ps above its 60 ps aim (runs, Placement trial of the 900 MHz grade, Detailed routing).
- The ECO rounds on the routed database run release 1.x's scripts with the clock pin mend and the sink balance off, so that the clock stays as the tree stage built it. The first round (g900-eco-1) repaired slew and hold on the estimate and then stopped in its router's fifth pass on DRT-0206, a connectivity error on the output port net `desc_data[91]`, which release 1.x's rounds never met; the grade has no final layout yet.
- The plan's review (design review, Review of the 900 MHz grade plan) found that software must write `MU_TICK` for 8 TU at 900 MHz, which the integration notes of the grade now say.

## Release 1.0

Release 1.0 is commit `6fb95bc`, whose layout is the one that the flow of commit `5830039` builds: route-5, the ECO's three rounds on the routed database (eco-13, eco-14 and eco-15) and the Vt stage; the commits after `5830039` up to `6fb95bc` change documents and pending rows only.
The repository carries no tag for it.
signoff-7, `make signoff` from a clean clone of `f56e7cf`, ended **`SIGNOFF PASS`** for `cae` (28 groups passed, none open), and every one of the project's own checks passed on the same run's parasitics, `clk_cfg` skew at 40.2 ps at SS among them. `signoff run --release` on copies of the same database, GDS and netlist (release-2) ended **`SIGNOFF PASS`** with 29 groups passed.
At `6fb95bc` the views step of `make signoff` failed on the timing models' earliest output arrivals, 10 to 57 ps late, so the run ended with make's error message for the `signoff` target and exit status 2, although the sign-off command and the own checks had passed.
From release 1.1 on, the views carry an early model per corner for `read_liberty -min`, and the late model's check no longer judges earliest arrivals (integration notes, Timing models).

signoff-8, `make signoff` from a clean clone of `c09a7e4` with the build folder of the earlier runs, found every stamp of release 1.0's stages matching and judged the same database again: **`SIGNOFF PASS`** for `cae` with 29 groups passed, and every figure of signoff-7 repeated to the last digit (setup +42.864 ps, hold +3.127 ps, 132.93 mW).

## Targets and results of release 1.0

Every figure comes from signoff-7 unless the run column names another, and signoff-8 repeated every figure of the sign-off command; the table of runs and their records is under `runs/`.
Release 1.1's figures differ only where the table of its release above says so.
The RTL was frozen at commit `0734875`, and commit `60e77ec` fixes two reload faults that failing bench tests showed after the freeze (design review, Weaknesses found after RTL freeze).

| target | limit | measured | run |
|---|---|---|---|
| sweep of 3,072 contexts | 512 cycles | 512 (`FIGURE sweep_cycles`) | bench `+test=workload` in signoff-7 |
| slot boundary to TX request | 12 core cycles | 4 (`FIGURE tx_latency_cycles`) | bench `+test=workload` in signoff-7 |
| bench runs | all pass | 12 of 12 (18 of 18 items), on the RTL and the final netlist | signoff-7 |
| mutants caught | 26 of 30, 14 of 20 in control logic | 26 of 30, 20 of 20 | signoff-7 |
| coverage | 90% of lines and branches | 99.3% of lines, 98.7% of branches | signoff-7 |
| standard cells | about 48,000 (ceiling 96,000) | 86,850 synthesized at `CANDIDATE_DEPTH` 4, 87,668 placed | signoff-7 |
| utilization over the L | 50 to 60% | 53.1% at the start, 57.5% final | place-8, own check in signoff-7 |
| scan chains | 16, within 10%, none ending on a synchronizer's first stage | 709 to 710 flops, none; shift of all 11,347 flops | own checks in signoff-7 |
| setup slack, both modes, SS TT FF | 0 | met, worst +42.9 ps (func, SS) | signoff-7 |
| hold slack, both modes, SS TT FF | 0 | met, worst +3.1 ps (FF) | signoff-7 |
| `clk_core` insertion, SS | 350 ps | 346.8 ps (266.5 TT, 221.7 FF) | own clock check in signoff-7 |
| `clk_core` skew over every region, SS | 80 ps | 68.9 ps (63.1 TT, 60.2 FF) | own clock check in signoff-7 |
| `clk_cfg` insertion and skew, SS | 420 ps, 80 ps | 363.8 ps, 40.2 ps (33.5 TT, 33.4 FF) | own clock check in signoff-7 |
| clock pin slew, TT | 60 ps | 43.2 ps | signoff-7 |
| port skew at port registers | 5% of the period or 30 ps | 24.8 ps worst on `clk_core` (SS), 21.6 ps on `clk_cfg` against 125 | signoff-7 |
| data slew and capacitance | Liberty limits | 0 pins over at any corner, worst 271.7 ps at SS against 320 | signoff-7 |
| global routing overflow | 0 | 0 | groute-6 |
| detailed routing markers | 0 | 0 after 18 passes, 0 after the ECO rounds' 15, 12 and 4 | route-5, eco-13, eco-14, eco-15 |
| SLVT share | 25% | 0.07% | own check in signoff-7 |
| static IR drop | 3% per rail | VDD 1.10%, VSS 1.00% | signoff-7 |
| power at 800 MHz, workload | reported | 132.9 mW (SRAM power estimated) | signoff-7 |
| equivalence, gate simulation, RTL against the final netlist, size, grid, macros, placement, structure, crossings, constraints | pass | pass | signoff-7 |
| routing rules, DRC, LVS | 0 | pass, pass (deck of 258 rules), pass | signoff-7 |

## Status

- Closed: full-size RTL of every unit with the outline fixed at the freeze (234.36 um box, 128.25 um notch, 54,924.6 um2 of die); the testbench and its reference model, with mutants and coverage in CI; constraints for `func` and `shift`; the flow from synthesis to GDS with a scripted three-round ECO and a Vt stage on the routed database; hand-off views with read-back checks (`make views`) and the integration notes.
- The sign-off command passes on release 1.0's final layout, in a full run and under `--release`, and on release 1.1's, in full runs and under `--release` (release-3): timing in both modes at SS, TT and FF on the extracted layout, clock pin slew, port skew, data slew and capacitance, routing, DRC and LVS, IR drop and power. Before the Vt stage setup read -22.5 ps at SS on eco-15's extraction, and the Vt stage's 57 SLVT gates gave +42.9 ps.
- The project's own checks all pass on signoff-7: clock insertion and skew per domain and region at SS, TT and FF, utilization over the L, SLVT share, scan chains and their shift, the four-state simulation and port pins on their tracks.
- Clocks: eco-13 sized up the far leaf buffers to BUFx16f and moved them half way to their sinks, and fed link2's gate from a BUFx16f half way along its trunk net, which brought `clk_core` under its limits (346.8 ps and 68.9 ps at SS). eco-15 moved the seven `clk_cfg` sinks outside the 55 ps window that holds the rest onto leaves near them, and `clk_cfg` went from 98.3 ps of skew at SS (signoff-6) to 40.2 ps.
- Slew: eco-13 sized up the weak inverters of 43 slow nets, and eco-14 gathered the far loads of scan_en's last long nets onto one buffer each.
- Open in `signoff/pending`, two `tool:` rows: the router's DRT-1231 on untouched pins, met by taking up the cut wires in each ECO round, release 1.1's among them; and the early run on the 900 MHz grade's synthesized netlist, which judges the `scan_en` bound as matching no path although scan is not yet stitched there (`make g900-sdc-check` stands in, and the same run on the grade's placed database passes every item); tried again on 2026-12-27 and, with signoff 1.6d, on 2026-12-28, 2026-12-30 and 2026-12-31, it failed the same item. The row on the timing models' earliest output arrivals is closed: the views now carry an early model per corner, and the late and early models read as a pair agree with the flat block on every figure.
- The ledger race of the design review (Weaknesses found after RTL freeze, 5) is fixed in release 1.1 and covered by `+test=ledger_race`; release 1.0 keeps it.
- The four surviving mutants of both releases are traced in the design review (Surviving mutants): three are equivalent, two of them by the proofs of `make mutant-proofs`, and the ledger subtract is reachable only through the race on release 1.0 and is equivalent on release 1.1. 26 of 30 is exactly the bar.
- CI (`make ci`) runs its parts side by side. A clean run of `.ci/run` with an empty HOME on `7553c49` (tie cells given one load each in the global placement stage, which CI's placement reads) passed in 83 minutes, from 14:25 to 15:48 UTC on 2026-12-30, beside route-9's flow from synthesis into detailed routing, with every part passing: bench 18 of 18 items, mutants 26 of 30 and 20 of 20, coverage 99.4% of lines and 98.7% of branches. An earlier clean run on `6e2520d` (synthesis with the RTL's state encoding, which CI's placement and the grade's early run read) passed in 48 minutes, from 01:41 to 02:29 UTC on 2026-12-30, beside route-8's flow to global routing, with every part passing: bench 18 of 18 items, mutants 26 of 30 and 20 of 20, coverage 99.4% of lines and 98.7% of branches. An earlier clean run on `1078b1a` (the RTL and bench of this commit) passed in 49 minutes, from 19:57 to 20:46 UTC, beside route-6's first ECO round: bench 18 of 18 items (its 12 runs among them), mutants 26 of 30 and 20 of 20, coverage 99.4% of lines and 98.7% of branches, the grade's bench 18 of 18 items. Earlier runs on `b90d07c` (the grade's bench failed) and `27b46b2` (passed) are in the run record (runs, Faults of release 1.1).
- The cell count is about 86% above the planned 48,000 at the smallest accepted list depth: 89,104 cells in route-6's synthesis of release 1.2 (86,850 on release 1.0).

## Required tools

The project builds from its own checkout with the tools installed on the machine:

- `signoff` (1.6d), the sign-off command. Only its `SIGNOFF PASS` counts as signed off.
- Verilator 5, Icarus Verilog, Yosys 0.69, OpenROAD, KLayout, SymbiYosys with Yices and ABC, and the ASAP7 platform of OpenROAD-flow-scripts at `/opt/orfs/flow/platforms/asap7`, read where it lies.
- GNU make, patch, gzip, md5sum and Python 3.

Where the sign-off command cannot judge something, the project's own checks stand in (`make own-checks`): insertion delay and skew per clock and region, utilization over the L, the SLVT share, scan chain balance and a shift simulation through every chain, a four-state simulation, and port pins on their tracks.

## Use

The test command, which `.ci/run` calls, is `make ci`.

| command | what it does |
|---|---|
| `make ci` | bench, mutants, coverage, the 900 MHz grade's bench and SDC checks, the mutant proofs and the depth-16 bench beside the flow through detailed placement, then the floorplan check, the early sign-off run and the grade's early run on its netlist, with a log for each part in `build/ci` |
| `make bench` | `signoff run signoff/cae.toml --only lock,design,bench` |
| `make mutants`, `make coverage` | the same command with `--only mutants` and `--only coverage` |
| `make bench-depth16` | the bench's backpressure run with the list depth at 16, in Verilator |
| `make place` | synthesis, floorplan, scan flop swap and stitching, global and detailed placement |
| `make check` | floorplan and scan targets on the placed database |
| `make early` | `signoff run signoff/cae.toml --early` on the placed database |
| `make ir` | static IR drop on the placed database |
| `make cts`, `make hold`, `make global_route`, `make route`, `make eco`, `make final`, `make gds` | clock tree with repair at SS, hold repair at FF and TT (func) and at SS, TT and FF (shift), global routing with repair, detailed routing and fill, the ECO on the routed database (`flow/eco.tcl`), its second round for nets still near the slew limit (`flow/eco_slew.tcl`), its third round for clock sinks far from the rest of their domain (`flow/eco_clock.tcl`), the Vt stage (`flow/eco_vt.tcl`) and the check on a fresh extraction (`flow/eco_check.tcl`), final database, GDS |
| `make views`, `make views-check-bad` | hand-off views into `build/views`, with a late and an early timing model per corner, their read-back checks, and each check on its bad input |
| `make picture` | layout picture from the final DEF |
| `make mutant-proofs` | the equivalence proofs of two surviving mutants and their controls, which must fail (SymbiYosys) |
| `make databases` | every database of the flow to the final database, netlist and GDS, one stage at a time |
| `make signoff` | `make databases`, then `signoff run signoff/cae.toml`, the own checks and the views; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make run-record` | each stage's start, minutes and peak memory from `build/record`, and each step's memory peaks |
| `make g900-src`, `make g900-bench` | the 900 MHz grade's patched sources in `build/g900/src` (from `rtl/` with the patches in `g900/`) and the locked bench on them (`signoff run signoff/cae_900.toml --only lock,design,bench`) |
| `make g900-synth` to `make g900-gds` | release 1.x's stage of that name for the grade, in `build/g900/flow` |
| `make g900-early`, `make g900-ir` | the early sign-off run on the grade's synthesized netlist, and static IR drop on its placement with the macro estimates scaled to 900 MHz |
| `make g900-sdc-check`, `make g900-sdc-check-bad` | the committed grade SDC against its generator, and the generator on three broken release SDCs, which it must refuse |

`CANDIDATE_DEPTH` (make variable and the define `CAE_CANDIDATE_DEPTH`) sets the sorter's list depth; the design is built at 4.

## Documents

- `doc/specification.rst`: structure, timing that the structure fixes, sizing and floorplan.
- `doc/interface.rst`: ports, registers and the outcome of every collision.
- `doc/design_review.rst`: review findings and the test or run that covers each.
- `doc/integration.rst`: outline, pins, power, clocks, budgets and open points for the SoC integration.
- `doc/grade_900.rst`: the 900 MHz grade's clocks, cycle counts, sources, implementation plan and integration changes.
- `runs/`: the table of implementation runs and a record of each run that decided something.
