# GRADE: TREE STEP

# Buffers of these trees whose farthest load is beyond the reach, in um, move to the centroid of
# their loads. The ungated register tree's H-tree left level-4 buffers up to 150 um from their
# loads on the grade's placement; the gated trunks stay, because moving them made link2's gate
# 30 ps later.
export TREE_MOVE_NETS := clk_core_regs
export TREE_REACH := 50

# The tree's buffers and inverters take SLVT after the moves. With LVT the tree stage read 352.7 ps
# of clk_core insertion at SS against the 330 ps aim, and 293.4 to 352.7 ps became 256.4 to
# 304.4 ps with SLVT.
export TREE_SLVT := 1
