# ECO ROUNDS

# Margins of the repairs on the routed database, in percent for slew and capacitance and in ps for
# hold at SS and FF. Kept apart from the routing settings, so that a change here reruns the ECO
# and not the router.
export ECO_SLEW_MARGIN := 10
export ECO_CAP_MARGIN := 10
export ECO_HOLD_MARGIN := 10

# Clock pins above this slew at the worst corner (SS, about 1.1 times TT) are mended, in ps: the
# sign-off limit is 60 ps at TT, and the clock tree's target 50.
export ECO_CLOCK_SLEW_TRIGGER := 50
# Nets with a pin above this fraction of the 320 ps slew limit on the extraction are split, with
# this buffer driving the farther half of their loads.
export ECO_SPLIT_FRACTION := 0.85
export ECO_SPLIT_BUFFER := BUFx12f_ASAP7_75t_L

# The ECO's session holds the parasitics of three corners beside the router's data, 36.6 GB at
# 8 threads with two corners, so it keeps 8.
export ECO_THREADS := 8
