Top with the clock settled in the tree, first attempt
=====================================================

Run ``kolda_lsu_settle_1`` in the run table: the top rebuilt from synthesis
on the slice views of the first build of run ``kolda_slice_output_hold``
(commit 7b0beb9's flow; the committed views are the second build's, which
state the slice's insertion 0.6 ps later at each corner), at 8 threads. It
is the first attempt to settle the clock structure before the ECO: a
lock-up latch on every scan hop between two of the tree's branches (review
R15), no copies of clock gates in repair, and the global route stage's
balance judged at the slow and fast corners together, without the lock-up
latches, with a second pass at the stage's end on the routes that the stage
keeps.

Tree step
---------

``flow/kolda_lsu/scan_lockup.tcl`` reported::

   scan_lockup: 12587 hops from a spine flop, 12146 inside a branch
   scan_lockup: 221 between a gate and its clone, 39 between two taps, 0 others
   scan_lockup: 260 lock-up latches added, 1 stitched latches moved to their launching flop's branch

The tree step's repair then left setup at -0.7 ps and hold at +8.5 ps
(margin 10 ps) with 2,965 hold buffers. On the same placement at 4 threads,
without the latches, the step had taken 2,985, and with them 2,885; the
latch-free hops between branches were 257 there (211, 42 and 4, the four on a
copy of a clock gate that the repair had made).

Global route
------------

The balance's lines in ``5_1_grt.log``, slow / fast corner:

==============================================  ============================
Point                                           Branch means
==============================================  ============================
after the first route                           522.1 to 560.3 / 317.4 to
                                                347.8 ps
after the first pass (209 pads, 6 of them       545.4 to 572.4 / 332.7 to
ahead of the slices)                            349.2 ps (spread 27.0 / 16.5)
after the flow's repair and its routes          536.1 to 572.4 ps (spread
                                                36.3) / 329.2 to 349.2 ps
after the second pass (227 pads, 3 ahead of     569.2 to 590.4 / 346.9 to
the slices)                                     362.1 ps (spread 21.2 / 15.2)
==============================================  ============================

The repair's incremental routes moved the branches again, as probe
``kolda_lsu_grt_balance_probe`` had found, and the second pass brought the
spread back under the bar at both corners, with the slices within 4.6 ps of
the spine at the slow corner and 9.2 ps at the fast one. Two faults came
with it:

* The first pass padded ``u_slice0`` 20.2 ps past the spine at the slow
  corner, and since balancing only adds delay, the second pass took that
  slice as its target and padded 218 of the 224 branches, some 20 ps of
  insertion for nothing. A slice's pads may now not pass the spine by more
  than 2 ps at any corner (``grt_balance.tcl``).
* Nothing repaired after the second pass. A review of the database (the
  design review, "Clock settled in the tree", R17) found 56 of 213 clock
  gate enables failing setup by up to 25.4 ps at the slow corner
  (``u_group_store`` link gates, enable from ``u_issue_arbiter.co_line[1]``,
  whose register got two pads against the gates' one) and hold from the
  request ports failing at 252 endpoints by up to 12.0 ps at the fast
  corner, where the repair had left +0.4 and +0.02 ps. ``post_grt.tcl`` now
  repairs setup and hold once more after the pass.

The same review found no fault at the slice boundary in its four
orientations, on the scan hops in shift mode (0 latch-free hops between
branches, ``tests/scan/lockup_check.tcl``), at the latches in the functional
mode or on ``hclk``. It found 40 register clock pins over 60 ps of slew at
the slow corner and 11 at the fast one on the global route's estimate (R18),
the worst 151.4 ps on a leaf split by the tree step; the typical corner, which
sign-off bars at 60 ps, was not read.

Not done
--------

Detailed routing started at 21:45 at 8 threads and 31 GB and ended (the
route stage's make exited 0), but the routed database was not measured
before the session ended: the clock report, the ECO's two rounds and
sign-off were not run on it. The two fixes above were written after it and
have not run.
