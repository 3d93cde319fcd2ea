export BUILD := build/flow
export RTL ?= $(wildcard rtl/*.v)
export TMPDIR := /tmp

include flow/config.mk

B := $(BUILD)
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
YOSYS := yosys -q

.PHONY: all synth floorplan scan global_place place check early clean FORCE
.DELETE_ON_ERROR:

all: place check

synth: $(B)/synth.v
floorplan: $(B)/floorplan.odb
scan: $(B)/scan.odb
global_place: $(B)/global_place.odb
place: $(B)/place.odb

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

# SYNTHESIS

SYNTH_SETTINGS = $(RTL) $(CANDIDATE_DEPTH) $(CLOCK_PERIOD_PS) $(DONT_USE) $(TIE_HIGH) $(TIE_LOW) \
  $(KEEP_MODULES) $(LVT_LIBS) $(RVT_LIBS) $(MACRO_LIBS)

$(B)/synth.stamp: FORCE
	$(call stamp,$(RTL) flow/synth.tcl,$(SYNTH_SETTINGS))

$(B)/synth.v: $(B)/synth.stamp $(LVT_LIBS) $(RVT_LIBS)
	$(YOSYS) -l $(B)/logs/synth.log -c flow/synth.tcl
	@cat $(B)/reports/synth_cells.txt

# FLOORPLAN

$(B)/floorplan.stamp: $(B)/synth.v FORCE
	$(call stamp,$(B)/synth.v flow/floorplan.tcl flow/pdn.tcl flow/common.tcl flow/config.mk constraints/cae_func.sdc)

$(B)/floorplan.odb: $(B)/floorplan.stamp
	$(OPENROAD) -log $(B)/logs/floorplan.log flow/floorplan.tcl

# SCAN FLOP SWAP

$(B)/scan.stamp: $(B)/floorplan.odb FORCE
	$(call stamp,$(B)/floorplan.odb flow/scan_swap.tcl flow/common.tcl flow/config.mk)

$(B)/scan.odb: $(B)/scan.stamp
	$(OPENROAD) -log $(B)/logs/scan.log flow/scan_swap.tcl

# GLOBAL PLACEMENT, STITCH AND REPAIR

$(B)/global_place.stamp: $(B)/scan.odb FORCE
	$(call stamp,$(B)/scan.odb flow/global_place.tcl flow/scan_stitch.tcl flow/common.tcl flow/config.mk constraints/cae_func.sdc)

$(B)/global_place.odb: $(B)/global_place.stamp
	$(OPENROAD) -log $(B)/logs/global_place.log flow/global_place.tcl

# DETAILED PLACEMENT

$(B)/place.stamp: $(B)/global_place.odb FORCE
	$(call stamp,$(B)/global_place.odb flow/detail_place.tcl flow/picture.py flow/common.tcl flow/config.mk constraints/cae_func.sdc)

$(B)/place.odb: $(B)/place.stamp
	$(OPENROAD) -log $(B)/logs/place.log flow/detail_place.tcl

# CHECKS

CHECK_DB ?= $(B)/place.odb

check: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) -log $(B)/logs/check_floorplan.log flow/check_floorplan.tcl

early: $(B)/place.odb
	signoff run signoff/cae.toml --early $(B)/place.odb --out $(B)/early -j $(THREADS)

clean:
	rm -rf $(B)

include flow/project.mk
