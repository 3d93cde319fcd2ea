# OWN CHECKS

CHECKS := build/checks
FINAL_DB ?= $(B)/final.odb
FINAL_V ?= $(B)/final.v
CHECK_CORNERS := SS TT FF
CHECK_MODES := func shift
SIGNOFF_SPEF_DIR ?= build/signoff/cae/parasitics
CHECK_TIMEOUT := 1800
TIMEOUT := timeout $(CHECK_TIMEOUT)

SDC_func := constraints/cae_func.sdc
SDC_shift := constraints/cae_shift.sdc

# A check exits 1 on a miss and 2 when it cannot run. -k lets every check run and still fails.
OWN_CHECKS := check-clock-tree check-slvt-share check-utilization check-scan-chains check-scan-shift \
  check-four-state check-clock-slew check-pin-tracks

.PHONY: own-checks checks-bad $(OWN_CHECKS) checks-kit

own-checks:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k $(OWN_CHECKS)

# SIMULATION MODELS

# Run-time copies of the platform's models. The standard cells exist as RVT only, so each other
# flavour is the same model under its own names. The fakeram models OR each write into the old
# word, which is corrected, and their specify blocks, which Icarus cannot read, are dropped.
# Flop and latch outputs get 10 ps of delay, so that a flop behind a deeper clock branch (a gate
# or a tree buffer) never takes its neighbour's new value in the same time step.
KIT := $(CHECKS)/kit
CELL_MODELS := $(foreach flavour,L R SL,$(KIT)/cells_$(flavour).v) $(KIT)/physical.v
MEMORY_MODELS := $(KIT)/fakeram_256x64.v $(KIT)/fakeram7_256x32.v
STDCELL_MODELS := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 \
  SIMPLE_RVT_TT_201020,$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group).v)

checks-kit: $(CELL_MODELS) $(MEMORY_MODELS)

$(KIT)/cells_%.v: $(STDCELL_MODELS)
	@mkdir -p $(@D)
	cat $^ | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' \
	  -e 's/^\(\s*\)buf (\(QN\?\), int_fwire_\(IQN\?\));/\1buf #0.01 (\2, int_fwire_\3);/' > $@
	test $$(grep -c 'buf #0.01 (QN\?, int_fwire_IQN\?);' $@) -eq 23

$(KIT)/physical.v:
	@mkdir -p $(@D)
	for flavour in L R SL; do \
	  for cell in TAPCELL FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10; do \
	    printf 'module %s_ASAP7_75t_%s;\nendmodule\n' $$cell $$flavour; \
	  done; \
	done > $@

$(KIT)/fakeram%.v: $(PLATFORM_DIR)/verilog/fakeram%.v
	@mkdir -p $(@D)
	sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' -e '/^ *specify/,/^ *endspecify/d' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

# PARASITICS FOR THE CLOCK CHECKS

# The sign-off run's SPEF of a corner is read when it is newer than the database. Otherwise
# the routed database is extracted once here, since ASAP7 has one set of rules for every corner.
EXTRACTED := $(CHECKS)/parasitics/$(notdir $(basename $(FINAL_DB))).spef

$(EXTRACTED): $(FINAL_DB)
	@mkdir -p $(@D)
	DATABASE=$(FINAL_DB) SPEF=$@ $(TIMEOUT) $(OPENROAD) -log $(@:.spef=.log) flow/checks/extract.tcl

define parasitics
$$(if [ $(SIGNOFF_SPEF_DIR)/$(1).spef -nt $(FINAL_DB) ]; then echo $(SIGNOFF_SPEF_DIR)/$(1).spef; \
  else $(MAKE) -s -f $(firstword $(MAKEFILE_LIST)) $(EXTRACTED) >&2 && echo $(EXTRACTED); fi)
endef

# CHECKS ON THE FINAL DATABASE AND NETLIST

