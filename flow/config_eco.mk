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
# Such a leaf buffer becomes this cell and moves this fraction of the way to its sinks; a gate or a
# trunk sink gets this buffer the same fraction of the way from its net's driver. eco-12 moved
# leaves the whole way and put the buffer beside the gate, which made the clock tree miss its
# insertion and skew limits on signoff-3 (run records, eco section). Both are SLVT, as the tree's
# buffers are.
export ECO_CLOCK_LEAF := BUFx16f_ASAP7_75t_SL
export ECO_CLOCK_BUFFER := BUFx16f_ASAP7_75t_SL
export ECO_CLOCK_FRACTION := 0.5
# Nets with a pin above this fraction of the 320 ps slew limit on the extraction are mended: an
# inverter or buffer below this drive strength is sized up to it, another cell gets this buffer
# beside it for all its loads, and a strong driver gets it among the farther half of its loads.
export ECO_SPLIT_FRACTION := 0.85
export ECO_SPLIT_BUFFER := BUFx12f_ASAP7_75t_L
export ECO_DRIVER_STRENGTH := 8

# The ECO's session holds the parasitics of three corners beside the router's data, 36.6 GB at
# 8 threads with two corners, so it keeps 8.
export ECO_THREADS := 8
