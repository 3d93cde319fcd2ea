include = "signoff/cae.limits.toml"
design = "design.json"

[vars]
build = "build/flow"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/cae.gds"

# MACROS

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/cae_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cae_shift.sdc"]

# PORT BUDGETS BEYOND THE SPECIFICATION'S

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "cfg_phase"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for SDFH and stitched into 16 chains after global placement, so the synthesized netlist has no scan"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lock-up latches where a scan chain passes from one clock branch to another"

# CROSSINGS, FUNCTIONAL MODE

[[crossing]]
scheme = "synchroniser"
from = ["u_phy*/u_fifo.write_gray*"]
reason = "Gray-coded write pointer of each PHY event FIFO into clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_phy*/u_fifo.entry*"]
reason = "event words held in the FIFO and read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "synchroniser"
from = ["u_phy*/arm_toggle*"]
reason = "arm toggle from clk_core into each clk_phy"

[[crossing]]
scheme = "qualified"
from = ["u_phy*/arm_hold*"]
reason = "arm AC and busy count held from the toggle until the next arm, taken once the synchronized toggle changes"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_phy0_n", "rst_phy1_n", "rst_phy2_n"]
modes = ["func"]
reason = "asynchronous reset ports, each synchronized into every domain that it clears"

# CROSSINGS, SHIFT MODE

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_phy0_n", "rst_phy1_n", "rst_phy2_n"]
modes = ["shift"]
reason = "in shift every register runs on clk_test and takes its scan input, and the tester holds the resets high"