check-clock-tree:
	@mkdir -p $(CHECKS)/clock_tree
	@failed=0; for corner in $(CHECK_CORNERS); do \
	  spef=$(call parasitics,$$corner) || exit 2; \
	  CORNER=$$corner PARASITICS=$$spef SDC=$(SDC_func) OUT=$(CHECKS)/clock_tree DATABASE=$(FINAL_DB) LIB_DIR=$(LIB_DIR) \
	    $(TIMEOUT) $(OPENROAD) -log $(CHECKS)/clock_tree/$$corner.log flow/checks/clock_tree.tcl > /dev/null \
	    || failed=1; \
	  grep -v '^\[\|^Found\|^ ' $(CHECKS)/clock_tree/$$corner.log; \
	done; exit $$failed

check-slvt-share:
	DATABASE=$(FINAL_DB) $(TIMEOUT) $(OPENROAD) flow/checks/slvt_share.tcl

check-utilization:
	DATABASE=$(FINAL_DB) $(TIMEOUT) $(OPENROAD) flow/checks/utilization.tcl

check-scan-chains:
	DATABASE=$(FINAL_DB) $(TIMEOUT) $(OPENROAD) flow/checks/scan_chains.tcl

check-pin-tracks:
	DATABASE=$(FINAL_DB) $(TIMEOUT) $(OPENROAD) flow/checks/pin_tracks.tcl

check-scan-shift: $(CELL_MODELS) $(MEMORY_MODELS)
	python3 -B flow/checks/scan_shift.py --netlist $(FINAL_V) --out $(CHECKS)/scan_shift --chains $(SCAN_CHAINS) \
	  --timeout $(CHECK_TIMEOUT) $^

check-four-state: $(CELL_MODELS) $(MEMORY_MODELS)
	@failed=0; \
	python3 -B flow/checks/four_state.py --label rtl --out $(CHECKS)/four_state/rtl --timeout $(CHECK_TIMEOUT) \
	  $(RTL) $(KIT)/cells_L.v $(MEMORY_MODELS) || failed=1; \
	python3 -B flow/checks/four_state.py --label netlist --out $(CHECKS)/four_state/netlist --timeout $(CHECK_TIMEOUT) \
	  $(FINAL_V) $^ || failed=1; \
	exit $$failed

# A mode is first read without parasitics. If its SDC sets no clock-path limit, that is the
# verdict; otherwise the script exits 3 and the mode is measured at every corner.
check-clock-slew:
	@mkdir -p $(CHECKS)/clock_slew
	@failed=0; for mode in $(CHECK_MODES); do \
	  sdc=$$(case $$mode in func) echo $(SDC_func);; shift) echo $(SDC_shift);; esac); \
	  CORNER=$(firstword $(CHECK_CORNERS)) MODE=$$mode SDC=$$sdc OUT=$(CHECKS)/clock_slew DATABASE=$(FINAL_DB) \
	    LIB_DIR=$(LIB_DIR) $(TIMEOUT) $(OPENROAD) -log $(CHECKS)/clock_slew/$$mode.log \
	    flow/checks/clock_slew.tcl > /dev/null; status=$$?; \
	  grep -v '^\[\|^Found\|^ ' $(CHECKS)/clock_slew/$$mode.log; \
	  if [ $$status -ne 3 ]; then [ $$status -eq 0 ] || failed=1; continue; fi; \
	  for corner in $(CHECK_CORNERS); do \
	    spef=$(call parasitics,$$corner) || exit 2; \
	    CORNER=$$corner MODE=$$mode PARASITICS=$$spef SDC=$$sdc OUT=$(CHECKS)/clock_slew DATABASE=$(FINAL_DB) \
	      LIB_DIR=$(LIB_DIR) $(TIMEOUT) $(OPENROAD) -log $(CHECKS)/clock_slew/$$mode.$$corner.log \
	      flow/checks/clock_slew.tcl > /dev/null || failed=1; \
	    grep -v '^\[\|^Found\|^ ' $(CHECKS)/clock_slew/$$mode.$$corner.log; \
	  done; \
	done; exit $$failed

