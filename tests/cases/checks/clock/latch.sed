# Turns late.spef into a case whose clk_cfg flops lie together and whose one lock-up latch on
# clk_cfg, on a long wire of its own, lies far after them; clk_core keeps late.spef's misses.
/^\*D_NET u_registers\/clk_lockup /s/ [0-9.]*$/ 101.0/
/^2 u_registers\/scan_lockup_0_0:CLK /s/ [0-9.]*$/ 100.0/
/^1 u_registers\/u_lockup_branch:Y u_registers\/scan_lockup_0_0:CLK /s/ [0-9.]*$/ 2000/
