# MODES OF RELEASE 1.x, AT 800 MHz

[[mode]]
name = "func"
sdc = ["constraints/cae_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cae_shift.sdc"]
