Clean build 1: make signoff from a fresh clone
==============================================

Run ``clean_build_1`` in the run table: one ``make signoff`` in a fresh clone
of commit 59c63f6 (the flow of commit c56ab0f; the later commits change
documents only) with an empty ``build/``, on the 15-core machine, started at
04:25 and ended at 10:13 (5 hours 48 minutes). It rebuilt both levels from the RTL to
GDS, the top's three ECO rounds included, then ran ``signoff`` on both
levels, the own checks, flat timing and the hand-off views with their check.
No step was run by hand, and no file was copied into the build.

Steps and times
---------------

Times are from the make log and the flows' own logs; the clock shows the
machine's time of day.

=====================================================  ============  ==========
Step                                                   Ended         Minutes
=====================================================  ============  ==========
top from synthesis through global route (with the      04:46         21
balance), beside the slice's flow
slice from synthesis to GDS and its views              05:14         49
slice sign-off (8 jobs), beside the top's route        05:35         20
top detailed route (8 threads, 2 violations left,      06:41         85
which the ECO's first round routes again)
ECO round ``eco_a`` (four router sessions, three       08:26         about 100
stopped on DRT-1231)
ECO round ``eco_b`` (two router sessions)              about 09:05   about 39
ECO round ``eco_c`` (one router session)               09:45         about 40
top sign-off (8 jobs), beside the own checks, flat     10:13         28
timing and the hand-off views
=====================================================  ============  ==========

The build repeats run ``kolda_lsu_balance_c`` exactly: the routed top's
database (``base/5_2_route.odb``) has the same SHA-1 in both runs' logs
(8d3c150a…), the detailed router's log is the same line for line but for its
times, and the ECO rounds give the same eco_timing figures as that run (setup -4.3, -2.6 and +8.0 ps after eco_a, eco_b and eco_c; hold +8.2 ps at the fast corner).

Verdicts
--------

======================================  ===========================================
Run                                     Verdict
======================================  ===========================================
``kolda_slice`` sign-off                SIGNOFF PASS, 29 passed (lock, frozen,
                                        antenna, levels and faults not applicable)
``kolda_lsu`` sign-off                  SIGNOFF PASS, 29 passed (lock, frozen, antenna, rebuilt and faults not applicable); levels passes
own checks                              pass: four-state 4 of 4, layout checks, scan shift at both levels
flat timing                             0 failures
hand-off views and their check          pass at each level (check_views.py, every item PASS)
======================================  ===========================================

The lock check does not apply in the clone, which has no lock to compare;
runs ``kolda_lsu_balance_c`` compared it in the working checkout and passed.

Figures
-------

Top sign-off: setup +7.96 ps (func, slow), hold +8.24 ps (fast), power 205.08 mW, cell area 9,834.8 um2, wire length 1.355e+06 um, 58,366 timed endpoints; the record check passes (22 of 22 against ``runs/signoff.csv``). Slice sign-off: setup +6.88 ps, hold +2.15 ps, 37.44 mW. Layout check: slice utilization 46.34%, SLVT 66 of 22,033 logic cells; top SLVT 457 of 65,805 logic cells; keep-outs 0. Scan chains: slice 4 of 702, top 14 of 1,189 and 4 of 1,188 (with the hclk chain).

What failed or went unchecked
-----------------------------

* The lock check does not apply in the clone (above).
* The project's clock report was not run on this run's top; its figures are those of run ``kolda_lsu_balance_c``, whose routed database this run repeats.
* Step times after 06:41 are read from the logs' times and are approximate.
