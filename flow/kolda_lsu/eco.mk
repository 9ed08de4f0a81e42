# Round a (the bulk): setup margin 50 ps, since the edit session estimates
# the changed nets from their global route and on the fourth top read setup
# 21 to 37 ps better than the routed extraction did; hold margin 10 ps.
# Round b (what round a leaves): setup margin 20 ps and hold margin 5 ps over
# extracted wires and placement estimates for the few changed nets, and clock
# leaves resized only over 66 ps at the slow corner, so that no clock net is
# routed again (see eco.tcl). An earlier form in three rounds with a 20 ps
# hold margin in its second put 9,053 delay cells where 12 endpoints were
# short (run kolda_lsu_eco_4).
ECO_A_SETUP_MARGIN = 50
ECO_A_HOLD_MARGIN = 10
ECO_A_ESTIMATE = global_routing
ECO_A_CLOCK_SLEW = 60
# the clock branches balanced again on the extracted parasitics (eco.tcl),
# with KOLDA_BALANCE of route.mk
ECO_A_BALANCE = $(KOLDA_BALANCE)
ECO_B_SETUP_MARGIN = 20
ECO_B_HOLD_MARGIN = 5
ECO_B_ESTIMATE = placement
ECO_B_CLOCK_SLEW = 66
ECO_B_BALANCE = 0
