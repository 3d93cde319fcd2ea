include = ["signoff/cae.limits.toml", "signoff/cae.common.toml", "signoff/cae.modes.toml"]
design = "build/ledger/design.json"

[vars]
build = "build/ledger"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/cae.gds"

# FROZEN LAYOUT OF RELEASE 1.0

[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# PLANNED CHANGE
# Five gates (two inverters, two AO22 and an AND2) in the places of fill cells beside the charge
# register, which the frozen comparison leaves out with the fillers that take up the spare sites.
# At most 90 nets are routed again: the six that gain or change a load (the charge register's old
# D net, the two desc_link bits and the three arms), the five new ones, and the 79 signal nets of
# release 1.0's layout with a wire end on a GCell line inside a pin, which the router cannot enter
# without a stop (DRT-1231).

[[goal]]
figure = "cells_added"
min = 5
max = 5

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 90

# RELEASED RTL PLANTED BACK

[[fault]]
name = "released_charge"
build = "patch -R -p1 build/ledger/src/rtl/cae_builder.v eco/ledger_rtl.patch"
fails = "bench"
