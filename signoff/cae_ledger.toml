include = ["signoff/cae.limits.toml", "signoff/cae.common.toml"]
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
except = ["FILLER_387_1514", "FILLER_388_1524", "FILLER_389_1540", "FILLER_390_1551", "FILLER_392_1548"]
reason = "the five new gates of the charge fix take the places of these five fill and decap cells next to the charge register, since the core has no empty site; no logic cell moves"

# PLANNED CHANGE
# Five gates (two inverters, two AO22 and an AND2) and four one-site fillers in the spare sites of
# the two DECAPx4 and two DECAPx1 cells that they replace. The six nets that gain or change a load
# (the charge register's old D net, the two desc_link bits and the three arms) are routed again
# with the five new nets, and so are the 79 signal nets of release 1.0's layout with a wire end on
# a GCell line inside a pin, which the router cannot enter without a stop (DRT-1231).

[[goal]]
figure = "cells_added"
min = 9
max = 9

[[goal]]
figure = "cells_removed"
min = 5
max = 5

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 85
max = 90

# RELEASED RTL PLANTED BACK

[[fault]]
name = "released_charge"
build = "patch -R -p1 build/ledger/src/rtl/cae_builder.v eco/ledger_rtl.patch"
fails = "bench"
