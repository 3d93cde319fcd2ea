# 900 MHz GRADE: SETTINGS BY STAGE
# Release 1.x's settings stand wherever a line here does not replace them.

# CLOCKS
# clk_core at 900 MHz; clk_cfg, divided on the block, follows it. The functional SDC is written
# from release 1.x's with every period-derived number at this frequency (flow/g900/sdc.py).
G900_MHZ := 900
