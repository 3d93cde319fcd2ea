# VT SWAP ON THE ROUTED DATABASE

export SLVT_LIB_DIR := $(LIB_DIR)
export SLVT_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Setup slack that the swap aims at in functional mode at SS, in ps. route-5's extraction read
# -21.5 ps there on the core reset's fan-out, which the global routes had put at 0.
export VT_SETUP_MARGIN := 10

# Hold slack under which the flop that launches a path moves from LVT to RVT, in ps, in each
# mode and corner. eco-12's check read -4.1 ps at TT on scan paths between u_registers banks whose
# leaf buffers the ECO had moved.
export VT_HOLD_MARGIN := 3
