# a port budget written as one clk_core period
s/-max 500 \$core_inputs/-max 1250 $core_inputs/
