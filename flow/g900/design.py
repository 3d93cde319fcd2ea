import json
import sys

USAGE = 'usage: design.py RELEASE_DESIGN SOURCE_FOLDER GRADE_FUNC_SDC CORE_MHZ OUT'

if len(sys.argv) != 6:
    sys.exit(USAGE)
source, folder, sdc, mhz, output = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4]), sys.argv[5]
design = json.load(open(source))
period_ns = float("%.6g" % (1e3 / mhz))


def patched(path):
    return f"{folder}/{path}"


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
design["model"] = patched(design["model"])

cores = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
if len(cores) != 1:
    sys.exit(f"{source}: not one clk_core clock")
cores[0]["period_ns"] = period_ns
cores[0]["target_ns"] = period_ns

if design["flow"]["sdc"] != ["constraints/cae_func.sdc"]:
    sys.exit(f"{source}: the flow's SDC is not the release's functional SDC")
design["flow"]["sdc"] = [sdc]

with open(output, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
