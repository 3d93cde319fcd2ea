include = ["signoff/cae_900.limits.toml", "signoff/cae.common.toml", "signoff/cae_900.modes.toml"]
design = "build/g900/design.json"

# 900 MHz GRADE OF RELEASE 1.1
# Release 1.1's function (rtl/ with eco/ledger_rtl.patch) with the patches in g900/, built by
# make g900 in build/g900 with the settings of flow/config_g900.mk.

[vars]
build = "build/g900/flow"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/cae.gds"

# DROP-IN AT THE SoC's FLOORPLAN
# The boundary of release 1.x as its floorplan stage places it: the same outline, port pins and pin
# order. make g900 builds that stage of release 1.0 (synthesis and floorplan) when it is not there.

[frozen]
start = "build/flow/floorplan.odb"
keep = ["ports", "pins", "pin_order", "outline"]

# RELEASE 1.0's CHARGE LOGIC PLANTED BACK

[[fault]]
name = "released_charge"
build = "patch -R -p1 build/g900/src/rtl/cae_builder.v eco/ledger_rtl.patch"
fails = "bench"
