# GRADE: ECO ROUNDS

# The grade's tree is built to its aims at the tree stage, and the rounds on the routed database
# leave it alone, so that the shift between the tree stage and the final extraction is measured
# on a layout whose clock only the router has touched. The first round mends no clock pin: its
# trigger, in ps, lies far above any clock pin's slew (the sign-off limit is 60 ps at TT). A clock
# edit that the final layout then needs is a correction round of its own.
export ECO_CLOCK_SLEW_TRIGGER := 1000
