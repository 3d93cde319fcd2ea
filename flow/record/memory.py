#!/usr/bin/env python3
import os
import signal
import sys
import time

USAGE = 'usage: memory.py ROOT OUT [INTERVAL]\n'


# Resident memory summed over the process tree under root, and the machine's memory in use
def tree_rss_kb(root):
    children = {}
    rss = {}
    for name in os.listdir("/proc"):
        if not name.isdigit():
            continue
        try:
            with open("/proc/%s/stat" % name) as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
            parent = int(fields[1])
            with open("/proc/%s/status" % name) as handle:
                kb = 0
                for line in handle:
                    if line.startswith("VmRSS:"):
                        kb = int(line.split()[1])
                        break
        except (OSError, IndexError, ValueError):
            continue
        children.setdefault(parent, []).append(int(name))
        rss[int(name)] = kb
    total = 0
    stack = [root]
    while stack:
        pid = stack.pop()
        total += rss.get(pid, 0)
        stack.extend(children.get(pid, []))
    return total


def machine_used_kb():
    values = {}
    with open("/proc/meminfo") as handle:
        for line in handle:
            key, value = line.split(":", 1)
            values[key] = int(value.split()[0])
    return values["MemTotal"] - values["MemAvailable"]


def main():
    if len(sys.argv) not in (3, 4):
        sys.stderr.write(USAGE)
        return 2
    # The step's recipe ends the sampler with SIGTERM once the step is over.
    signal.signal(signal.SIGTERM, lambda _number, _frame: sys.exit(0))
    root, out = int(sys.argv[1]), sys.argv[2]
    interval = float(sys.argv[3]) if len(sys.argv) == 4 else 10.0
    peak_tree = (0, "")
    peak_machine = (0, "")
    samples = 0
    while os.path.exists("/proc/%d" % root):
        stamp = time.strftime("%Y-%m-%dT%H:%M:%S", time.gmtime())
        tree = tree_rss_kb(root)
        machine = machine_used_kb()
        samples += 1
        if tree > peak_tree[0]:
            peak_tree = (tree, stamp)
        if machine > peak_machine[0]:
            peak_machine = (machine, stamp)
        with open(out + ".new", "w") as handle:
            handle.write("samples %d every %g s\n" % (samples, interval))
            handle.write("run_tree_peak_gib %.1f at %s\n" % (peak_tree[0] / 1048576.0, peak_tree[1]))
            handle.write("machine_peak_gib %.1f at %s\n" % (peak_machine[0] / 1048576.0, peak_machine[1]))
        os.replace(out + ".new", out)
        time.sleep(interval)
    return 0


if __name__ == "__main__":
    sys.exit(main())
