ECO in two rounds on the fourth routed top
==========================================

Run ``kolda_lsu_eco_5`` in the run table. ``make eco`` ran on the flow's
routed top (variant ``base``, the database of run ``kolda_lsu_routed_4``), 8
threads for the edits and the router and one thread for each timing
session, with the ECO scripts of commit 7421164. The stage and its three
kinds of session are those of ``runs/kolda_lsu_eco_4.rst``. What changed is
the number of rounds and their margins.

Cause
-----

Run ``kolda_lsu_eco_4`` took three rounds and 169 minutes. Its second round
aimed at a hold margin of 20 ps over placement estimates where 12 endpoints
were short and added 9,053 hold delay cells. Each of its routes was stopped
once or twice by DRT-1231 on two scan enable pins that no edit had touched,
so each round routed again from its edited database.

The two rounds now run as follows.

==========  ============  ==================  ===========================  ============
Round       Starts from   Margins (setup /    Changed nets estimated from  Clock slew
(variant)                 hold)                                            threshold
==========  ============  ==================  ===========================  ============
``eco_a``   ``base``      50 / 10 ps          global route                 60 ps
``eco_b``   ``eco_a``     20 / 5 ps           placement                    66 ps
==========  ============  ==================  ===========================  ============

The first round's router also removes the wires of the pins in
``flow/kolda_lsu/eco_access_pins.txt``, the two scan enable pins of run
``kolda_lsu_eco_4``, so that its first session does not stop on them. The
second round raises the threshold above which a clock buffer is sized up,
because a resized leaf changes its parent's net and so the clock arrival of
every branch under it (see below).

Round ``eco_a``
---------------

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
cells added                            1,656 (1,381 hold delay cells
                                       ``HB4xp67``, the rest buffers)
cells resized                          105, and 260 swapped in threshold
                                       voltage in place; the clock buffers
                                       ``clkbuf_3_2_0`` of
                                       ``u_overflow_buffer.g_store[1]`` (BUFx8 to
                                       BUFx10) and ``clkbuf_leaf_17`` of
                                       ``u_request_buffer.g_queue[0]`` (BUFx12 to
                                       BUFx16f)
nets routed                            4,151, in one router session (no
                                       DRT-1231 stop)
detailed route                         31.6 minutes to 0 violations, 35.4 GB at
                                       its peak
edit session estimate                  setup +31.0 ps (slow)
the whole round                        44.2 minutes
=====================================  ==========================================

The routed result reached setup +3.8 ps at the slow corner, no slew or
capacitance miss, and hold +10.1 ps in shift mode. Hold in func mode at the
fast corner missed by -12.2 ps at 14 endpoints, 12 of them ``req_addr``
inputs into ``u_request_buffer.g_queue[0].fields``, one a scan input and one
at -0.6 ps.

The cause is the resized leaf ``clkbuf_leaf_17``. Its input net was routed
again and came out 17 ps slower to ``clkbuf_leaf_9`` of
``u_request_buffer.g_queue[0]``, and the clock arrival at the queue's fields
rose by about 21 ps. The request inputs into those fields have no register
on the top's side, so their hold requirement moved with it. A larger hold
margin would not have been the fix: 2,050 endpoints lie within 15 ps of the
hold bar at the fast corner, and a margin that covered a 21 ps shift of any
branch would add thousands of delay cells.

Round ``eco_b``
---------------

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
cells added                            30 (19 hold delay cells)
cells resized                          3, and 2 swapped in threshold voltage;
                                       no clock buffer
nets changed / routed                  68 / 74, in one router session
detailed route                         22.6 minutes to 0 violations
the whole round                        31.8 minutes
=====================================  ==========================================

Timing
------

Each figure is from ``eco_timing.tcl`` after the round (the flow's SDC of
each mode with OCV, the flow's extraction of each database, one mode and
corner a session). The worst endpoints are counted in parentheses.

==========================  ===================  ==================  ==================
Figure                      Fourth top (before)  ``eco_a``           ``eco_b`` (after)
==========================  ===================  ==================  ==================
setup, func, slow           -86.6 ps (473)       +3.8 ps             +18.3 ps
hold, func, fast            -32.2 ps (531)       -12.2 ps (14)       +5.1 ps
hold, shift, fast           -6.9 ps (2)          +10.1 ps            +10.1 ps
setup, shift, slow          +4,554.9 ps          not recorded        +4,554.9 ps
slew / capacitance, slow    26 / 0               0 / 0               0 / 0
router violations           4 (M6 shorts)        0                   0
==========================  ===================  ==================  ==================

Against run ``kolda_lsu_eco_4``, the ECO took 76 minutes instead of 169 and
added 1,686 cells instead of about 10,700. The logic cells of the final top
are 63,696 before the ECO and 65,382 after it.

What was not run
----------------

The two rounds were run on the existing build. Sign-off, the own checks and
flat timing on ``eco_b`` are part of the release run (``runs/release_1_0.rst``),
which rebuilds both levels from a fresh clone. The hold margin of the second
round is not held against a clock buffer change, so a later design change
that resizes a clock leaf in ``eco_a`` can again leave request-input hold
misses for ``eco_b`` to repair. The ECO's margins are set in
``flow/Makefile`` and are not part of the stage hash, so a change of them
alone does not rerun the ECO.
