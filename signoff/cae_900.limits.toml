kind = "block"
kit = "asap7"
cells = 96000                      # ceiling: twice the planned 48,000 standard cells

[limits]
ir_drop_pct = 3                    # static drop on each rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power only

[power]
macro_mw = { fakeram_256x64 = 5.0, fakeram7_256x32 = 3.0 }

# CLOCKS, FUNCTIONAL MODE

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.11111                # 900 MHz grade
uncertainty_ns = [0.008, 0.0333333]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 2.22222                # clk_core divided by two
uncertainty_ns = [0.008, 0.0666667]

[[timing.clock]]
name = "clk_phy*"
modes = ["func"]
period_ns = 2.08334
uncertainty_ns = [0.008, 0.0625]

# CLOCKS, SCAN SHIFT MODE

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# PORT BUDGETS, FUNCTIONAL MODE

[[timing.port]]
name = "qm_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "phy*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# THROUGHPUT AND LATENCY

[[goal]]
figure = "bench_max_sweep_cycles"      # FIGURE sweep_cycles: first context read to last write-back of a link's sweep
max = 512

[[goal]]
figure = "bench_max_tx_latency_cycles" # FIGURE tx_latency_cycles: slot-boundary event to TX request, in clk_core cycles
max = 12

# OUTLINE, FIXED AT RTL FREEZE

[[goal]]
figure = "die_area_um2"                # bounding box of the L: 234.36 um square, notch 128.25 um, 53% starting utilization
min = 54924.5
max = 54924.7
