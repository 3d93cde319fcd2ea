export BUILD := build/flow
export RTL ?= $(wildcard rtl/*.v)
export TMPDIR := /tmp

# Every recipe line runs through flow/record/shell.py, which appends its wall time and the peak
# memory of its largest process to the stage record (make run-record prints it as a table).
SHELL := $(CURDIR)/flow/record/shell.py
RECORD := build/record
export STAGE_RECORD ?= $(CURDIR)/$(RECORD)/stages.txt
export STAGE_TARGET = $@

include flow/config.mk
include flow/config_route.mk
include flow/config_eco.mk
include flow/config_clock_eco.mk
include flow/config_vt.mk

B := $(BUILD)
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
YOSYS := yosys -q

.PHONY: all synth floorplan scan global_place place cts hold global_route route eco final gds picture check early clean FORCE
.DELETE_ON_ERROR:

all: place check

synth: $(B)/synth.v
floorplan: $(B)/floorplan.odb
scan: $(B)/scan.odb
global_place: $(B)/global_place.odb
place: $(B)/place.odb
cts: $(B)/cts.odb
hold: $(B)/hold.odb
global_route: $(B)/global_route.odb
route: $(B)/route.odb
eco: $(B)/eco.odb
final: $(B)/final.odb
gds: $(B)/cae.gds

# STAMPS

# A stage reruns only when the hash of its inputs changes: the stamp is rewritten, and so
# made newer than the stage's output, only when its content differs.
define stamp
	@mkdir -p $(B)/reports $(B)/logs
	@{ md5sum $(1); echo '$(2)'; } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# RUN-TIME LIBERTY

# Yosys's ABC reads no compressed Liberty, so the kit's files are unpacked into the build folder.
$(B)/lib/%.lib: $(LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(B)/lib/asap7sc7p5t_SEQ_%.lib: $(LIB_DIR)/asap7sc7p5t_SEQ_%.lib flow/icg_liberty.py
	@mkdir -p $(@D)
	python3 flow/icg_liberty.py $< $@

# Every OpenROAD stage reads them, and only their presence is required here.
$(B)/floorplan.odb $(B)/scan.odb $(B)/global_place.odb $(B)/place.odb $(B)/cts.odb $(B)/hold_func_ff.odb \
  $(B)/hold_func_tt.odb $(B)/hold.odb $(B)/global_route.odb $(B)/route.odb $(B)/route.spef $(B)/eco_routed.odb $(B)/eco_routed.spef $(B)/eco_slew.odb $(B)/eco_slew.spef $(B)/eco_clock.odb $(B)/eco_clock.spef $(B)/eco_vt.odb $(B)/eco.odb $(B)/final.odb: | $(RUNTIME_LIBS)

# SYNTHESIS

SYNTH_SETTINGS = $(RTL) $(CANDIDATE_DEPTH) $(CLOCK_PERIOD_PS) $(DONT_USE) $(TIE_HIGH) $(TIE_LOW) \
  $(KEEP_MODULES) $(LVT_LIBS) $(RVT_LIBS) $(MACRO_LIBS)

# The run-time Liberty counts by its content (the kit's files and the ICG script), not by its
# date, which a fresh checkout renews.
$(B)/synth.stamp: FORCE
	$(call stamp,$(RTL) flow/synth.tcl flow/icg_liberty.py,$(SYNTH_SETTINGS))

$(B)/synth.v: $(B)/synth.stamp | $(LVT_LIBS) $(RVT_LIBS)
	$(YOSYS) -l $(B)/logs/synth.log -c flow/synth.tcl
	@cat $(B)/reports/synth_cells.txt

# FLOORPLAN

$(B)/floorplan.stamp: $(B)/synth.v FORCE
	$(call stamp,$(B)/synth.v flow/floorplan.tcl flow/pdn.tcl flow/common.tcl flow/slvt.tcl flow/config.mk constraints/cae_func.sdc)

$(B)/floorplan.odb: $(B)/floorplan.stamp
	$(OPENROAD) -log $(B)/logs/floorplan.log flow/floorplan.tcl

# SCAN FLOP SWAP

$(B)/scan.stamp: $(B)/floorplan.odb FORCE
	$(call stamp,$(B)/floorplan.odb flow/scan_swap.tcl flow/common.tcl flow/slvt.tcl flow/config.mk)

$(B)/scan.odb: $(B)/scan.stamp
	$(OPENROAD) -log $(B)/logs/scan.log flow/scan_swap.tcl

# GLOBAL PLACEMENT, STITCH AND REPAIR

$(B)/global_place.stamp: $(B)/scan.odb FORCE
	$(call stamp,$(B)/scan.odb flow/global_place.tcl flow/scan_stitch.tcl flow/common.tcl flow/slvt.tcl flow/config.mk constraints/cae_func.sdc)

$(B)/global_place.odb: $(B)/global_place.stamp
	$(OPENROAD) -log $(B)/logs/global_place.log flow/global_place.tcl

# DETAILED PLACEMENT

$(B)/place.stamp: $(B)/global_place.odb FORCE
	$(call stamp,$(B)/global_place.odb flow/detail_place.tcl flow/picture.py flow/common.tcl flow/slvt.tcl flow/config.mk constraints/cae_func.sdc)

$(B)/place.odb: $(B)/place.stamp
	$(OPENROAD) -log $(B)/logs/place.log flow/detail_place.tcl

# CLOCK TREE, HOLD AND SETUP REPAIR

$(B)/cts.stamp: $(B)/place.odb FORCE
	$(call stamp,$(B)/place.odb flow/cts.tcl flow/clock_report.tcl flow/common.tcl flow/slvt.tcl flow/config.mk flow/config_route.mk \
	  constraints/cae_func.sdc)

$(B)/cts.odb: $(B)/cts.stamp
	$(OPENROAD) -log $(B)/logs/cts.log flow/cts.tcl

# HOLD REPAIR AT FF AND TT, AND IN SHIFT MODE

HOLD_INPUTS = flow/hold.tcl flow/common.tcl flow/slvt.tcl flow/config.mk flow/config_route.mk constraints/cae_func.sdc \
  constraints/cae_shift.sdc

# Hold repair starts from the tree stage's database. A grade with a tree step of its own after
# the tree stage (GRADE_STAGES) names that step's database here.
TREE_DB ?= $(B)/cts.odb

$(B)/hold_func_ff.stamp: $(TREE_DB) FORCE
	$(call stamp,$(TREE_DB) $(HOLD_INPUTS))

$(B)/hold_func_ff.odb: $(B)/hold_func_ff.stamp
	HOLD_MODE=func HOLD_CORNERS=FF HOLD_IN=$(TREE_DB) HOLD_OUT=$@ \
	  $(OPENROAD) -log $(B)/logs/hold_func_ff.log flow/hold.tcl

$(B)/hold_func_tt.stamp: $(B)/hold_func_ff.odb FORCE
	$(call stamp,$(B)/hold_func_ff.odb $(HOLD_INPUTS))

$(B)/hold_func_tt.odb: $(B)/hold_func_tt.stamp
	HOLD_MODE=func HOLD_CORNERS=TT HOLD_IN=$(B)/hold_func_ff.odb HOLD_OUT=$@ \
	  $(OPENROAD) -log $(B)/logs/hold_func_tt.log flow/hold.tcl

$(B)/hold.stamp: $(B)/hold_func_tt.odb FORCE
	$(call stamp,$(B)/hold_func_tt.odb $(HOLD_INPUTS))

$(B)/hold.odb: $(B)/hold.stamp
	HOLD_MODE=shift HOLD_CORNERS="SS TT FF" HOLD_IN=$(B)/hold_func_tt.odb HOLD_OUT=$@ \
	  $(OPENROAD) -log $(B)/logs/hold_shift.log flow/hold.tcl

# ROUTING

$(B)/global_route.stamp: $(B)/hold.odb FORCE
	$(call stamp,$(B)/hold.odb flow/global_route.tcl flow/clock_report.tcl flow/common.tcl flow/slvt.tcl flow/config.mk flow/config_route.mk \
	  constraints/cae_func.sdc)

$(B)/global_route.odb: $(B)/global_route.stamp
	$(OPENROAD) -log $(B)/logs/global_route.log flow/global_route.tcl

$(B)/route.stamp: $(B)/global_route.odb FORCE
	$(call stamp,$(B)/global_route.odb flow/detail_route.tcl flow/common.tcl flow/slvt.tcl flow/config.mk flow/config_route.mk)

$(B)/route.odb: $(B)/route.stamp
	@# Line-buffered so that the router's progress can be followed in route.out
	stdbuf -oL $(OPENROAD) -log $(B)/logs/route.log flow/detail_route.tcl > $(B)/logs/route.out

# ECO ON THE ROUTED DATABASE

ECO_INPUTS = flow/eco_common.tcl flow/common.tcl flow/slvt.tcl flow/config.mk flow/config_route.mk flow/config_eco.mk

$(B)/route_spef.stamp: $(B)/route.odb FORCE
	$(call stamp,$(B)/route.odb flow/extract.tcl flow/common.tcl flow/slvt.tcl flow/config.mk)

$(B)/route.spef: $(B)/route_spef.stamp
	EXTRACT_DB=$(B)/route.odb EXTRACT_SPEF=$@ $(OPENROAD) -log $(B)/logs/extract_route.log flow/extract.tcl

$(B)/eco.stamp: $(B)/route.odb FORCE
	$(call stamp,$(B)/route.odb flow/eco.tcl $(ECO_INPUTS) constraints/cae_shift.sdc)

# A run that stops on a pin without an access point (DRT-1231) has put its cell into
# eco_access.txt, and the next run moves that cell to a free place in its row. A run whose router
# leaves nets open (DRT-0206) lists them in eco_open.txt, and the next run routes them from their
# guides. Four runs at most.
$(B)/eco_routed.odb: $(B)/eco.stamp $(B)/route.spef
	@rm -f $(B)/eco_access.txt $(B)/eco_open.txt
	@for attempt in 1 2 3 4; do \
	  echo "eco: run $$attempt"; \
	  stdbuf -oL $(OPENROAD) -log $(B)/logs/eco.$$attempt.log flow/eco.tcl > $(B)/logs/eco.$$attempt.out && exit 0; \
	  grep -q 'DRT-1231\|DRT-0206' $(B)/logs/eco.$$attempt.out || exit 1; \
	  sed -n 's/.*checkConnectivity break, net //p' $(B)/logs/eco.$$attempt.out >> $(B)/eco_open.txt; \
	done; exit 1

$(B)/eco_spef.stamp: $(B)/eco_routed.odb FORCE
	$(call stamp,$(B)/eco_routed.odb flow/extract.tcl flow/common.tcl flow/slvt.tcl flow/config.mk)

$(B)/eco_routed.spef: $(B)/eco_spef.stamp
	EXTRACT_DB=$(B)/eco_routed.odb EXTRACT_SPEF=$@ $(OPENROAD) -log $(B)/logs/extract_eco.log flow/extract.tcl

# A second round for the nets whose extraction still reads a pin near the slew limit: far loads
# gathered onto a buffer at their centroid. It keeps the clock nets' wires, so a run that stops on
# DRT-1231 moves the listed cell in the next one, as in the first round; three runs at most.
$(B)/eco_slew.stamp: $(B)/eco_routed.odb $(B)/eco_routed.spef FORCE
	$(call stamp,$(B)/eco_routed.odb $(B)/eco_routed.spef flow/eco_slew.tcl $(ECO_INPUTS) constraints/cae_shift.sdc)

$(B)/eco_slew.odb: $(B)/eco_slew.stamp
	@rm -f $(B)/eco_access.txt $(B)/eco_open.txt
	@for attempt in 1 2 3; do \
	  echo "eco_slew: run $$attempt"; \
	  stdbuf -oL $(OPENROAD) -log $(B)/logs/eco_slew.$$attempt.log flow/eco_slew.tcl > $(B)/logs/eco_slew.$$attempt.out && exit 0; \
	  grep -q 'DRT-1231\|DRT-0206' $(B)/logs/eco_slew.$$attempt.out || exit 1; \
	  sed -n 's/.*checkConnectivity break, net //p' $(B)/logs/eco_slew.$$attempt.out >> $(B)/eco_open.txt; \
	done; exit 1

$(B)/eco_slew_spef.stamp: $(B)/eco_slew.odb FORCE
	$(call stamp,$(B)/eco_slew.odb flow/extract.tcl flow/common.tcl flow/slvt.tcl flow/config.mk)

$(B)/eco_slew.spef: $(B)/eco_slew_spef.stamp
	EXTRACT_DB=$(B)/eco_slew.odb EXTRACT_SPEF=$@ $(OPENROAD) -log $(B)/logs/extract_eco_slew.log flow/extract.tcl

# A third round moves clock sinks that lie far from the rest of their domain onto a leaf near
# them. It reroutes only the nets that lose or gain a pin, keeps the clock nets' wires otherwise,
# and reruns on DRT-1231 as the rounds before it; three runs at most.
$(B)/eco_clock.stamp: $(B)/eco_slew.odb $(B)/eco_slew.spef FORCE
	$(call stamp,$(B)/eco_slew.odb $(B)/eco_slew.spef flow/eco_clock.tcl flow/eco_slew.tcl $(ECO_INPUTS) \
	  flow/config_clock_eco.mk constraints/cae_func.sdc)

$(B)/eco_clock.odb: $(B)/eco_clock.stamp
	@rm -f $(B)/eco_access.txt $(B)/eco_open.txt
	@for attempt in 1 2 3; do \
	  echo "eco_clock: run $$attempt"; \
	  stdbuf -oL $(OPENROAD) -log $(B)/logs/eco_clock.$$attempt.log flow/eco_clock.tcl > $(B)/logs/eco_clock.$$attempt.out && exit 0; \
	  grep -q 'DRT-1231\|DRT-0206' $(B)/logs/eco_clock.$$attempt.out || exit 1; \
	  sed -n 's/.*checkConnectivity break, net //p' $(B)/logs/eco_clock.$$attempt.out >> $(B)/eco_open.txt; \
	done; exit 1

$(B)/eco_clock_spef.stamp: $(B)/eco_clock.odb FORCE
	$(call stamp,$(B)/eco_clock.odb flow/extract.tcl flow/common.tcl flow/slvt.tcl flow/config.mk)

$(B)/eco_clock.spef: $(B)/eco_clock_spef.stamp
	EXTRACT_DB=$(B)/eco_clock.odb EXTRACT_SPEF=$@ $(OPENROAD) -log $(B)/logs/extract_eco_clock.log flow/extract.tcl

# Vt swap on failing setup paths, which leaves the wires and their extraction as they are
$(B)/eco_vt.stamp: $(B)/eco_clock.odb $(B)/eco_clock.spef FORCE
	$(call stamp,$(B)/eco_clock.odb $(B)/eco_clock.spef flow/eco_vt.tcl flow/slvt.tcl flow/common.tcl \
	  flow/config.mk flow/config_route.mk flow/config_vt.mk constraints/cae_func.sdc)

# Setup at SS, hold in functional mode at TT and at FF one corner a session, hold in shift mode,
# and setup again after the hold swaps.
vt_step = VT_STEP=$(1) VT_MODE=$(2) VT_CORNERS="$(3)" VT_IN=$(4) VT_OUT=$(5) \
  $(OPENROAD) -log $(B)/logs/$(basename $(5)).log flow/eco_vt.tcl

$(B)/eco_vt.odb: $(B)/eco_vt.stamp
	$(call vt_step,setup,func,SS,eco_clock.odb,eco_vt_1.odb)
	$(call vt_step,hold,func,TT,eco_vt_1.odb,eco_vt_2.odb)
	$(call vt_step,hold,func,FF,eco_vt_2.odb,eco_vt_3.odb)
	$(call vt_step,hold,shift,SS TT FF,eco_vt_3.odb,eco_vt_4.odb)
	$(call vt_step,setup,func,SS,eco_vt_4.odb,eco_vt.odb)

# The ECO's database becomes eco.odb only when every mode and corner meets setup and hold on a
# fresh extraction of it.
$(B)/eco_check.stamp: $(B)/eco_vt.odb $(B)/eco_clock.spef FORCE
	$(call stamp,$(B)/eco_vt.odb $(B)/eco_clock.spef flow/eco_check.tcl flow/slvt.tcl flow/common.tcl flow/config.mk \
	  flow/config_route.mk flow/config_vt.mk constraints/cae_func.sdc constraints/cae_shift.sdc)

$(B)/eco.odb: $(B)/eco_check.stamp
	CHECK_MODE=func CHECK_CORNERS=SS $(OPENROAD) -log $(B)/logs/eco_check_func_ss.log flow/eco_check.tcl
	CHECK_MODE=func CHECK_CORNERS=TT $(OPENROAD) -log $(B)/logs/eco_check_func_tt.log flow/eco_check.tcl
	CHECK_MODE=func CHECK_CORNERS=FF $(OPENROAD) -log $(B)/logs/eco_check_func_ff.log flow/eco_check.tcl
	CHECK_MODE=shift CHECK_CORNERS="SS TT FF" $(OPENROAD) -log $(B)/logs/eco_check_shift.log flow/eco_check.tcl
	cp $(B)/eco_vt.odb $@

# FINAL VIEWS AND GDS

$(B)/final.stamp: $(B)/eco.odb $(B)/route.odb FORCE
	$(call stamp,$(B)/eco.odb $(B)/route.odb flow/finish.tcl flow/port_wires.tcl flow/slvt.tcl flow/common.tcl flow/config.mk \
	  flow/config_route.mk flow/config_vt.mk constraints/cae_func.sdc)

# One recipe writes all three, so that a new final database remakes the GDS in the same run.
$(B)/final.odb $(B)/final.def $(B)/final.v &: $(B)/final.stamp
	$(OPENROAD) -log $(B)/logs/finish.log flow/finish.tcl

# The technology file's LEF paths count from the DEF's folder, and the Vt stage's SLVT cells need
# their LEF and GDS here as well.
SLVT_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(B)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_UTIL)/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(SLVT_LEF) $(MACRO_LEFS) --reference-dir $(B)

$(B)/cae.gds: $(B)/final.def $(B)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=cae -rd in_def=$(B)/final.def \
	  -rd in_files="$(CELL_GDS) $(SLVT_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(B)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_UTIL)/def2stream.py 2>&1 | tee $(B)/logs/gds.log
	@if grep -q '^\[ERROR\]' $(B)/logs/gds.log; then rm -f $@; echo "GDS: errors in $(B)/logs/gds.log"; exit 1; fi

# Picture of the routed layout (runs/final.png is a copy of it)
$(B)/final.png: $(B)/final.def flow/layout_picture.py
	klayout -zz -rd def_file=$< -rd macro_lefs="$(MACRO_LEFS)" -rd image=$@ -r flow/layout_picture.py

picture: $(B)/final.png

# CHECKS

CHECK_DB ?= $(B)/place.odb

check: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) -log $(B)/logs/check_floorplan.log flow/check_floorplan.tcl

early: $(B)/place.odb
	signoff run signoff/cae.toml --early $(B)/place.odb --out $(B)/early -j $(THREADS)

clean:
	rm -rf $(B)

# A grade's own stages, which the grade's make call names
ifdef GRADE_STAGES
include $(GRADE_STAGES)
endif

include flow/project.mk
include flow/views.mk
include flow/g900.mk
include tests/cases/mutants/proofs.mk
