
# GRADE: LIBRARIES AT FF AND TT

export FAST_LIBS := $(FAST_LIBS) $(foreach group,$(call SLVT_GROUPS,FF),$(LIB_DIR)/asap7sc7p5t_$(group).lib.gz)
export TYPICAL_LIBS := $(TYPICAL_LIBS) $(foreach group,$(call SLVT_GROUPS,TT),$(LIB_DIR)/asap7sc7p5t_$(group).lib.gz)

# GRADE: TREE STEP

# Hold repair starts from the tree step after the tree stage (flow/g900/tree.tcl).
TREE_DB = $(BUILD)/tree.odb

# GRADE: FILL

# The filler placer fills a gap beside an SLVT cell only with SLVT fillers (DPL-0050, "No fillers
# found for SLVTN", after g900-route-1's detailed routing), so the grade's fill list has both
# flavours. The SLVT fillers and decaps are spacers and count in neither the SLVT share nor the
# utilization.
export FILL_CELLS := $(FILL_CELLS) FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL \
                     DECAPx2_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL
