import json
import sys

source, folder, output = sys.argv[1:]
design = json.load(open(source))


def patched(path):
    return f"{folder}/{path}"


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
design["model"] = patched(design["model"])

# The race test runs after the ledger test, in the same run, since the bench allows 12 runs.
runs = design["bench"]["plusargs"]
if runs.count("+test=ledger") != 1:
    sys.exit(f"{source}: no single +test=ledger run to extend")
runs[runs.index("+test=ledger")] = "+test=ledger,ledger_race"

with open(output, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
