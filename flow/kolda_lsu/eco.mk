# Round a (the bulk): setup margin 50 ps, since the edit session estimates
# the changed nets from their global route and on the fourth top read setup
# 21 to 37 ps better than the routed extraction did; hold margin 10 ps.
# Round b (what round a leaves): setup margin 20 ps and hold margin 5 ps over
# extracted wires and placement estimates for the few changed nets, and clock
# leaves resized only over 66 ps at the slow corner, so that no clock net is
# routed again (see eco.tcl). An earlier form in three rounds with a 20 ps
# hold margin in its second put 9,053 delay cells where 12 endpoints were
# short (run kolda_lsu_eco_4).
# Round b, the last (ECO_B_LAST), also splits nets whose wire leaves loads
# over the slew limit (eco.tcl) and puts delay cells ahead of slice inputs
# that change before the slice's reference at the fast corner
# (slice_hold.tcl). On run kolda_lsu_balance a third round did this: one scan
# enable net of 73 loads stayed over the limit at 18 pins after two rounds
# had sized its driver up twice, and flat timing found the upper slices'
# inputs up to 20.5 ps early. That third round also mended round b's routed
# setup (-2.6 ps, a 25-load net on the worst path routed again), which no
# later round now does.
#
# Each round's router starts with the pins where the routed top and every
# earlier round stopped on DRT-1231 (eco_route.tcl).
ECO_A_SETUP_MARGIN = 50
ECO_A_HOLD_MARGIN = 10
ECO_A_ESTIMATE = global_routing
ECO_A_CLOCK_SLEW = 60
# the clock branches balanced again on the extracted parasitics (eco.tcl),
# with KOLDA_BALANCE of route.mk
ECO_A_BALANCE = $(KOLDA_BALANCE)
ECO_A_LAST = 0
ECO_A_ACCESS = $(ROOT)/flow/kolda_lsu/eco_access_pins.txt
ECO_B_SETUP_MARGIN = 20
ECO_B_HOLD_MARGIN = 5
ECO_B_ESTIMATE = placement
ECO_B_CLOCK_SLEW = 66
ECO_B_BALANCE = 0
ECO_B_LAST = 1
ECO_B_ACCESS = $(ECO_A_ACCESS) $(LSU_WORK_RESULTS)/eco_a/eco_access_pins.txt
