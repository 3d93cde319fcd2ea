
# GRADE: SYNTHESIS

# ABC's delay target at 900 MHz, in whole ps
export CLOCK_PERIOD_PS := 1111

# GRADE: LIBRARIES

# SLVT joins the mapping and repair libraries from synthesis on, so that every repair sees the
# final threshold voltage; the flops stay LVT.
SLVT_GROUPS = AO_SLVT_$(1)_nldm_211120 INVBUF_SLVT_$(1)_nldm_220122 OA_SLVT_$(1)_nldm_211120 \
              SIMPLE_SLVT_$(1)_nldm_211120
export LVT_LIBS := $(LVT_LIBS) $(foreach group,$(call SLVT_GROUPS,SS),$(BUILD)/lib/asap7sc7p5t_$(group).lib)
export CELL_LEFS := $(CELL_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
