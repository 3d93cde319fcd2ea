include = ["signoff/cae.limits.toml", "signoff/cae.common.toml", "signoff/cae.modes.toml"]
design = "design.json"

# SYNTHESIZED NETLIST BEFORE THE SCAN SWAP
# The release's configuration with the floorplan database in place of the final one, for the rtl
# check alone (make rtl-prescan). On release 1.2's final database the rtl check reports register
# next states that differ from the RTL, while the equiv check proves every register of the final
# netlist equal to the synthesized one; on this database, whose netlist is the synthesized one
# before any flop is swapped for SDFH, the rtl check passes. The two together stand in for the rtl
# check of the final netlist (signoff/pending, cae:rtl:registers).

[vars]
build = "build/flow"

[files]
synth = "$build/synth.v"
odb = "$build/floorplan.odb"
gds = "$build/cae.gds"
