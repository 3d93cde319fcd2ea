#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

from simulate import CannotRun, build, run, verdict

HERE = pathlib.Path(__file__).resolve().parent
CONTROL_OUTPUTS = 32  # 16 ports and the 16 scan_out bits

parser = argparse.ArgumentParser()
parser.add_argument("--label", required=True, help="rtl or netlist, printed on every line")
parser.add_argument("--out", required=True, type=pathlib.Path)
parser.add_argument("--cycles", type=int, default=200)
parser.add_argument("--timeout", type=int, default=900)
parser.add_argument("sources", nargs="+", type=pathlib.Path)
arguments = parser.parse_args()
name = f"four_state {arguments.label}"

misses = []
try:
    for source in arguments.sources:
        if not source.is_file():
            raise CannotRun(f"no file {source}")
    arguments.out.mkdir(parents=True, exist_ok=True)
    command, seconds = build("four_state_tb", [HERE / "four_state_tb.v", *arguments.sources],
                             arguments.out, arguments.timeout)
    print(f"{arguments.label} compiled in {seconds:.0f} s")

    # RELEASE ON TWO SUCCESSIVE EDGES

    # clk_cfg rises on every second clk_core edge, so the two releases see both of its phases.
    for edge in (0, 1):
        lines, warnings = run(command, [f"+release_edge={edge}", f"+cycles={arguments.cycles}"],
                           arguments.out, "FOUR_STATE", arguments.timeout)
        outputs = []
        done = None
        for line in lines:
            if match := re.fullmatch(r"output (\S+) unknown_cycles (\d+) first (-?\d+)", line):
                outputs.append((match[1], int(match[2]), int(match[3])))
            elif match := re.fullmatch(r"done cycles (\d+)", line):
                done = int(match[1])
            elif match := re.fullmatch(r"release rst_core_n (\S+) ns rst_phy_n (\S+) ns", line):
                print(f"{arguments.label} release_edge {edge}: rst_phy_n released at {match[2]} ns, "
                      f"rst_core_n at {match[1]} ns")
            else:
                raise CannotRun(f"unparsed line: FOUR_STATE {line}")
        if done != arguments.cycles or len(outputs) != CONTROL_OUTPUTS:
            raise CannotRun(f"release_edge {edge}: the run ended after {len(outputs)} of {CONTROL_OUTPUTS} outputs")
        if warnings:
            print(f"{arguments.label} release_edge {edge}: {warnings} memory model warnings")
        for output, unknown, first in outputs:
            label = f"{arguments.label} release_edge {edge} {output} unknown cycles"
            state = "pass" if unknown == 0 else f"MISS (first at cycle {first})"
            print(f"{label:<52} {unknown:>5} of {done}   limit 0   {state}")
            if unknown:
                misses.append(f"{output} unknown in {unknown} cycles after release on edge {edge}")
except CannotRun as error:
    print(f"{name}: cannot run: {error}")
    print(f"{name}: FAIL")
    sys.exit(2)

verdict(name, misses)
