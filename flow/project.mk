# FUNCTION

SIGNOFF_JOBS ?= 8

bench:
	signoff run signoff/cae.toml --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_JOBS)

mutants:
	signoff run signoff/cae.toml --only mutants --out build/signoff/mutants -j $(SIGNOFF_JOBS)

# POWER GRID

ir: $(B)/place.odb
	@mkdir -p build/ir
	DATABASE=$(B)/place.odb OUT=build/ir $(OPENROAD) -log build/ir/ir.log flow/ir.tcl

# CONTINUOUS INTEGRATION

# Mutants join once every bench run passes. The early run reads the placed database.
ci: bench place check early

.PHONY: bench mutants ir ci
