# HAND-OFF VIEWS

# Built from the signed final database into build/views. While the flow's inputs have moved on
# since that database (an edited stage script, say), its stamps would rebuild every stage first:
# run 'make -o build/flow/final.odb -o build/flow/cae.gds views' to take the database as it is.
# Another layout gets views of its own with B and VIEWS set on the command line, and its
# database and GDS named with -o in the same way.
VIEW_DATABASE := $(B)/final.odb
VIEW_GDS := $(B)/cae.gds
VIEW_SDC_DIR := constraints
VIEWS := build/views
VIEW_WORK := $(VIEWS)/work
VIEW_CHECKS := $(VIEWS)/check
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift

# Outline of the L, in um: the box's side and the corner of the north-east notch
VIEW_BOX := 234.36
VIEW_NOTCH := 106.11
# Largest difference between a model's port figures and the flat block's, in ps
INPUT_TOLERANCE := 1.0
OUTPUT_TOLERANCE := 10.0
# Output load of the functional SDC, in fF, put on the model's outputs too
PORT_LOAD := 5

VIEW_LIBERTY := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/cae_$(corner).lib)
VIEW_EARLY_LIBERTY := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/cae_$(corner)_early.lib)
VIEW_SPEF := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/cae_$(corner).spef)
VIEW_SDC := $(foreach mode,$(VIEW_MODES),$(VIEWS)/cae_$(mode).sdc)
VIEW_FILES := $(VIEWS)/cae.gds $(VIEWS)/cae.lef $(VIEWS)/cae.v $(VIEWS)/cae_pg.v \
  $(VIEW_LIBERTY) $(VIEW_EARLY_LIBERTY) $(VIEW_SPEF) $(VIEW_SDC)

VIEW_ENV := DATABASE=$(VIEW_DATABASE) LIB_DIR=$(LIB_DIR) WORK=$(VIEW_WORK)
STA := sta -no_init -no_splash -threads $(THREADS) -exit
VIEW_TIMEOUT := timeout 1800

.PHONY: views views-check views-check-bad

views: views-check

# GDS AND ABSTRACT

