# Detailed routing of the top, first full pass. Ten extra passes of global
# routing leave 451 tracks of overflow, and the router's first pass over the
# top then stood at 17,784 violations at 60% after 20 minutes. Two passes
# give a complete, if not clean, layout that sign-off can measure; the
# router's repair of what is left, and antenna repair after it (which would
# run the router again), wait for a top without overflow.
LSU_ROUTE_SETTINGS = DETAILED_ROUTE_END_ITERATION=2 SKIP_ANTENNA_REPAIR_POST_DRT=1
