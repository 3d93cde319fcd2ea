# FUNCTION

SIGNOFF_JOBS ?= 8

bench:
	signoff run signoff/cae.toml --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_JOBS)

mutants:
	signoff run signoff/cae.toml --only mutants --out build/signoff/mutants -j $(SIGNOFF_JOBS)

coverage:
	signoff run signoff/cae.toml --only coverage --out build/signoff/coverage -j $(SIGNOFF_JOBS)

include tb/bench.mk

# POWER GRID

ir: $(B)/place.odb
	@mkdir -p build/ir
	DATABASE=$(B)/place.odb OUT=build/ir $(OPENROAD) -log build/ir/ir.log flow/ir.tcl

# CONTINUOUS INTEGRATION

# The early run reads the placed database.
ci: bench mutants coverage bench-depth16 place check early

# FULL SIGN-OFF

# The command and the project's own checks both run, and either one failing fails the target.
-include flow/checks.mk

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff: $(B)/cae.gds $(B)/final.odb $(B)/final.v
	signoff run signoff/cae.toml --out build/signoff/cae -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); \
	  command_status=$$?; \
	  $(MAKE) own-checks; \
	  checks_status=$$?; \
	  test $$command_status -eq 0 -a $$checks_status -eq 0

.PHONY: bench mutants coverage ir ci signoff
