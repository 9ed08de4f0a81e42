# Detailed routing of the top runs the router's own passes. On the first two
# routed tops global routing left 451 and 466 tracks of overflow in the lower
# spine, a pass took 30 to 43 minutes at 35 GB, and three passes (the limit
# then) left 7,277 and 7,387 violations. With the upper slices' responses
# merged in the upper half (response_merge.tcl) global routing has no
# overflow. Antenna repair after routing would run the router again; the kit
# has no antenna rules (sign-off's antenna check has nothing to judge).
LSU_ROUTE_SETTINGS = SKIP_ANTENNA_REPAIR_POST_DRT=1
