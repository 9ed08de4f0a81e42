Fourth routed top: the designed clock structure
===============================================

The top was built from synthesis by the flow of commit ecf431d (its tree step
and global route are in ``runs/kolda_lsu_clock_trunk.rst``), 8 threads, in a
trial work folder that then became ``build/flow/kolda_lsu``: the new clock
structure, scan chains ordered by branch with lock-up latches, the core reset
tree, rows 4 um from the macros and repair after global routing.

Detailed routing took 1 h 29 min at 38.3 GB and ran all 64 of its passes::

   [INFO DRT-0199]   Number of violations = 29460.
   [INFO DRT-0199]   Number of violations = 5563.
   [INFO DRT-0199]   Number of violations = 3740.
   [INFO DRT-0199]   Number of violations = 195.
   ...
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0198] Complete detail routing.

The four left are M6 shorts at the right slices' pin edge (x = 188.62 um),
where a top wire overlaps the slice's obstruction by 93 nm:
``rsp_data[3227]`` at ``u_slice3`` (y = 341.5 and 343.9 um) and
``cmd_fill_data[421]`` at ``u_slice1`` (y = 118.4 and 122.4 um). The third
top ended with none, so they must be mended (the ECO stage or a routing
setting) before sign-off's routing and drc can pass.

Timing was read with OpenSTA on the routed database and the flow's extracted
parasitics (``6_final.spef``, one extraction model), the func SDC with 5% OCV,
one session a corner. Sign-off has not been run on this top.

==============================  ====================  ====================
Figure                          Third top (sign-off)  Fourth top (OpenSTA)
==============================  ====================  ====================
func setup, slow                -154.4 ps             -86.6 ps
                                (730 endpoints)       (TNS -11,428 ps)
func hold, slow                 -48.0 ps              -9.9 ps
func hold, fast                 -66.8 ps              -32.2 ps
slew pins over 0.32 ns, slow    242                   26 (worst 369.8 ps)
capacitance pins over, slow     0                     0
router violations               0                     4
logic cells                     71,474                63,696
hold and scan delay cells       8,359                 3,079 (the picture's
                                                      count)
==============================  ====================  ====================

The worst setup paths end at the enables of the request buffer's head-group
clock gates (``u_request_buffer.g_head[30]``, ``[17]``, ``[24]``, ``[31]`` and
``[28]``, -83.7 to -86.6 ps): the gates are clocked a gate and a subtree ahead
of their registers, and on global-route parasitics these paths had met
(review R14). The worst hold paths end at ``u_replay_engine.replay_slot[0]``
and ``[5]`` and at ``u_request_buffer.g_queue[0].fields[65]``, ``[67]`` and
``[376]`` (-29.4 to -32.2 ps at the fast corner).

The layout check passes all 14 of its routed checks (keep-outs with 0 cells,
pin order, 0 wire shapes in the 62 reserved M6 stripes, SLVT 0.33%), and the
slice's GDS kept its signed-off hash (58c496c9...).

The scan shift check passes on all 21 chains of the routed netlist with the
routed slice (``tests/scan/run.sh kolda_lsu``; chains 0 to 15 of 1,189 flops
through a slice and its spine segment, 16 to 19 of 1,188, 20 of 66).

Not run on this top: sign-off, flat timing, the hand-off views and the ECO.