$(VIEWS)/cae.gds: $(VIEW_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/cae.lef: $(VIEW_DATABASE) flow/views/abstract.tcl
	@mkdir -p $(@D)/logs
	$(VIEW_ENV) LEF=$@ $(OPENROAD) -log $(@D)/logs/abstract.log flow/views/abstract.tcl

# NETLISTS

$(VIEWS)/cae.v $(VIEWS)/cae_pg.v &: $(VIEW_DATABASE) flow/views/netlist.tcl
	@mkdir -p $(@D)/logs
	$(VIEW_ENV) NETLIST=$(VIEWS)/cae.v SUPPLY_NETLIST=$(VIEWS)/cae_pg.v $(OPENROAD) \
	  -log $(@D)/logs/netlist.log flow/views/netlist.tcl

# PARASITICS

# ASAP7 has one rule file, and sign-off reads one extraction at SS, TT and FF. The sessions on
# the database read it in sign-off's form, with '|' as divider since flat names keep their
# slashes. The hand-off SPEF is read against the netlist, where a bare slash means hierarchy,
# so there each name's slashes are escaped (u_status\/_2356_) and the divider is '/'. The
# corner files are links to one file.
$(VIEW_WORK)/cae.spef: $(VIEW_DATABASE) flow/views/extract.tcl
	@mkdir -p $(@D) $(VIEWS)/logs
	$(VIEW_ENV) SPEF=$@.raw $(OPENROAD) -log $(VIEWS)/logs/extract.log flow/views/extract.tcl
	sed '1,20s/^\*DIVIDER \/$$/*DIVIDER |/' $@.raw > $@
	grep -q '^\*DIVIDER |$$' $@
	rm $@.raw

$(VIEWS)/cae_SS.spef: $(VIEW_WORK)/cae.spef
	sed '1,20s/^\*DIVIDER |$$/*DIVIDER \//' $< | awk '/^\*PORTS/ { ports = 1 } \
	  !ports && /^\*[0-9]+ / { gsub("/", "\\/") } { print }' > $@
	grep -q '^\*DIVIDER /$$' $@

$(VIEWS)/cae_TT.spef $(VIEWS)/cae_FF.spef: $(VIEWS)/cae_SS.spef
	ln -f $< $@

# TIMING MODELS

# The model's SDC is the functional one less its port driver, whose delay write_timing_model
# would count into every arc.
$(VIEWS)/cae_func_model.sdc: $(VIEW_SDC_DIR)/cae_func.sdc
	@mkdir -p $(@D)
	test $$(grep -c '^set_driving_cell ' $<) -eq 1
	sed '/^set_driving_cell /d' $< > $@

# One session per corner: with several loaded, every model would get the slow corner's times.
$(VIEWS)/cae_%.lib: $(VIEW_DATABASE) $(VIEW_WORK)/cae.spef $(VIEWS)/cae_func_model.sdc flow/views/model.tcl \
    flow/checks/common.tcl
	@mkdir -p $(@D)/logs $(VIEW_WORK)
	$(VIEW_ENV) CORNER=$* SPEF=$(VIEW_WORK)/cae.spef SDC=$(VIEWS)/cae_func_model.sdc LIBERTY=$@ \
	  $(OPENROAD) -log $(@D)/logs/model_$*.log flow/views/model.tcl

# The early figures are taken with every input at 0 on the default arrival clock, as
# write_timing_model takes them. The SDC's input delays are left out, because OpenSTA cannot
# unset one with a reference pin, and with them the hold false paths from clk_core into the PHY
# domains would drop arcs that the late model holds (scan_en against clk_phy0 to clk_phy2).
$(VIEWS)/cae_func_early.sdc: $(VIEWS)/cae_func_model.sdc
	test $$(grep -c '^ *set_input_delay ' $<) -gt 0
	sed '/^ *set_input_delay /d' $< > $@
	test $$(grep -c 'set_input_delay' $@) -eq 0

# The early model, for read_liberty -min, is the late one with the flat block's earliest
# figures in its output, through and hold tables. It keeps the late model's cell, pins and
# arcs, since the timer pairs the two libraries arc by arc.
$(VIEWS)/cae_%_early.lib: $(VIEWS)/cae_%.lib $(VIEW_DATABASE) $(VIEW_WORK)/cae.spef $(VIEWS)/cae_func_early.sdc \
    flow/views/early.tcl flow/views/early_model.py flow/views/ports.tcl flow/checks/common.tcl
	@mkdir -p $(@D)/logs $(VIEW_WORK)
	$(VIEW_ENV) CORNER=$* SPEF=$(VIEW_WORK)/cae.spef SDC=$(VIEWS)/cae_func_early.sdc FIGURES=$(VIEW_WORK)/early_$*.tsv \
	  $(OPENROAD) -log $(@D)/logs/early_$*.log flow/views/early.tcl
	$(PYTHON_EXE) -B flow/views/early_model.py --late $< --figures $(VIEW_WORK)/early_$*.tsv --load $(PORT_LOAD) \
	  --library cae_$*_early --out $@

# CONSTRAINTS

$(VIEWS)/cae_%.sdc: $(VIEW_DATABASE) $(VIEW_WORK)/cae.spef $(VIEW_SDC_DIR)/cae_%.sdc \
    flow/views/constraints.tcl flow/checks/common.tcl
	@mkdir -p $(@D)/logs $(VIEW_WORK)
	$(VIEW_ENV) SPEF=$(VIEW_WORK)/cae.spef MODE_SDC=$(VIEW_SDC_DIR)/cae_$*.sdc CONSTRAINTS=$@ \
	  $(OPENROAD) -log $(@D)/logs/constraints_$*.log flow/views/constraints.tcl

# READ-BACK CHECKS

# The flat block's port figures at each corner, from the netlist, SPEF and SDC that the models
# were written from.
$(VIEW_CHECKS)/flat_%.tsv: $(VIEWS)/cae.v $(VIEWS)/cae_%.spef $(VIEWS)/cae_func_model.sdc \
    flow/views/flat.tcl flow/views/ports.tcl flow/views/sta.tcl flow/checks/common.tcl
	@mkdir -p $(@D) $(VIEW_WORK)
	CORNER=$* LIB_DIR=$(LIB_DIR) WORK=$(VIEW_WORK) NETLIST=$(VIEWS)/cae.v SPEF=$(VIEWS)/cae_$*.spef \
	  SDC=$(VIEWS)/cae_func_model.sdc TIMING=$@ $(STA) flow/views/flat.tcl > $(@D)/flat_$*.log

check_lef = LEF=$(1) NETLIST=$(2) BOX=$(VIEW_BOX) NOTCH=$(VIEW_NOTCH) $(OPENROAD) flow/views/check_lef.tcl
check_liberty = CHECK=$(1) LIBERTY=$(2) EARLY_LIBERTY=$(3) FIGURES="$(4)" TIMING=$(5) CORNER=$(6) \
  NETLIST=$(VIEWS)/cae.v WORK=$(VIEW_WORK) PORT_LOAD=$(PORT_LOAD) INPUT_TOLERANCE=$(INPUT_TOLERANCE) \
  OUTPUT_TOLERANCE=$(OUTPUT_TOLERANCE) $(STA) flow/views/check_liberty.tcl

# Figures of each model check: the late model alone, the early one alone, and the two read as
# -max and -min. write_timing_model writes one table per arc from the latest paths, so the late
# model's earliest output arrivals lie 10 to 57 ps after the flat block's; they are judged in the
# early model and in the pair, which is what the SoC reads.
LATE_FIGURES := setup hold output_max
EARLY_FIGURES := hold output_min through_min
PAIR_FIGURES := setup hold output_max output_min through_max through_min
late_check = $(call check_liberty,views_liberty,$(1),,$(LATE_FIGURES),$(2),$(3))
early_check = $(call check_liberty,views_liberty_early,$(1),,$(EARLY_FIGURES),$(2),$(3))
pair_check = $(call check_liberty,views_liberty_pair,$(1),$(2),$(PAIR_FIGURES),$(3),$(4))
check_gds = $(PYTHON_EXE) -B flow/views/check_gds.py --top cae --box $(VIEW_BOX) --notch $(VIEW_NOTCH) $(1)
check_spef = NETLIST=$(VIEWS)/cae.v LIB_DIR=$(LIB_DIR) WORK=$(VIEW_WORK) SPEF_FILES="$(1)" \
  $(STA) flow/views/check_spef.tcl
check_sdc = NETLIST=$(VIEWS)/cae.v LIB_DIR=$(LIB_DIR) WORK=$(VIEW_WORK) SDC=$(1) \
  $(STA) flow/views/check_sdc.tcl

views-check: $(VIEW_FILES) $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECKS)/flat_$(corner).tsv)
	@failed=0; \
	$(VIEW_TIMEOUT) env $(call check_lef,$(VIEWS)/cae.lef,$(VIEWS)/cae.v) || failed=1; \
	$(VIEW_TIMEOUT) env $(call check_lef,$(VIEWS)/cae.lef,$(VIEWS)/cae_pg.v) || failed=1; \
	for corner in $(VIEW_CORNERS); do \
	  flat=$(VIEW_CHECKS)/flat_$$corner.tsv; \
	  $(VIEW_TIMEOUT) env $(call late_check,$(VIEWS)/cae_$$corner.lib,$$flat,$$corner) || failed=1; \
	  $(VIEW_TIMEOUT) env $(call early_check,$(VIEWS)/cae_$${corner}_early.lib,$$flat,$$corner) || failed=1; \
	  $(VIEW_TIMEOUT) env $(call pair_check,$(VIEWS)/cae_$$corner.lib,$(VIEWS)/cae_$${corner}_early.lib,$$flat,$$corner) \
	    || failed=1; \
	done; \
	$(VIEW_TIMEOUT) env $(call check_gds,$(VIEWS)/cae.gds) || failed=1; \
	$(VIEW_TIMEOUT) env $(call check_spef,$(VIEW_SPEF)) || failed=1; \
	for sdc in $(VIEW_SDC); do $(VIEW_TIMEOUT) env $(call check_sdc,$$sdc) || failed=1; done; \
	if [ $$failed -ne 0 ]; then echo "views-check: FAIL"; exit 1; fi; echo "views-check: PASS"

