include = ["signoff/cae.limits.toml", "signoff/cae.common.toml", "signoff/cae.modes.toml"]
design = "design.json"

[vars]
build = "build/flow"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/cae.gds"
