# VT SWAP ON THE ROUTED DATABASE

export SLVT_LIB_DIR := $(LIB_DIR)
export SLVT_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Setup slack that the swap aims at in functional mode at SS, in ps. route-5's extraction read
# -21.5 ps there on the core reset's fan-out, which the global routes had put at 0.
export VT_SETUP_MARGIN := 10
