Release 1.0
===========

The release run is one ``make release`` in a fresh clone of commit 7421164
with an empty ``build/``, on the 15-core machine, started at 09:48 and ended
at 14:14 (4 hours 26 minutes). ``make release`` is ``make signoff`` with
sign-off's release runs beside the top's sign-off. It rebuilt both levels
from the RTL to GDS, the ECO's two rounds included, then ran ``signoff`` on
both levels, the own checks, flat timing and the hand-off views with their
check.

Steps and times
---------------

=====================================================  ============  ==========
Step                                                   Ended         Minutes
=====================================================  ============  ==========
top from synthesis through global route, beside        10:23         35
the slice's flow
slice from synthesis to GDS and its views              10:37         49
slice sign-off (4 cores), beside the top's route       10:55         18
top detailed route, 54 passes (8 threads)              about 12:05   86
ECO round ``eco_a``                                    12:49         about 41
ECO round ``eco_b``                                    13:20         31
top sign-off and release run (5 cores each), slice     14:14         54
release run, own checks, flat timing, hand-off views
=====================================================  ============  ==========

The top's routed database and both ECO rounds repeat run
``kolda_lsu_eco_5`` exactly: before the ECO setup -86.6 ps and hold -32.2 ps
(531 endpoints), after ``eco_a`` setup +3.8 ps and hold -12.2 ps (14
endpoints), after ``eco_b`` setup +18.3 ps and hold +5.1 ps, with 1,656 and
30 cells added. The flow's routed top ended with 4 router violations, which
the ECO's first round routes again (0 after it).

Verdicts
--------

======================================  ===========================================
Run                                     Verdict
======================================  ===========================================
``kolda_slice`` sign-off                SIGNOFF PASS, 29 passed (lock not applicable
                                        in a clone without the lock)
``kolda_slice`` release run             SIGNOFF PASS, 29 passed
``kolda_lsu`` sign-off                  SIGNOFF FAIL, 28 passed, failed: record
``kolda_lsu`` release run               SIGNOFF FAIL, 28 passed, failed: record
own checks                              pass (below)
flat timing                             17 failures of 160 checks
hand-off views and their check          13 of 13 items at each level
======================================  ===========================================

The top's one failure is the record check: ``cell_area_um2`` measured
9,800.9 um2 against 10,726 um2 in ``runs/signoff.csv``, which still held the
figures of run ``kolda_lsu_eco_4``, whose second ECO round had added about
9,000 hold delay cells that the two-round ECO no longer adds. The record had
not been renewed after run ``kolda_lsu_eco_5``. Every other check of the top
passed, in both runs: slack (45 of 45 items), clocks (16 of 16), electrical,
IR drop, DRC, LVS, levels, mutants and the rest.

The record was then renewed from the same database
(``signoff run signoff/kolda_lsu.toml --record -D variant=eco_b -j 8``, in the
working checkout with the lock, 38 minutes): SIGNOFF PASS, 29 passed, lock
included. Sign-off's release run of the top then ran again in the release
clone with the renewed ``runs/signoff.csv`` (``--release -j 6``, 47 minutes
beside the record run): SIGNOFF PASS, 29 passed. The top is signed off on the
release's database.

Figures of the top's sign-off
-----------------------------

==================================  ==========================================
Figure                              Value
==================================  ==========================================
setup slack, func, slow             +18.3 ps
hold slack, fast                    +5.1 ps
port skew                           44.0 ps (bar 58.8 ps)
clock slew, typical corner          55.3 ps (bar 60 ps)
static IR drop                      1.08% (VDD), 1.17% (VSS), bar 1.5%
power, sustained workload           204.1 mW (estimate)
mean clock arrival, ``clk``         573.2 / 438.3 / 360.1 ps (SS / TT / FF)
mean clock arrival, ``hclk``        157.0 / 112.9 / 89.3 ps
cell area (the top's own cells)     9,800.9 um2
wire length                         1,356,336 um
mutants                             28 of 30 caught, 19 of 20 in control
coverage                            716 of 716 lines, 280 of 280 branches
==================================  ==========================================

The slice's figures are those of run ``kolda_slice_growth_signoff``:
setup +6.9 ps, hold +7.1 ps, 37.4 mW.

Own checks
----------

======================================  ===========================================
Check                                   Result
======================================  ===========================================
four-state, both levels, gates open     pass (4 runs)
and closed
layout check, routed slice              25 of 25 (utilization 46.34%, SLVT 66 of
                                        22,033 cells, 0.30%)
layout check, top ``eco_b``             14 of 14 (SLVT 517 of 65,382 logic
                                        cells, 0.79%; keep-outs 0; pin order 2,841
                                        of 2,841)
scan shift, slice                       4 chains of 702 flops
scan shift, top                         21 chains (0 to 13 of 1,189 flops, 14 to
                                        19 of 1,188, 20 of 66)
======================================  ===========================================

Flat timing
-----------

``make flat-timing`` fails 17 of its 160 checks, against 13 on run
``kolda_lsu_eco_4``:

=================================  ================================  ==============
Check                              Worst                             Sessions
=================================  ================================  ==============
``hold_wns``, ``hold_tns``         -6.5 ps, -226.7 ps                func and shift,
                                                                     fast
``output_min``, ``u_slice0``,      +47.3 / +48.1 ps (slow),          func and shift,
``u_slice1``                       +41.9 / +43.9 ps (fast), at most  slow and fast
                                   0
``output_max``, every slice        ``scan_out[3]``, 276.2 to 283.7   func, slow
                                   ps, at least 352.8
``input_max``, ``u_slice0``        ``scan_in[0]``, 880.5 ps, at      func, slow
                                   most 823.2
=================================  ================================  ==============

The hold misses are request inputs into ``u_request_buffer.g_queue[0]`` and
``g_head``. In the flat view the top's SDC picks its port reference from all
23,992 registers, the slices' among them, whose mean at the fast corner is
348.6 ps against 360.1 ps over the top's own 12,744. The budget manual counts
the port budgets from the top's own registers, as sign-off does, and against
that reference the same paths have about +5 ps, as sign-off's +5.1 ps shows.
The flat run's port reference therefore does not follow the budget manual,
and on run ``kolda_lsu_eco_4`` the larger hold margin (+12.1 ps) had hidden
the difference. The budget failures are those of run ``kolda_lsu_eco_4``.

What failed or went unchecked
-----------------------------

* The top's sign-off within ``make release`` failed on its stale record;
  the pass comes from the two runs after it, on the same database.
* Flat timing fails 17 checks (above).
* The lock check does not apply in the release clone, which has no lock to
  compare. The record run of the top compared it and passed; the slice's lock
  was not compared in this run.
* The project's clock report was not run on the final top.
