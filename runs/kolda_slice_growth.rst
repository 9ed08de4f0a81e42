Slice floorplan growth 1.20 (trial)
===================================

The signed-off slice (floorplan growth 1.25) routes at 44.29% utilization as
the plan defines it, outside 46% within one point. The slice flow was run
once more in a scratch work folder, from synthesis, with only the floorplan's
growth factor changed to 1.20 (``flow/kolda_slice/floorplan.tcl`` otherwise
as of commit e904348), 4 threads. It was stopped at the start of detailed
routing to free memory for the top's router, so it has no routed database,
GDS or sign-off run.

=====================================  ==================  ==================
Figure                                 growth 1.20         signed-off slice
                                       (trial)             (growth 1.25)
=====================================  ==================  ==================
hold buffers at the tree               1,086               1,155
setup WNS after the tree (flow)        +3.8 ps             +1.3 ps
hold WNS after the tree (flow)         +1.8 ps             -3.3 ps
global-route overflow                  0                   0
utilization as planned                 46.34% of 6,170     44.29% of 6,398
                                       um2 (5_1_grt.odb)   um2 (6_final.odb)
M6 tracks reserved                     961 of 2,817        961 of 2,817
=====================================  ==================  ==================

The utilization figure is ``scripts/check_floorplan.py --routed`` on the
trial's global-route database; it counts standard cells with taps, buffers
and the clock tree, and fill is not yet placed there, so routing would not
change it. The trial is not adopted: the top's views come from the
signed-off slice, and a new slice means a new sign-off and a new top.
