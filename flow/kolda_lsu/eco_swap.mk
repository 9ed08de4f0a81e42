# The ECO's closing step (variant eco_swap, from the last round eco_b; see
# eco_swap.tcl). Its guards: a path within 5 ps of setup at the slow corner
# gets SLVT twins, and a clock pin over 58 ps at the typical corner, against
# sign-off's 60 ps, gets its driver's twin; a swap that takes the worst hold
# slack below 5 ps, and below what it was, is taken back; a path still within
# the setup guard gets a repeater on its slowest wire where that wire spends
# 20 ps or more over 40 um or more; a top-side load of a slice output whose
# hold requirement at the fast corner lies more than 20 ps after the slice's
# reference gets up to 3 delay cells (slice_output_hold.tcl), against the
# slice's output hold of 25 ps. That step's reference (the clk pin's arrival
# plus the slice's stated insertion) lay 3.4 to 6.9 ps before flat timing's
# (the register mean of each slice instance) on every one of the 4,096
# rsp_data loads of run clean_build_2's eco_swap, so its 20 ps leaves at
# least 8 ps under the budget in flat timing. The flow's
# extraction and sign-off's read the top's setup slack within 0.04 ps of
# each other on run clean_build_1. Set here, where the closing step's hash
# sees them (flow/stages.py).
ECO_SWAP_SETUP_GUARD = 5
ECO_SWAP_HOLD_GUARD = 5
ECO_SWAP_CLOCK_SLEW = 58
ECO_SWAP_REPEATER_DELAY = 20
ECO_SWAP_REPEATER_SPAN = 40
ECO_SWAP_OUTPUT_HOLD_LIMIT = 20
ECO_SWAP_OUTPUT_HOLD_CELLS = 3
