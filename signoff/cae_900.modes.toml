# MODES OF THE 900 MHz GRADE
# Functional mode at the grade's clocks (flow/g900/sdc.py writes its SDC from release 1.x's);
# scan shift at 10 ns is release 1.x's.

[[mode]]
name = "func"
sdc = ["constraints/cae_900_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cae_shift.sdc"]
