import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--views", type=Path, required=True)
parser.add_argument("--out", type=Path, required=True)
args = parser.parse_args()
args.out.mkdir(parents=True, exist_ok=True)


def fail(message):
    print(f"make_bad: {message}")
    sys.exit(2)


# LEF WITH A PIN REMOVED

lef = (args.views / "cae.lef").read_text()
pin = re.search(r"^  PIN qm_valid\n.*?^  END qm_valid\n", lef, re.M | re.S)
if not pin:
    fail("no pin qm_valid in the abstract")
(args.out / "cae.lef").write_text(lef[:pin.start()] + lef[pin.end():])
print("cae.lef: pin qm_valid removed")

# LIBERTY WITH ONE SETUP ARC 20 PS LATER

liberty = (args.views / "cae_SS.lib").read_text()
arc = re.search(r'pin\("(qm_valid)"\).*?timing_type : setup_rising;(.*?)\n      \}', liberty, re.S)
if not arc:
    fail("no setup arc on qm_valid in the SS model")
body = re.sub(r'values\("([-0-9.]+)"\)', lambda value: f'values("{float(value.group(1)) + 20:.5f}")',
              arc.group(2))
(args.out / "cae_SS.lib").write_text(liberty[:arc.start(2)] + body + liberty[arc.end(2):])
print("cae_SS.lib: setup of qm_valid to clk_core moved 20 ps later")

# EARLY LIBERTY WITH ONE OUTPUT 20 PS LATER, AND WITHOUT ONE HOLD ARC

early = (args.views / "cae_SS_early.lib").read_text()
arc = re.search(r'pin\("(qm_ready)"\)(?:(?!pin\().)*?timing_type : rising_edge;(.*?)\n      \}', early, re.S)
if not arc:
    fail("no clock-to-output arc on qm_ready in the SS early model")


def later(table):
    return table.group(1) + ",".join(f"{float(value) + 20:.5f}" for value in table.group(2).split(","))


body = re.sub(r'(cell_(?:rise|fall)\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)', later, arc.group(2))
(args.out / "cae_SS_early.lib").write_text(early[:arc.start(2)] + body + early[arc.end(2):])
print("cae_SS_early.lib: earliest arrival of qm_ready 20 ps later")

arc = re.search(r'pin\("qm_valid"\) \{(?:(?!pin\().)*?\n(      timing\(\) \{\n[^}]*?timing_type : hold_rising;.*?\n      \}\n)', early, re.S)
if not arc:
    fail("no hold arc on qm_valid in the SS early model")
(args.out / "cae_SS_early_arc.lib").write_text(early[:arc.start(1)] + early[arc.end(1):])
print("cae_SS_early_arc.lib: hold arc of qm_valid removed")

# SPEF WITHOUT ITS FIRST NET

dropped = None
with open(args.views / "cae_SS.spef") as source, open(args.out / "cae.spef", "w") as target:
    skipping = False
    for line in source:
        if dropped is None and line.startswith("*D_NET "):
            dropped = line.split()[1]
            skipping = True
        if skipping:
            skipping = not line.startswith("*END")
            continue
        target.write(line)
if dropped is None:
    fail("no net in the SPEF")
print(f"cae.spef: net {dropped} removed")

# GDS 34 UM SHORT

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("cae")
top.shapes(layout.layer(19, 0)).insert(kdb.DBox(0, 0, 234.36, 200.0))
layout.write(str(args.out / "cae.gds"))
print("cae.gds: one M1 box of 234.36 by 200 um")
