#!/usr/bin/env python3
import os
import signal
import sys
import time


# Recipe shell of the Makefile. Where STAGE_RECORD names a file, each recipe line appends its start,
# wall time in s, peak memory of its largest process in MB, exit status, target and command.
def main():
    args = sys.argv[1:]
    record = os.environ.get("STAGE_RECORD", "")
    # make's $(shell ...) calls have no target and are not recorded.
    if not record or not os.environ.get("STAGE_TARGET"):
        os.execv("/bin/sh", ["/bin/sh"] + args)
    directory = os.path.dirname(record)
    if directory:
        os.makedirs(directory, exist_ok=True)
    start = time.time()
    pid = os.fork()
    if pid == 0:
        os.execv("/bin/sh", ["/bin/sh"] + args)

    # make ends a recipe with SIGINT or SIGTERM; the line's shell gets the same signal.
    def forward(number, _frame):
        try:
            os.kill(pid, number)
        except ProcessLookupError:
            pass

    for number in (signal.SIGINT, signal.SIGTERM, signal.SIGHUP):
        signal.signal(number, forward)
    while True:
        try:
            _, wait_status, usage = os.wait4(pid, 0)
            break
        except InterruptedError:
            continue
    status = os.waitstatus_to_exitcode(wait_status)
    seconds = time.time() - start
    command = args[-1].strip().replace("\t", " ").replace("\n", " ") if args else ""
    command = " ".join(command.split())[:120]
    line = "%s\t%.1f\t%.0f\t%d\t%s\t%s\n" % (
        time.strftime("%Y-%m-%dT%H:%M:%S", time.gmtime(start)), seconds, usage.ru_maxrss / 1024.0,
        status, os.environ.get("STAGE_TARGET", "?"), command)
    try:
        with open(record, "a") as handle:
            handle.write(line)
    except OSError as error:
        sys.stderr.write("stage record: cannot write %s: %s\n" % (record, error))
        return status if status != 0 else 2
    if status < 0:
        return 128 - status
    return status


if __name__ == "__main__":
    sys.exit(main())
