include = ["signoff/cae.limits.toml", "signoff/cae.common.toml", "signoff/cae.modes.toml"]
design = "design.json"

[vars]
build = "build/flow"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/cae.gds"

# FAULTS
# Each patch plants one fault of release 1.1 again (design review, Faults of release 1.1), and the
# directed test named beside it must fail the bench.

[[fault]]
patch = "tests/cases/faults/assoc_mu_timers.patch"   # +test=assoc_mu
fails = "bench"

[[fault]]
patch = "tests/cases/faults/stopped_seed.patch"      # +test=ps_seed
fails = "bench"

[[fault]]
patch = "tests/cases/faults/stopped_association.patch"   # +test=ps_assoc
fails = "bench"

[[fault]]
patch = "tests/cases/faults/merge_off.patch"         # +test=ps_assoc_update
fails = "bench"

[[fault]]
patch = "tests/cases/faults/refill_sweep.patch"      # +test=ps_refill_slot
fails = "bench"

[[fault]]
patch = "tests/cases/faults/early_choice.patch"      # +test=round_robin
fails = "bench"

[[fault]]
patch = "tests/cases/faults/ledger_close.patch"      # +test=ledger_ignored
fails = "bench"

[[fault]]
patch = "tests/cases/faults/phy_reset_count.patch"   # +test=ps_phy_reset
fails = "bench"

[[fault]]
patch = "tests/cases/faults/event_at_stop.patch"     # +test=ps_event_edge
fails = "bench"
