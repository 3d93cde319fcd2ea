# CLOCK TREE AND ROUTING

# Fast and typical corners for hold repair from the clock tree on
CORNER_GROUPS = AO_LVT_$(1)_nldm_211120 INVBUF_LVT_$(1)_nldm_220122 OA_LVT_$(1)_nldm_211120 \
                SIMPLE_LVT_$(1)_nldm_211120 AO_RVT_$(1)_nldm_211120 INVBUF_RVT_$(1)_nldm_220122 \
                OA_RVT_$(1)_nldm_211120 SIMPLE_RVT_$(1)_nldm_211120
CORNER_LIBS = $(foreach group,$(call CORNER_GROUPS,$(1)),$(LIB_DIR)/asap7sc7p5t_$(group).lib.gz) \
              $(BUILD)/lib/asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib \
              $(BUILD)/lib/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib
export FAST_LIBS := $(call CORNER_LIBS,FF)
export TYPICAL_LIBS := $(call CORNER_LIBS,TT)
RUNTIME_LIBS := $(filter $(BUILD)/lib/%,$(LVT_LIBS) $(RVT_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS))
export CLOCK_GATE_CELL := ICGx5_ASAP7_75t_L
export CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_L
export LIFTED_GATES := u_clocks/u_gate_link2.u_icg
# Buffers of these trees farther than the reach (um) from a load move among their loads, and
# every tree buffer takes SLVT. route-6's LVT tree read 291.6 to 374.8 ps of clk_core at SS
# after routing, against the 350 ps limit.
export CTS_MOVE_NETS := clk_core_regs
export CTS_MOVE_REACH := 50
export CTS_SLVT := 1
# A clk_cfg or PHY leaf sink farther than this from its buffer gets a buffer of its own. At 35 um
# every clock pin of those trees was at 37 ps or less at SS on the tree's estimate.
export LEAF_RADIUS := 35
# On the final database of eco-9, hold slack on the placement estimate was optimistic against
# the extraction for endpoints within 40 ps of a miss by 10.8 ps at FF (func) and 16.3 ps at SS
# (shift) at the 99th percentile, and by up to 28.5 ps. Repair keeps 15 ps and leaves the tail
# to the ECO: at 25 ps the FF session asked for 8,800 buffers and stopped at its limit.
export HOLD_MARGIN := 15
export SETUP_MARGIN := 10
export ROUTING_ADJUSTMENT := 0.25
# Clock nets route on M4 to M7, which the tree's wire model (the mean of M4 and M5) assumes.
export CLOCK_MIN_LAYER := M4
export CLOCK_MAX_LAYER := M7
export DETAIL_ROUTE_ITERATIONS := 64
# Detailed routing of route-4 took 2 h 47 min and 31.6 GB at 8 threads, most of its memory in
# the router's own data rather than in its workers, so it runs at 12.
export ROUTE_THREADS := 12
# The filler placer fills a gap beside an SLVT cell only with SLVT fillers (DPL-0050), so the
# list has both flavours. SLVT fillers and decaps count in neither the SLVT share nor the
# utilization.
export FILL_CELLS := FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
                     DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L \
                     FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL \
                     DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL
export FLOW_UTIL := /opt/orfs/flow/util
export PYTHON_EXE ?= python3
export CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
export CTS_TIMING_REPAIR ?= 1
export ROUTE_SETUP_REPAIR ?= 1
export ROUTE_HOLD_REPAIR ?= 1
