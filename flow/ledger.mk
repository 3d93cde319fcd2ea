# RELEASE 1.1: LEDGER ECO ON RELEASE 1.0's FINAL DATABASE

# Release 1.0's sources and flow stay as they are. The fix and its test are patches in eco/, applied
# to a copy in the ECO's build folder, and the ECO edits release 1.0's final database.
LEDGER := build/ledger
LEDGER_SRC := $(LEDGER)/src
LEDGER_SOURCES := $(wildcard rtl/*.v) tb/cae_tb.sv model/cae_model.sv
LEDGER_PATCHES := eco/ledger_rtl.patch eco/ledger_bench.patch
LEDGER_RTL := $(addprefix $(LEDGER_SRC)/,$(wildcard rtl/*.v))
LEDGER_CORNERS := SS TT FF

include flow/config_ledger.mk

LEDGER_ENV := BUILD=$(LEDGER) LEDGER_START=$(B)/final.odb

define ledger_stamp
	@mkdir -p $(LEDGER)/reports $(LEDGER)/logs
	@{ md5sum $(1); echo '$(2)'; } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: ledger ledger-src ledger-bench ledger-synth ledger-databases ledger-signoff ledger-checks ledger-views

ledger: $(LEDGER)/cae.gds

# PATCHED SOURCES

$(LEDGER)/src.stamp: FORCE
	$(call ledger_stamp,$(LEDGER_SOURCES) $(LEDGER_PATCHES) design.json flow/ledger/design.py)

$(LEDGER_SRC)/patched: $(LEDGER)/src.stamp
	rm -rf $(LEDGER_SRC)
	mkdir -p $(LEDGER_SRC)
	cp -r rtl tb model $(LEDGER_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(LEDGER_SRC) < eco/ledger_rtl.patch
	patch -p1 --no-backup-if-mismatch -d $(LEDGER_SRC) < eco/ledger_bench.patch
	python3 flow/ledger/design.py design.json $(LEDGER_SRC) $(LEDGER)/design.json
	touch $@

ledger-src: $(LEDGER_SRC)/patched

# The patched bench on the patched RTL, as CI runs it
ledger-bench: $(LEDGER_SRC)/patched
	signoff run signoff/cae_ledger.toml --only lock,design,bench --out build/signoff/ledger_bench -j $(SIGNOFF_JOBS)

# SYNTHESIS OF THE PATCHED RTL
# The flow's own synthesis rule, run in the ECO's build folder on the patched copy. Its netlist is
# what the equivalence check compares the ECO's netlist with.
ledger-synth: $(LEDGER_SRC)/patched
	$(MAKE) --no-print-directory BUILD=$(LEDGER) RTL="$(LEDGER_RTL)" $(LEDGER)/synth.v

# ECO

$(LEDGER)/eco.stamp: $(B)/final.odb FORCE
	$(call ledger_stamp,$(B)/final.odb flow/ledger/eco.tcl flow/eco_common.tcl flow/common.tcl \
	  flow/eco_slew.tcl flow/slvt.tcl flow/config.mk flow/config_route.mk flow/config_eco.mk flow/config_ledger.mk \
	  constraints/cae_func.sdc)

# A run that stops on DRT-1231 is not repeated: moving a cell that the change never touched, as
# the release flow's rounds do, would break the frozen placement.
$(LEDGER)/eco.odb: $(LEDGER)/eco.stamp | $(RUNTIME_LIBS)
	rm -f $(LEDGER)/eco_access.txt
	$(LEDGER_ENV) stdbuf -oL $(OPENROAD) -log $(LEDGER)/logs/eco.log flow/ledger/eco.tcl > $(LEDGER)/logs/eco.out

$(LEDGER)/eco_spef.stamp: $(LEDGER)/eco.odb FORCE
	$(call ledger_stamp,$(LEDGER)/eco.odb flow/extract.tcl flow/common.tcl flow/config.mk)

$(LEDGER)/eco.spef: $(LEDGER)/eco_spef.stamp
	EXTRACT_DB=$(LEDGER)/eco.odb EXTRACT_SPEF=$@ BUILD=$(LEDGER) $(OPENROAD) -log $(LEDGER)/logs/extract.log \
	  flow/extract.tcl

# TIMING ON THE ECO's EXTRACTION
# Functional mode one corner a session, and shift mode; any negative slack fails the stage.
$(LEDGER)/check.stamp: $(LEDGER)/eco.odb $(LEDGER)/eco.spef FORCE
	$(call ledger_stamp,$(LEDGER)/eco.odb $(LEDGER)/eco.spef flow/ledger/check.tcl flow/slvt.tcl flow/common.tcl \
	  flow/config.mk constraints/cae_func.sdc constraints/cae_shift.sdc)

$(LEDGER)/checked: $(LEDGER)/check.stamp
	@for corner in $(LEDGER_CORNERS); do \
	  echo "ledger: func at $$corner"; \
	  CHECK_MODE=func CHECK_CORNERS=$$corner $(LEDGER_ENV) $(OPENROAD) -log $(LEDGER)/logs/check_func_$$corner.log \
	    flow/ledger/check.tcl > /dev/null || { tail -5 $(LEDGER)/logs/check_func_$$corner.log; exit 1; }; \
	  head -1 $(LEDGER)/reports/check_func_$$corner.txt; \
	done
	CHECK_MODE=shift CHECK_CORNERS="$(LEDGER_CORNERS)" $(LEDGER_ENV) $(OPENROAD) -log $(LEDGER)/logs/check_shift.log \
	  flow/ledger/check.tcl > /dev/null || { tail -5 $(LEDGER)/logs/check_shift.log; exit 1; }
	@head -1 $(LEDGER)/reports/check_shift_$(subst $() ,_,$(LEDGER_CORNERS)).txt
	touch $@

# FINAL VIEWS AND GDS

$(LEDGER)/final.stamp: $(LEDGER)/checked FORCE
	$(call ledger_stamp,$(LEDGER)/eco.odb $(LEDGER)/checked flow/ledger/finish.tcl flow/port_wires.tcl flow/slvt.tcl \
	  flow/common.tcl flow/config.mk)

$(LEDGER)/final.odb $(LEDGER)/final.def $(LEDGER)/final.v &: $(LEDGER)/final.stamp
	$(LEDGER_ENV) $(OPENROAD) -log $(LEDGER)/logs/finish.log flow/ledger/finish.tcl

# The technology file's LEF paths count from the DEF's folder, so the ECO has its own.
$(LEDGER)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_UTIL)/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(SLVT_LEF) $(MACRO_LEFS) --reference-dir $(LEDGER)

$(LEDGER)/cae.gds: $(LEDGER)/final.def $(LEDGER)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=cae -rd in_def=$(LEDGER)/final.def \
	  -rd in_files="$(CELL_GDS) $(SLVT_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(LEDGER)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_UTIL)/def2stream.py 2>&1 | tee $(LEDGER)/logs/gds.log
	@if grep -q '^\[ERROR\]' $(LEDGER)/logs/gds.log; then rm -f $@; echo "GDS: errors in $(LEDGER)/logs/gds.log"; exit 1; fi

$(LEDGER)/final.png: $(LEDGER)/final.def flow/layout_picture.py
	klayout -zz -rd def_file=$< -rd macro_lefs="$(MACRO_LEFS)" -rd image=$@ -r flow/layout_picture.py

# SIGN-OFF OF RELEASE 1.1
# The ECO's configuration, and the project's own checks and views on its layout, each in folders
# of its own.
LEDGER_SIGNOFF := build/signoff/cae_ledger
LEDGER_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
LEDGER_CHECK_VARIABLES := FINAL_DB=$(LEDGER)/final.odb FINAL_V=$(LEDGER)/final.v CHECKS=build/checks_ledger \
  SIGNOFF_SPEF_DIR=$(LEDGER_SIGNOFF)/parasitics RTL="$(LEDGER_RTL)"

# Everything that the sign-off run of release 1.1 reads, one stage at a time. make signoff builds it
# before either sign-off run starts, so that these lines find nothing to do there.
ledger-databases: $(B)/final.odb
	$(MAKE) --no-print-directory ledger-src
	$(MAKE) --no-print-directory ledger-synth
	$(MAKE) --no-print-directory $(LEDGER)/cae.gds $(LEDGER)/final.v

ledger-signoff: ledger-databases
	signoff run signoff/cae_ledger.toml --out $(LEDGER_SIGNOFF) -j $(SIGNOFF_JOBS) $(LEDGER_SIGNOFF_FLAGS); \
	  command_status=$$?; \
	  $(MAKE) ledger-checks; \
	  checks_status=$$?; \
	  $(MAKE) ledger-views; \
	  views_status=$$?; \
	  test $$command_status -eq 0 -a $$checks_status -eq 0 -a $$views_status -eq 0

ledger-checks:
	$(MAKE) own-checks $(LEDGER_CHECK_VARIABLES)

# make views gives release 1.1's views too, since that is the release that the SoC receives.
views: ledger-views

ledger-views: $(B)/final.odb
	$(MAKE) --no-print-directory $(LEDGER)/cae.gds $(LEDGER)/final.v
	$(MAKE) views-check B=$(LEDGER) VIEWS=build/views_ledger -o $(LEDGER)/final.odb -o $(LEDGER)/cae.gds