# BAD INPUTS

# Each check reads its bad input, made from the views by tests/cases/views/make_bad.py, and must
# fail on the planted fault (the last argument, a text its report must hold). A pass, a failure
# for another reason alone, or a check that cannot run fails this target.
VIEW_BAD := $(VIEWS)/bad

define expect_view_miss
if $(VIEW_TIMEOUT) env $(2) > $(VIEW_BAD)/$(1).log 2>&1; then echo "$(1): passed on its bad input"; failed=1; \
elif ! grep -q '^$(3): FAIL ([0-9]* misses)' $(VIEW_BAD)/$(1).log; then \
  echo "$(1): could not run on its bad input, see $(VIEW_BAD)/$(1).log"; failed=1; \
elif ! grep -qF '$(4)' $(VIEW_BAD)/$(1).log; then \
  echo "$(1): failed on its bad input without finding '$(4)', see $(VIEW_BAD)/$(1).log"; failed=1; \
else echo "$(1) on its bad input:"; grep -F '$(4)' $(VIEW_BAD)/$(1).log | head -3 | sed 's/^/  /'; \
  grep '^$(3): FAIL' $(VIEW_BAD)/$(1).log | sed 's/^/  /'; fi;
endef

views-check-bad: $(VIEW_FILES) $(VIEW_CHECKS)/flat_SS.tsv
	@mkdir -p $(VIEW_BAD)
	$(PYTHON_EXE) -B tests/cases/views/make_bad.py --views $(VIEWS) --out $(VIEW_BAD)
	@failed=0; \
	$(call expect_view_miss,lef,$(call check_lef,$(VIEW_BAD)/cae.lef,$(VIEWS)/cae.v),views_lef,qm_valid is a port of the netlist and no pin) \
	$(call expect_view_miss,liberty,$(call late_check,$(VIEW_BAD)/cae_SS.lib,$(VIEW_CHECKS)/flat_SS.tsv,SS),views_liberty,qm_valid setup: model) \
	$(call expect_view_miss,liberty_early,$(call early_check,$(VIEW_BAD)/cae_SS_early.lib,$(VIEW_CHECKS)/flat_SS.tsv,SS),views_liberty_early,qm_ready output_min: model) \
	$(call expect_view_miss,liberty_early_arc,$(call early_check,$(VIEW_BAD)/cae_SS_early_arc.lib,$(VIEW_CHECKS)/flat_SS.tsv,SS),views_liberty_early,qm_valid has a hold figure in the flat block) \
	$(call expect_view_miss,gds,$(call check_gds,$(VIEW_BAD)/cae.gds),views_gds,MISS: bounding box) \
	$(call expect_view_miss,spef,$(call check_spef,$(VIEW_BAD)/cae.spef),views_spef,connected drivers without parasitics) \
	$(call expect_view_miss,sdc,$(call check_sdc,tests/cases/views/unmatched.sdc),views_sdc,qm_vaild) \
	if [ $$failed -ne 0 ]; then echo "views-check-bad: FAIL"; exit 1; fi; echo "views-check-bad: PASS"
