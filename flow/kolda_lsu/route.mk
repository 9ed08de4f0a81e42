# Detailed routing of the top stops after three passes (0 to 2). On the first
# routed top a pass took about 30 minutes at 35 GB, and the three passes left
# 7,277 violations on 451 tracks of global-route overflow, which further
# passes would not clear. Antenna repair after routing would run the router
# again, so it waits for a clean route.
LSU_ROUTE_SETTINGS = DETAILED_ROUTE_END_ITERATION=2 SKIP_ANTENNA_REPAIR_POST_DRT=1
