# the clk_cfg setup uncertainty no longer reads as release 1.x wrote it
s/-setup 75 \[get_clocks clk_cfg\]/-setup 76 [get_clocks clk_cfg]/