# BAD INPUTS

# Each check runs on its input from tests/cases/checks/ and must report a miss. A pass, or a
# check that cannot run, fails this target.
BAD := $(CHECKS)/bad
CASES := tests/cases/checks

define expect_miss
if $(TIMEOUT) env $(2) > $(BAD)/$(1).log 2>&1; then echo "$(1): passed on its bad input"; failed=1; \
elif grep -q '^$(3): FAIL ([0-9]* misses)' $(BAD)/$(1).log; then \
  echo "$(1) on its bad input:"; grep 'MISS\|: FAIL' $(BAD)/$(1).log | sed 's/^/  /'; \
else echo "$(1): could not run on its bad input, see $(BAD)/$(1).log"; failed=1; fi;
endef

checks-bad: $(CELL_MODELS) $(MEMORY_MODELS)
	@mkdir -p $(BAD)
	@for case in clock scan_chains slvt_share utilization pin_tracks; do \
	  OUT=$(BAD) $(OPENROAD) -log $(BAD)/$$case.db.log $(CASES)/$$case/make_db.tcl > /dev/null || exit 2; \
	done
	@failed=0; \
	$(call expect_miss,clock_tree,CORNER=SS PARASITICS=$(CASES)/clock/late.spef SDC=$(CASES)/clock/clock.sdc \
	  OUT=$(BAD)/clock_tree DATABASE=$(BAD)/clock.odb LIB_DIR=$(LIB_DIR) $(OPENROAD) flow/checks/clock_tree.tcl,clock_tree) \
	sed -f $(CASES)/clock/latch.sed $(CASES)/clock/late.spef > $(BAD)/latch.spef || exit 2; \
	$(call expect_miss,clock_tree_latch,CORNER=SS PARASITICS=$(BAD)/latch.spef SDC=$(CASES)/clock/clock.sdc \
	  OUT=$(BAD)/clock_tree_latch DATABASE=$(BAD)/clock.odb LIB_DIR=$(LIB_DIR) $(OPENROAD) flow/checks/clock_tree.tcl,clock_tree) \
	if ! grep -q '^SS clk_cfg skew ps .*MISS$$' $(BAD)/clock_tree_latch.log; then \
	  echo "clock_tree_latch: the late lock-up latch on clk_cfg gave no skew miss"; failed=1; fi; \
	$(call expect_miss,slvt_share,DATABASE=$(BAD)/slvt_share.odb $(OPENROAD) flow/checks/slvt_share.tcl,slvt_share) \
	$(call expect_miss,utilization,DATABASE=$(BAD)/utilization.odb $(OPENROAD) flow/checks/utilization.tcl,utilization) \
	$(call expect_miss,scan_chains,DATABASE=$(BAD)/scan_chains.odb $(OPENROAD) flow/checks/scan_chains.tcl,scan_chains) \
	$(call expect_miss,pin_tracks,DATABASE=$(BAD)/pin_tracks.odb $(OPENROAD) flow/checks/pin_tracks.tcl,pin_tracks) \
	$(call expect_miss,scan_shift,python3 -B flow/checks/scan_shift.py --netlist $(CASES)/scan_shift/wrong_bits.v \
	  --out $(BAD)/scan_shift $(KIT)/cells_L.v,scan_shift) \
	$(call expect_miss,four_state,python3 -B flow/checks/four_state.py --label bad --out $(BAD)/four_state \
	  $(CASES)/four_state/unreset.v,four_state bad) \
	$(call expect_miss,clock_slew,CORNER=SS MODE=func PARASITICS=$(CASES)/clock/late.spef \
	  SDC=$(CASES)/clock/slew_limit.sdc OUT=$(BAD)/clock_slew DATABASE=$(BAD)/clock.odb LIB_DIR=$(LIB_DIR) \
	  $(OPENROAD) flow/checks/clock_slew.tcl,clock_slew) \
	exit $$failed
