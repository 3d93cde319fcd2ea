# THIRD ECO ROUND: CLOCK SINKS BALANCED BY LEAF

# A clock domain whose sinks spread over more than this at SS is balanced, in ps. clk_core read
# 68.7 ps on eco-14's extraction and stays as it is; clk_cfg read 98.3 ps against the 80 ps target.
export ECO_BALANCE_TRIGGER := 75
# Sinks outside the window of this width that holds the most of them move, in ps. On eco-14,
# 55 ps from clk_cfg's 324.4 ps holds all but seven sinks.
export ECO_BALANCE_WINDOW := 55
# A leaf that takes a moved sink has all its sinks inside the window by this much, in ps: one more
# load on a BUFx8 leaf adds about 1 ps.
export ECO_BALANCE_MARGIN := 3
# Farthest distance from a leaf's driver to a sink that it takes, in um, and its most loads after
# the move; the tree's leaves have up to 9.
export ECO_BALANCE_REACH := 30
export ECO_BALANCE_FANOUT := 10
