# The ECO's closing step (variant eco_swap, from the last round eco_b; see
# eco_swap.tcl). Its guards: a path within 5 ps of setup at the slow corner
# gets SLVT twins, and a clock pin over 58 ps at the typical corner, against
# sign-off's 60 ps, gets its driver's twin; a swap that takes the worst hold
# slack below 5 ps, and below what it was, is taken back; a path still within
# the setup guard gets a repeater on its slowest wire where that wire spends
# 20 ps or more over 40 um or more. The flow's
# extraction and sign-off's read the top's setup slack within 0.04 ps of
# each other on run clean_build_1. Set here, where the closing step's hash
# sees them (flow/stages.py).
ECO_SWAP_SETUP_GUARD = 5
ECO_SWAP_HOLD_GUARD = 5
ECO_SWAP_CLOCK_SLEW = 58
ECO_SWAP_REPEATER_DELAY = 20
ECO_SWAP_REPEATER_SPAN = 40
