import pathlib
import re
import subprocess
import sys
import time

# Lines that a run may print besides its own. Anything else stops the check.
MEMORY = re.compile(r"^warning: ce_in=1, we_in is \S+, addr_in = \S+ in fakeram\w*$")
FINISH = re.compile(r"^\S+:\d+: \$finish called at \d+ \(\S+\)$")


class CannotRun(Exception):
    pass


def _run(command, timeout, what, folder=None):
    try:
        return subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=folder)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{what} ran past {timeout} s")
    except FileNotFoundError:
        raise CannotRun(f"{command[0]} is not on PATH")


def build(top, sources, folder, timeout):
    """Compiles with Icarus. Returns the command that runs the simulation, and the compile time."""
    started = time.time()
    image = pathlib.Path(folder).resolve() / f"{top}.vvp"
    result = _run(["iverilog", "-g2012", "-s", top, "-o", str(image), *map(str, sources)], timeout, "iverilog")

    # The kit's cell models carry edge-sensitive ifnone paths, which Icarus drops with a note.
    remarks = [line for line in result.stderr.splitlines()
               if line.strip() and "sorry: ifnone with an edge-sensitive path is not supported" not in line]
    if result.returncode != 0:
        for line in remarks[:20]:
            print(line)
        raise CannotRun(f"iverilog stopped with exit code {result.returncode}")
    for line in remarks[:10]:
        print(f"iverilog: {line}")
    return ["vvp", "-n", str(image)], time.time() - started


def run(command, plusargs, folder, prefix, timeout):
    """Returns the lines that start with prefix, with the prefix removed, and the count of memory warnings."""
    result = _run([*command, *plusargs], timeout, " ".join([pathlib.Path(command[-1]).name, *plusargs]), folder)
    if result.returncode != 0:
        raise CannotRun(f"the simulation stopped with exit code {result.returncode}: {result.stderr.strip()[:300]}")
    found = []
    warnings = 0
    for line in result.stdout.splitlines():
        if line.startswith(prefix + " "):
            found.append(line[len(prefix) + 1:])
        elif MEMORY.match(line):
            warnings += 1
        elif not line.strip() or FINISH.match(line):
            continue
        else:
            raise CannotRun(f"unexpected line from the simulation: {line[:200]}")
    if result.stderr.strip():
        raise CannotRun(f"the simulation wrote to stderr: {result.stderr.strip()[:300]}")
    return found, warnings


def verdict(name, misses):
    if misses:
        print(f"{name}: FAIL ({len(misses)} misses)")
        sys.exit(1)
    print(f"{name}: PASS")
    sys.exit(0)
