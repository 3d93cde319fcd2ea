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

# The function checks run beside the flow, and the counts below keep the parts within the
# machine's 15 cores. While the flow runs to placement on its THREADS (4), the depth-16 bench
# and the mutants take 4 jobs each, and the bench takes 3. Coverage and the 900 MHz grade's
# bench follow the bench, 3 jobs each, and the grade's synthesis and early run follow its bench
# on the same 3. The
# floorplan check then takes the flow's threads, and the early run takes 6 jobs once the
# mutants and coverage are done.
CI_LOGS := build/ci
CI_BENCH_JOBS := 3
CI_MUTANT_JOBS := 4
CI_DEPTH16_JOBS := 4
CI_EARLY_JOBS := 6
CI_PARTS := bench coverage g900-bench mutant-proofs g900-sdc bench-depth16 mutants place check early \
  g900-early

ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@echo "ci: $(CI_PARTS), logs in $(CI_LOGS)"
	@$(MAKE) --no-print-directory --output-sync=target -j $(words $(CI_PARTS)) $(addprefix ci-,$(CI_PARTS))
	@failed=0; \
	for part in $(CI_PARTS); do \
	  result="not run"; \
	  if [ -s $(CI_LOGS)/$$part.result ]; then result=$$(cat $(CI_LOGS)/$$part.result); fi; \
	  printf '%-14s %s\n' $$part "$$result"; \
	  case "$$result" in pass*) ;; *) failed=1;; esac; \
	done; \
	if [ $$failed -ne 0 ]; then echo "ci: FAIL"; exit 1; fi; \
	echo "ci: PASS"

# A part is its own make run with its log in $(CI_LOGS). It records its result and prints the
# end of its log when it fails, and the summary of ci fails on anything but a pass. A part
# with a third argument runs only after that part has passed. MAKEFLAGS is emptied, and the
# command line's variables given again, so that the jobserver of this level reaches no tool's
# own make.
define ci_part
	@if [ -n "$(3)" ] && ! grep -q '^pass' $(CI_LOGS)/$(3).result 2>/dev/null; then \
	  echo "not run, $(3) did not pass" > $(CI_LOGS)/$(1).result; \
	  echo "ci: $(1) not run, $(3) did not pass"; \
	  exit 0; \
	fi; \
	start=$$(date +%s); \
	if MAKEFLAGS= $(MAKE) --no-print-directory $(MAKEOVERRIDES) $(2) > $(CI_LOGS)/$(1).log 2>&1; then result=pass; else result=FAIL; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$result, $$seconds s" > $(CI_LOGS)/$(1).result; \
	echo "ci: $(1) $$result after $$seconds s"; \
	if [ $$result = FAIL ]; then tail -n 30 $(CI_LOGS)/$(1).log | sed 's/^/    /'; fi
endef

ci-bench:
	$(call ci_part,bench,bench SIGNOFF_JOBS=$(CI_BENCH_JOBS))

ci-coverage: | ci-bench
	$(call ci_part,coverage,coverage SIGNOFF_JOBS=$(CI_BENCH_JOBS))

ci-g900-bench: | ci-bench
	$(call ci_part,g900-bench,g900-bench G900_SIGNOFF_JOBS=$(CI_BENCH_JOBS))

ci-g900-sdc:
	$(call ci_part,g900-sdc,g900-sdc-check g900-sdc-check-bad)

ci-mutant-proofs:
	$(call ci_part,mutant-proofs,mutant-proofs)

# The depth-16 bench starts at once, because most of its time goes into compiling one C++
# file of about 12 MB on one core. Verilator groups its C++ files by its job count, and with
# fewer than 4 jobs that file is compiled together with others, which makes the build longer.
ci-bench-depth16:
	$(call ci_part,bench-depth16,bench-depth16 BENCH16_JOBS=$(CI_DEPTH16_JOBS))

ci-mutants:
	$(call ci_part,mutants,mutants SIGNOFF_JOBS=$(CI_MUTANT_JOBS))

ci-place:
	$(call ci_part,place,place)

# With -o the placed database is taken as it is, so that the two runs beside each other never
# go back through the flow's stamps, which both would rewrite. THREADS of the early run is
# its job count.
ci-check: | ci-place
	$(call ci_part,check,-o $(B)/place.odb check,place)

ci-early: | ci-place ci-mutants ci-coverage
	$(call ci_part,early,-o $(B)/place.odb early THREADS=$(CI_EARLY_JOBS),place)

ci-g900-early: | ci-g900-bench
	$(call ci_part,g900-early,g900-early G900_SIGNOFF_JOBS=$(CI_BENCH_JOBS))

.PHONY: $(addprefix ci-,$(CI_PARTS))

# FULL SIGN-OFF

# The release's databases are all built before it is judged. The command, the project's own
# checks and the hand-off views then all run, and any one failing fails the target.
-include flow/checks.mk

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

# A step run under a sampler of its memory: the resident memory summed over its processes, and the
# machine's memory in use, at their peaks ($(RECORD)/memory_NAME.txt).
define recorded
	@mkdir -p $(RECORD)
	python3 flow/record/memory.py $$$$ $(RECORD)/memory_$(1).txt & sampler=$$!; \
	  $(2); status=$$?; kill $$sampler 2>/dev/null; wait $$sampler; exit $$status
endef

# Every database is built before the sign-off run starts, one stage at a time: a router (35 to
# 37 GB) beside a sign-off run (about 19 GB) is more than the machine's 47 GB, and the kernel ends
# the router. From an empty build folder this step takes about 6 hours, so it resumes from the
# stamps; make route first is a step that ends at the routed database.
databases:
	$(call recorded,databases,$(MAKE) --no-print-directory $(B)/cae.gds $(B)/final.odb $(B)/final.v)

signoff:
	$(call recorded,signoff,$(MAKE) --no-print-directory databases && \
	  $(MAKE) --no-print-directory signoff-release)

signoff-release: $(B)/cae.gds $(B)/final.odb $(B)/final.v
	signoff run signoff/cae.toml --out build/signoff/cae -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); \
	  command_status=$$?; \
	  $(MAKE) own-checks; \
	  checks_status=$$?; \
	  $(MAKE) views-check; \
	  views_status=$$?; \
	  test $$command_status -eq 0 -a $$checks_status -eq 0 -a $$views_status -eq 0

# The stage record as a table: each stage's start, minutes and peak memory, and each step's peaks
run-record:
	python3 flow/record/report.py $(RECORD)/stages.txt $(wildcard $(RECORD)/memory_*.txt)

.PHONY: bench mutants coverage ir ci databases signoff signoff-release run-record
