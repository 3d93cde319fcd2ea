# ECO ROUNDS

# Margins of the repairs on the routed database. The SS round repairs hold in shift mode, the FF
# round in functional mode. Kept apart from the routing settings, so that a change here reruns
# the ECO rounds and not the router.
export ECO_SLEW_MARGIN := 10
export ECO_CAP_MARGIN := 10
export ECO_SLOW_HOLD_MARGIN := 20
export ECO_FAST_HOLD_MARGIN := 8
