# Detailed routing of the top runs the router's own passes. On the first two
# routed tops global routing left 451 and 466 tracks of overflow in the lower
# spine, a pass took 30 to 43 minutes at 35 GB, and three passes (the limit
# then) left 7,277 and 7,387 violations. With the upper slices' responses
# merged in the upper half (response_merge.tcl) global routing has no
# overflow. Antenna repair after routing would run the router again; the kit
# has no antenna rules (sign-off's antenna check has nothing to judge).
# The clock branches balanced again after the first global route, at the
# global route stage's end (post_grt.tcl) and in the ECO's first round
# (grt_balance.tcl): 1 on, 0 off. Off is the flow of release 1.0, whose
# routed top missed the clock structure's bars (run kolda_lsu_eco_4: branch
# spread 82.7 ps, spine 44.0 ps behind the slices). On, run kolda_lsu_balance
# met them after its ECO (27.0 ps, within 1.4 ps). Set here, where the route
# stage's hash sees it.
KOLDA_BALANCE = 1
LSU_ROUTE_SETTINGS = SKIP_ANTENNA_REPAIR_POST_DRT=1 KOLDA_GRT_BALANCE=$(KOLDA_BALANCE) \
	POST_GLOBAL_ROUTE_TCL=$(ROOT)/flow/kolda_lsu/post_grt.tcl
