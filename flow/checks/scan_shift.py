#!/usr/bin/env python3
import argparse
import math
import pathlib
import re
import sys

from simulate import CannotRun, build, run, verdict

HERE = pathlib.Path(__file__).resolve().parent

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, type=pathlib.Path)
parser.add_argument("--out", required=True, type=pathlib.Path)
parser.add_argument("--chains", type=int, default=16)
parser.add_argument("--timeout", type=int, default=1500)
parser.add_argument("models", nargs="+", type=pathlib.Path)
arguments = parser.parse_args()
name = "scan_shift"


# STREAM

# Each chain gets 0011 four times, a marker of five ones and a zero, its own index with every
# bit sent as the bit and its inverse, and 0011 again. No run in 0011 or in the index is longer
# than two, so the marker is found in either polarity.
PREFIX = [0, 0, 1, 1] * 4
MARKER = [1, 1, 1, 1, 1, 0]


def stream(chain):
    index = [bit for position in range(3, -1, -1) for bit in ((chain >> position) & 1, 1 - ((chain >> position) & 1))]
    return PREFIX + MARKER + index + [0, 0, 1, 1] * 4


def bit_at(bits, cycle):
    return bits[cycle] if cycle < len(bits) else (0, 0, 1, 1)[(cycle - len(bits)) % 4]


misses = []
try:
    for path in [arguments.netlist, *arguments.models]:
        if not path.is_file():
            raise CannotRun(f"no file {path}")
    text = arguments.netlist.read_text()
    flops = len(re.findall(r"^\s*SDFH\w+\s", text, re.M))
    if flops == 0:
        raise CannotRun(f"{arguments.netlist} has no SDFH scan flop")
    for port in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if not re.search(rf"\b{port}\b", text):
            raise CannotRun(f"{arguments.netlist} has no port {port}")

    # A chain 12% longer than the mean, past the balance limit, still shows its whole stream.
    streams = [stream(chain) for chain in range(arguments.chains)]
    length = len(streams[0])
    cycles = math.ceil(1.12 * flops / arguments.chains) + length + 8
    arguments.out.mkdir(parents=True, exist_ok=True)
    with open(arguments.out / "stream.mem", "w") as memory:
        for cycle in range(cycles):
            word = sum(bit_at(streams[chain], cycle) << chain for chain in range(arguments.chains))
            memory.write(f"{word:016b}\n")
    print(f"netlist {arguments.netlist}: {flops} scan flops, {cycles} shift cycles")

    command, seconds = build("scan_shift_tb",
                             [HERE / "scan_shift_tb.v", arguments.netlist, *arguments.models], arguments.out, arguments.timeout)
    print(f"compiled in {seconds:.0f} s")

    # SIMULATE

    lines, warnings = run(command, [f"+cycles={cycles}"], arguments.out, "SHIFT", arguments.timeout)
    seen = []
    done = None
    for line in lines:
        if match := re.fullmatch(r"(\d+) ([01xz]{16})", line):
            if int(match[1]) != len(seen):
                raise CannotRun(f"cycle {match[1]} out of order")
            seen.append(match[2])
        elif match := re.fullmatch(r"done (\d+)", line):
            done = int(match[1])
        else:
            raise CannotRun(f"unparsed line: SHIFT {line}")
    if done != cycles or len(seen) != cycles:
        raise CannotRun(f"the run ended after {len(seen)} of {cycles} cycles")
    if warnings:
        print(f"{warnings} memory model warnings")

    # COMPARE

    # scan_out[i] is the character at 15 - i. The marker gives the length L of each chain, which
    # then shows the bit sent in cycle t at cycle t + L, inverted when L is odd, since every SDFH
    # stage inverts. A chain that inverts otherwise shows every bit wrong.
    lengths = []
    for chain in range(arguments.chains):
        out = [word[15 - chain] for word in seen]
        start = None
        for cycle in range(cycles - len(MARKER) + 1):
            window = out[cycle:cycle + len(MARKER)]
            if window[0] in "01" and window[:5] == [window[0]] * 5 and window[5] in "01" and window[5] != window[0]:
                start = cycle
                break
        if start is None:
            print(f"chain {chain:2d}  no marker at scan_out[{chain}] in {cycles} cycles   MISS")
            misses.append(f"chain {chain}: no marker")
            lengths.append(0)
            continue
        chain_length = start - len(PREFIX)
        inverted = out[start] == "0"
        expected_inversion = chain_length % 2
        wrong = []
        for cycle in range(max(chain_length, 0), cycles):
            expected = bit_at(streams[chain], cycle - chain_length) ^ expected_inversion
            if out[cycle] != str(expected):
                wrong.append(cycle)
        shown = cycles - chain_length
        state = "pass"
        if wrong:
            state = f"MISS (first at cycle {wrong[0]})"
            misses.append(f"chain {chain}: {len(wrong)} wrong bits")
        if shown < length:
            state = "MISS (stream not seen whole)"
            misses.append(f"chain {chain}: only {shown} of {length} stream bits seen")
        print(f"chain {chain:2d}  length {chain_length:5d}  {'inverted' if inverted else 'true':8s}  "
              f"{shown:4d} bits compared  wrong bits {len(wrong):4d}   limit 0   {state}")
        lengths.append(chain_length)

    total = sum(lengths)
    state = "pass" if total == flops else "MISS"
    print(f"{'flops shifted over all chains':<44} {total:>8}   limit {flops} (SDFH in the netlist)   {state}")
    if total != flops:
        misses.append(f"{total} flops shifted, {flops} in the netlist")
    found = [value for value in lengths if value > 0]
    if found:
        print(f"{'longest and shortest chain as seen':<44} {max(found):>8} {min(found)}")
except CannotRun as error:
    print(f"{name}: cannot run: {error}")
    print(f"{name}: FAIL")
    sys.exit(2)

verdict(name, misses)
