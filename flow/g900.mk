# 900 MHz GRADE OF RELEASE 1.1

# The release's function at clk_core 900 MHz, beside the release and never in its place. The grade
# starts from rtl/ with its own patches in g900/, applied to a copy in its build folder, and keeps
# the release's stage inputs as they are.
G900 := build/g900
G900_SRC := $(G900)/src
G900_SOURCES := $(wildcard rtl/*.v) tb/cae_tb.sv model/cae_model.sv
G900_PATCHES := $(sort $(wildcard g900/*.patch))
G900_RTL := $(addprefix $(G900_SRC)/,$(wildcard rtl/*.v))
G900_SIGNOFF_JOBS ?= $(SIGNOFF_JOBS)

include flow/config_g900.mk

.PHONY: g900-src g900-bench g900-early g900-ir g900-sdc-check g900-sdc-check-bad

define g900_stamp
	@mkdir -p $(G900)/reports $(G900)/logs
	@{ md5sum $(1); echo '$(2)'; } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# PATCHED SOURCES
# The grade's patches in the order of their names. The design file is the release's with the
# patched copy's paths, the grade's periods and its functional SDC.

$(G900)/src.stamp: FORCE
	$(call g900_stamp,$(G900_SOURCES) $(G900_PATCHES) design.json flow/g900/design.py,$(G900_MHZ))

$(G900_SRC)/patched: $(G900)/src.stamp
	rm -rf $(G900_SRC)
	mkdir -p $(G900_SRC)
	cp -r rtl tb model $(G900_SRC)/
	for patch in $(G900_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(G900_SRC) < $$patch || exit 1; \
	done
	python3 flow/g900/design.py design.json $(G900_SRC) constraints/cae_900_func.sdc $(G900_MHZ) $(G900)/design.json
	touch $@

g900-src: $(G900_SRC)/patched

# The locked bench on the grade's sources
g900-bench: $(G900_SRC)/patched
	signoff run signoff/cae_900.toml --only lock,design,bench --out build/signoff/g900_bench -j $(G900_SIGNOFF_JOBS)

# RUN FOLDER
# The grade runs release 1.x's Makefile and stage scripts in a folder of links: its rtl/ is the
# patched copy, its constraints/cae_func.sdc is the grade's, and each settings file that the grade
# changes is release 1.x's with the grade's file of the same name from flow/g900 appended, so that
# the stage stamps hash both. The databases go to build/g900/flow.
G900_RUN := $(G900)/run
G900_FLOW := $(CURDIR)/$(G900)/flow
G900_SETTINGS := $(wildcard flow/g900/config*.mk)
G900_MAKE = $(MAKE) --no-print-directory -C $(G900_RUN) BUILD=$(G900_FLOW) GRADE_STAGES=flow/g900/stages.mk

$(G900_RUN)/ready: $(G900_SRC)/patched $(G900_SETTINGS) constraints/cae_900_func.sdc constraints/cae_shift.sdc Makefile
	rm -rf $(G900_RUN)
	mkdir -p $(G900_RUN)/flow $(G900_RUN)/constraints $(G900_RUN)/tests
	for entry in flow/*; do \
	  name=$$(basename $$entry); \
	  if [ -f flow/g900/$$name ] && [ $$name != $${name#config} ]; then \
	    cat $$entry flow/g900/$$name > $(G900_RUN)/flow/$$name; \
	  else \
	    ln -s $(CURDIR)/$$entry $(G900_RUN)/flow/$$name; \
	  fi; \
	done
	ln -s $(CURDIR)/Makefile $(CURDIR)/design.json $(CURDIR)/signoff $(CURDIR)/eco $(G900_RUN)/
	ln -s $(CURDIR)/tests/cases $(G900_RUN)/tests/cases
	for folder in rtl tb model; do ln -s $(CURDIR)/$(G900_SRC)/$$folder $(G900_RUN)/$$folder; done
	ln -s $(CURDIR)/constraints/cae_900_func.sdc $(G900_RUN)/constraints/cae_func.sdc
	ln -s $(CURDIR)/constraints/cae_shift.sdc $(G900_RUN)/constraints/cae_shift.sdc
	touch $@

# STAGES
# make g900-STAGE runs release 1.x's stage of that name for the grade, synth to gds.
G900_STAGES := synth floorplan scan global_place place cts tree hold global_route route eco final gds

.PHONY: $(addprefix g900-,$(G900_STAGES))

$(addprefix g900-,$(G900_STAGES)): g900-%: $(G900_RUN)/ready
	+$(G900_MAKE) $*

# Static IR drop on the grade's placement, with the macros' 800 MHz estimates scaled to its clock
# and the cell activity at its clk_core
g900-ir: g900-place
	@mkdir -p $(G900)/ir
	cd $(G900_RUN) && DATABASE=$(G900_FLOW)/place.odb OUT=$(CURDIR)/$(G900)/ir \
	  MACRO_POWER_SCALE=$$(python3 -c 'print($(G900_MHZ) / 800)') \
	  $(OPENROAD) -log $(CURDIR)/$(G900)/ir/ir.log flow/ir.tcl

# The grade's SDC held to its limits on the synthesized netlist, whose scan ports are those of the RTL
g900-early: g900-synth
	signoff run signoff/cae_900.toml --early $(G900)/flow/synth.v --out build/signoff/g900_early -j $(G900_SIGNOFF_JOBS)

# FUNCTIONAL SDC
# The committed SDC must be what the generator writes from the release SDC at the grade's clock.
g900-sdc-check:
	@mkdir -p $(G900)
	python3 flow/g900/sdc.py constraints/cae_func.sdc $(G900)/cae_900_func.sdc $(G900_MHZ)
	cmp constraints/cae_900_func.sdc $(G900)/cae_900_func.sdc
	@echo "g900-sdc-check PASS"

# Each edit in tests/cases/g900 breaks a period-derived line of the release SDC, and the
# generator must refuse every one.
g900-sdc-check-bad:
	@mkdir -p $(G900)/bad
	@for edit in tests/cases/g900/*.sed; do \
	  sed -f $$edit constraints/cae_func.sdc > $(G900)/bad/release.sdc; \
	  if cmp -s constraints/cae_func.sdc $(G900)/bad/release.sdc; then echo "$$edit changes nothing"; exit 1; fi; \
	  if python3 flow/g900/sdc.py $(G900)/bad/release.sdc $(G900)/bad/out.sdc $(G900_MHZ) 2>/dev/null; then \
	    echo "$$edit: the generator accepted it"; exit 1; \
	  fi; \
	  echo "$$edit: refused"; \
	done; echo "g900-sdc-check-bad PASS"
