import json
import sys

USAGE = 'usage: design.py RELEASE_1_1_DESIGN GRADE_FUNC_SDC CORE_MHZ OUT'

if len(sys.argv) != 5:
    sys.exit(USAGE)
source, sdc, mhz, output = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
design = json.load(open(source))
period_ns = float("%.6g" % (1e3 / mhz))

cores = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
if len(cores) != 1:
    sys.exit(f"{source}: not one clk_core clock")
cores[0]["period_ns"] = period_ns
cores[0]["target_ns"] = period_ns

if design["flow"]["sdc"] != ["constraints/cae_func.sdc"]:
    sys.exit(f"{source}: the flow's SDC is not release 1.x's functional SDC")
design["flow"]["sdc"] = [sdc]

with open(output, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
