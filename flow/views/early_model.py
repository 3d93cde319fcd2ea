import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--late", required=True)
parser.add_argument("--figures", required=True)
parser.add_argument("--load", type=float, required=True)
parser.add_argument("--library", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    print(f"early_model: {message}")
    sys.exit(2)


# FLAT FIGURES

KINDS = {"output_min", "through_min", "hold"}
figures = {}
with open(args.figures) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5 or fields[1] not in KINDS or fields[3] not in ("rise", "fall"):
            fail(f"{args.figures}:{number}: unreadable line: {line.rstrip()}")
        try:
            figures[tuple(fields[:4])] = float(fields[4])
        except ValueError:
            fail(f"{args.figures}:{number}: no number: {line.rstrip()}")
if not figures:
    fail(f"no figures in {args.figures}")


def numbers(text):
    return [float(value) for value in text.replace(" ", "").split(",")]


# Linear inside the axis and beyond its ends, as the timer evaluates a one-axis table
def lookup(axis, values, load):
    segment = 0
    while segment < len(axis) - 2 and load > axis[segment + 1]:
        segment += 1
    x0, x1 = axis[segment], axis[segment + 1]
    y0, y1 = values[segment], values[segment + 1]
    return y0 + (load - x0) * (y1 - y0) / (x1 - x0)


# Each table of the late model is matched to the figure that replaces it. An output arc keeps
# the driver's load dependence and is moved so that it gives the flat block's earliest arrival
# at the SDC's load. The model's own pin capacitance is on the same net and counts in that load.
# Setup arcs, transition tables and clock tree paths stay as the late model has them, since an
# early library is read for min analysis only.
TABLES = {
    ("rising_edge", "cell_rise"): ("output_min", "rise"),
    ("rising_edge", "cell_fall"): ("output_min", "fall"),
    ("combinational", "cell_rise"): ("through_min", "rise"),
    ("combinational", "cell_fall"): ("through_min", "fall"),
    ("hold_rising", "rise_constraint"): ("hold", "rise"),
    ("hold_rising", "fall_constraint"): ("hold", "fall"),
}
KEPT = {"setup_rising", "min_clock_tree_path", "max_clock_tree_path"}

# LATE MODEL, REWRITTEN

with open(args.late) as handle:
    lines = handle.read().split("\n")
if not lines or not re.fullmatch(r"library \(\S+\) \{", lines[0]):
    fail(f"{args.late} does not begin with a library group")
lines[0] = f"library ({args.library}) {{"

used = set()
shifts = []
pin = capacitance = related = timing_type = table = axis = None
for number, line in enumerate(lines):
    stripped = line.strip()
    if match := re.fullmatch(r'pin\("([^"]+)"\) \{', stripped):
        pin, capacitance, related, timing_type, table = match.group(1), None, None, None, None
    elif match := re.fullmatch(r"capacitance : ([-0-9.]+);", stripped):
        capacitance = float(match.group(1))
    elif stripped == "timing() {":
        related = timing_type = table = None
    elif match := re.fullmatch(r'related_pin : "([^"]+)";', stripped):
        related = match.group(1)
    elif match := re.fullmatch(r"timing_type : (\w+);", stripped):
        timing_type = match.group(1)
        if timing_type not in KEPT and not any(key[0] == timing_type for key in TABLES):
            fail(f"{pin}: no rule for a {timing_type} arc")
    elif match := re.fullmatch(r"(\w+)\((\w+)\) \{", stripped):
        table, axis = match.group(1), None
    elif match := re.fullmatch(r'index_1\("([^"]*)"\);', stripped):
        axis = numbers(match.group(1))
    elif match := re.fullmatch(r'values\("([^"]*)"\);', stripped):
        rule = TABLES.get((timing_type, table))
        if rule is None:
            continue
        if pin is None or related is None:
            fail(f"{args.late}:{number + 1}: table outside a pin's timing group")
        key = (pin, rule[0], related, rule[1])
        if key not in figures:
            fail(f"{pin}: the flat block has no {rule[0]} {rule[1]} figure against {related}")
        used.add(key)
        values = numbers(match.group(1))
        if rule[0] == "hold":
            if len(values) != 1:
                fail(f"{pin}: hold table of {len(values)} values")
            values = [figures[key]]
        else:
            if axis is None or len(axis) != len(values) or len(axis) < 2 or capacitance is None:
                fail(f"{pin}: {table} against {related} has no load axis of its own size")
            shift = figures[key] - lookup(axis, values, args.load + capacitance)
            shifts.append((shift, pin, table))
            values = [value + shift for value in values]
        indent = line[:len(line) - len(line.lstrip())]
        lines[number] = f'{indent}values("{",".join(f"{value:.5f}" for value in values)}");'

unused = sorted(set(figures) - used)
for key in unused[:10]:
    print(f"early_model: {key[0]} has a {key[1]} {key[3]} figure against {key[2]} and no arc in the late model")
if unused:
    fail(f"{len(unused)} flat figures without an arc")

with open(args.out, "w") as handle:
    handle.write("\n".join(lines))

# SUMMARY

print(f"early_model: {len(used)} tables from {args.figures} to {args.out}")
if shifts:
    low, high = min(shifts), max(shifts)
    print(f"early_model: output tables moved by {low[0]:.2f} ps ({low[1]} {low[2]}) to {high[0]:.2f} ps "
          f"({high[1]} {high[2]})")
