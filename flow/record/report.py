#!/usr/bin/env python3
import sys

USAGE = 'usage: report.py STAGES [MEMORY ...]\n'

# Stage table from the recipe shell's record and the memory peaks of each step. A line that does not
# parse fails the report.

# Targets whose lines only run another make or a short helper are left out of the table; their
# stages are listed by their own targets.
SHORT_SECONDS = 20


def main():
    if len(sys.argv) < 2:
        sys.stderr.write(USAGE)
        return 2
    stages = {}
    order = []
    with open(sys.argv[1]) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.stderr.write("%s:%d: not a record line\n" % (sys.argv[1], number))
                return 2
            start, seconds, rss_mb, status, target, command = fields
            try:
                seconds, rss_mb, status = float(seconds), float(rss_mb), int(status)
            except ValueError:
                sys.stderr.write("%s:%d: not a record line\n" % (sys.argv[1], number))
                return 2
            if command.startswith(("$(MAKE)", "make ")) or "/make " in command:
                continue
            if target not in stages:
                stages[target] = [start, 0.0, 0.0, 0]
                order.append(target)
            entry = stages[target]
            entry[1] += seconds
            entry[2] = max(entry[2], rss_mb)
            if status != 0:
                entry[3] = status
    print("%-40s %-20s %9s %9s %6s" % ("stage (target)", "started (UTC)", "minutes", "peak GiB", "exit"))
    total = 0.0
    for target in order:
        start, seconds, rss_mb, status = stages[target]
        if seconds < SHORT_SECONDS and status == 0:
            continue
        total += seconds
        print("%-40s %-20s %9.1f %9.1f %6d" % (target[-40:], start, seconds / 60.0, rss_mb / 1024.0, status))
    print("%-40s %-20s %9.1f" % ("sum of the stages listed", "", total / 60.0))
    for name in sys.argv[2:]:
        with open(name) as handle:
            text = handle.read().strip()
        if "run_tree_peak_gib" not in text:
            sys.stderr.write("%s: no peak in the memory file\n" % name)
            return 2
        print("%s:" % name)
        for line in text.splitlines():
            print("  " + line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
