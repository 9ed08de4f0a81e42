Clean build 2: make signoff from an empty build, and the ECO's closing step
===========================================================================

Run ``clean_build_2`` in the run table: one ``make signoff`` in the working
checkout with an empty ``build/`` on the 15-core machine, started at 19:57
on commit a443e2c, the commit on which ``make signoff`` had failed at the top
on two other machines. It rebuilt both levels from the RTL. While the top's
detailed route ran, the ECO's closing step (commit 090a593) was added; it
changes no input of stages 1 to 7 of ``flow/stages.py``, whose hashes the
build's stamps still match, so those results are what a clean build of the
later commits makes too. The run stopped by hand at 00:21, as its sign-off
of ``eco_b`` began. The closing step was then run again with its repeater
(commit 54bf07a, ``make -f flow/Makefile lsu-eco``, which kept every earlier
stage), and the steps of ``make signoff`` that follow the ECO were run by
hand on its database: the top's sign-off (8 jobs), the own checks, flat
timing, the hand-off views and their check. The slice's sign-off is the one
that ``make signoff`` ran.

Steps and times
---------------

The clock shows the machine's time of day, read off the session; the
stages' own log dates are reset by ``flow/stages.py`` and are not used.

=====================================================  ============  ==========
Step                                                   Ended         Minutes
=====================================================  ============  ==========
slice from synthesis through detailed route            20:40         43
top from synthesis through global route, beside the    20:47         50
slice's flow
slice sign-off (4 jobs), beside the top's route        22:42         about 20
top detailed route (8 threads)                         about 22:16   about 89
ECO round ``eco_a`` (two router sessions, one stopped  about 23:41   about 85
on DRT-1231)
ECO round ``eco_b`` (one router session)               about 00:08   about 27
closing step, twins only (commit 090a593)              00:20         12
closing step with the repeater (commit 54bf07a; one    01:12         45
router session of 27 minutes)
top sign-off (8 jobs), own checks, flat timing and     02:04         52
the hand-off views beside it
=====================================================  ============  ==========

The second round repeats the failure
------------------------------------

``eco_b``'s own timing (``eco_timing.tcl`` on the flow's extraction, one
corner a session) read setup -7.1 ps at the slow corner in func mode, 5
endpoints, -14.7 ps in all, the figures that sign-off had given on the two
other machines (-7.108 ps, 0.01467 ns in all, ``miss_ready`` to
``u_miss_queue.miss_addr[31]``). The closing step's typical-corner session
read the clock pin of ``u_overflow_buffer.g_store[0].stored_reg[0]`` at
60.06 ps, sign-off's figure, with six more pins of the same leaf
(``clkbuf_3_2_0_u_overflow_buffer.g_store[0].store_clk_r1_1``, BUFx10 LVT)
over 58 ps.

The miss path had missed since the global route: on ``5_1_grt.odb`` it read
-6.6 ps (a probe outside the flow), and the second round's
``repair_timing`` took it only to -2.4 ps on its estimates and stopped
(RSZ-0062); the route left -7.1 ps. The path runs from the north edge down
to y = 100 um and back up 123 um to its register; once the twins were in,
every cell on it was SLVT and 64.7 ps of it lay on that one wire, from
``place16434`` (BUFx10) to ``_68313_`` (OA21x2). The register's clock branch
arrives 85 ps before the clock reference of the port budgets, which is where
the missing picoseconds come from; that was not changed.

Closing step
------------

``eco_summary.txt`` of ``eco_swap``:

* One clock driver to its twin (the leaf above): the worst clock pin at the
  typical corner from 60.06 to 58.39 ps, in both modes.
* 13 cells to their twins for setup, on the request buffer's head paths
  and the miss path; no swap was taken back for hold.
* After the twins, one endpoint within the guard, ``miss_addr[31]`` at
  -5.8 ps in the step's session (slow and fast corners loaded together; the
  one-corner sessions read about 1.5 ps worse): a repeater,
  ``eco_repeater_0``, ahead of ``_68313_/B`` on the 123 um wire. The router
  routed the three changed nets with no violation left.

``eco_timing.tcl``, one corner a session, before (``eco_b``) and after
(``eco_swap``):

==============  =====================  =====================
Mode, corner    ``eco_b``              ``eco_swap``
==============  =====================  =====================
func, slow      setup -7.1, hold 17.8  setup +4.9, hold 17.7
func, fast      setup 136.6, hold 3.5  setup 157.5, hold 3.5
shift, slow     setup 4572.3, hold     setup 4572.3, hold
                28.0                   28.0
shift, fast     setup 4725.9, hold     setup 4725.9, hold
                10.2                   10.2
==============  =====================  =====================

(ps; no slew or capacitance miss at the loaded corners in any session.)

The first form of the step, twins only, left ``miss_addr[31]`` at -7.2 ps;
that is why the repeater was added.

Verdicts
--------

======================================  ===========================================
Run                                     Verdict
======================================  ===========================================
``kolda_slice`` sign-off                SIGNOFF PASS, 30 passed (frozen, antenna,
                                        levels and faults not applicable)
``kolda_lsu`` sign-off on ``eco_swap``  SIGNOFF PASS, 30 passed (frozen, antenna,
                                        rebuilt and faults not applicable); record
                                        22 of 22
own checks                              pass (four-state 4 of 4, layout checks,
                                        scan shift at both levels, lock-up check)
flat timing                             2 failures of 164: ``u_slice1_output_min``
                                        29.4 ps against 25 ps, func and shift, fast
======================================  ===========================================

Top sign-off figures: setup +4.911 ps (func, slow; ``miss_ready`` to
``u_miss_queue.miss_addr[9]``), hold +3.465 ps, clock slew 58.386 ps at the
typical corner in both modes (0 of 13,079 pins over 60 ps), power 205.35 mW,
cell area 9,830.6 um2, wire length 1.356e+06 um, 58,910 timed endpoints.
Slice: setup +6.979 ps, hold +3.3 ps, 37.48 mW.

Flat timing on ``eco_b`` (``--out build/flat_timing/eco_b``) had 4
failures: the same two ``u_slice1_output_min`` checks and setup -7.1 ps
(TNS -14.7 ps) in func mode at the slow corner; on ``eco_swap`` the setup
checks pass.

What failed or went unchecked
-----------------------------

* No ``make signoff`` ran end to end on commit 54bf07a: the steps after the
  ECO were run by hand as listed above, and the slice's sign-off is the
  first run's. The release run (``make release``) was not run.
* Flat timing fails on ``u_slice1_output_min`` (above), so ``make signoff``
  on this flow ends in failure; the check was not worked on.
* The project's clock report was not run on this build.
* The miss queue's early clock branch (85 ps before the port budgets'
  reference) is left as the tree step made it.
