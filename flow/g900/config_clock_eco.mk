# GRADE: THIRD ECO ROUND

# No clock sink moves to another leaf, for the reason in config_eco.mk: no domain's spread at SS,
# in ps, reaches this trigger, so the round finds nothing to move and routes nothing.
export ECO_BALANCE_TRIGGER := 1000
