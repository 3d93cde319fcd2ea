
# GRADE: LIBRARIES AT FF AND TT

export FAST_LIBS := $(FAST_LIBS) $(foreach group,$(call SLVT_GROUPS,FF),$(LIB_DIR)/asap7sc7p5t_$(group).lib.gz)
export TYPICAL_LIBS := $(TYPICAL_LIBS) $(foreach group,$(call SLVT_GROUPS,TT),$(LIB_DIR)/asap7sc7p5t_$(group).lib.gz)

# GRADE: TREE STEP

# Hold repair starts from the tree step after the tree stage (flow/g900/tree.tcl).
TREE_DB = $(BUILD)/tree.odb
# The tree step, not the tree stage, moves the buffers and swaps them to SLVT, and the grade reads
# SLVT Liberty with the LVT from synthesis on.
export CTS_MOVE_NETS :=
export CTS_SLVT := 0
