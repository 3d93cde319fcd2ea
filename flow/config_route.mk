# CLOCK TREE AND ROUTING

# Fast corner for hold repair from the clock tree on
FAST_GROUPS := AO_LVT_FF_nldm_211120 INVBUF_LVT_FF_nldm_220122 OA_LVT_FF_nldm_211120 \
               SIMPLE_LVT_FF_nldm_211120 AO_RVT_FF_nldm_211120 INVBUF_RVT_FF_nldm_220122 \
               OA_RVT_FF_nldm_211120 SIMPLE_RVT_FF_nldm_211120
export FAST_LIBS := $(foreach group,$(FAST_GROUPS),$(LIB_DIR)/asap7sc7p5t_$(group).lib.gz) \
                    $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib \
                    $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib
export CLOCK_GATE_CELL := ICGx5_ASAP7_75t_L
export CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_L
export HOLD_MARGIN := 10
export SETUP_MARGIN := 10
export ROUTING_ADJUSTMENT := 0.25
export DETAIL_ROUTE_ITERATIONS := 64
# Detailed routing took 30 GB at 8 threads on this block, so it gets more threads than the other
# stages but never more than 8.
export ROUTE_THREADS := 8
export FILL_CELLS := FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
                     DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L
export FLOW_UTIL := /opt/orfs/flow/util
export PYTHON_EXE ?= python3
export CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
export CTS_TIMING_REPAIR ?= 1
export ROUTE_SETUP_REPAIR ?= 1
export ROUTE_HOLD_REPAIR ?= 1
