Clean build 3: make signoff of the closing step with the slice output hold
==========================================================================

Run ``clean_build_3`` in the run table: one ``make signoff`` in a fresh
clone of commit 9a531d7 on the 15-core machine, started at 03:05:52 and
ended at 05:48:01 (2 hours 42 minutes), with exit status 0. The clone's ``build/`` was the build folder of run
``clean_build_2``, laid beside it by hand (not part of the clone). The
stage check of ``flow/stages.py`` found the inputs of the slice's stages 1
to 6 and its views, and of the top's stages 1 to 7, unchanged since that
run (stages 1 to 7 from an empty build of commit a443e2c), so those results
stood; it removed the top's stage 8 (the ECO's closing step), whose inputs
this commit changes, and the run built it again. Everything after it ran in
the same ``make signoff``: the slice's sign-off, the top's sign-off, the
own checks, flat timing, the hand-off views and their check. No step was
run by hand and no file was copied into the build.

The clone has no lock beside it, so ``signoff`` found the lock check not
applicable in the slice's run; a link to the lock was laid beside the clone
before the top's run began, and that run compared it. The slice's lock was
compared in the same clone afterwards (``signoff run
signoff/kolda_slice.toml --only lock``: PASS, 2 of 2 items).

Cause of the flat-timing miss
-----------------------------

Read on the top of run ``clean_build_2`` (``eco_swap``) with flat timing's
netlists and extraction, func mode, fast corner, outside the flow:

* The seven failing bits of ``u_slice1`` (``rsp_data[515]`` to ``[527]``)
  and the worst of ``u_slice0`` each drive one ``OR3x1`` of the response
  merge, whose output is the D pin of a writeback register bit.
* ``u_writeback.wb_data[517]`` is clocked through the clone ``r1_0`` of
  the writeback's clock gate, behind six balance pads (four from the tree
  step, one from the global route's balance, one from the ECO's first
  round), and its leaf ``clkbuf_2_2_0_u_writeback.u_gate.gated_clk_r1_0``
  (11 registers) reaches it over a 16.4 ps wire at 401.7 ps, the late
  arrival that hold takes. ``u_slice1``'s register mean is 361.8 ps, so the
  capture clock stands 39.9 ps after the slice's reference. With the
  register's hold time (8.3 ps), the 8 ps uncertainty and 6.5 ps of common
  path credit, the requirement at the D pin is 411.5 ps, and at the
  ``OR3``'s input, 20.2 ps ahead of it, 391.2 ps: 29.4 ps after the
  reference.
* The other writeback leaves read 346 to 371 ps (mean of each leaf's
  early and late arrivals); this leaf's mean is 376.7 ps, the latest.
* The top's own hold check on these paths passes (+8.9 ps at
  ``wb_data[517]`` in flat timing), because it reads the slice's real
  clock-to-output, which is later than the 25 ps that the slice promises.
  No step of the top held its side of the slice outputs to that budget.

The per-slice reference of the top's sessions (the ``clk`` pin's arrival
plus the insertion of the slice's fast view) lay 3.4 to 6.9 ps before flat
timing's register mean on each of the 4,096 response loads, so a figure
taken there errs late.

Change
------

``flow/kolda_lsu/slice_output_hold.tcl``, run by the closing step after its
repeaters (commit 9a531d7; the physical manual, "ECO closing step"): each
top-side load of a slice's ``rsp_data`` (func) or ``scan_out`` (shift) whose
hold requirement at the fast corner lies more than 20 ps after the slice's
reference gets ``HB4xp67`` delay cells at the load, one at a time, up to
three. Loads whose bound (the pin's earliest arrival less its worst hold
slack over both loaded corners) lies within 20 ps keep that bound; the
others are timed on their own at the fast corner. On ``eco_b`` of this build,
outside the flow, the bound was never below the per-pin figure on the 4,096
loads and at most 1.87 ps above it; timing all loads by the bound and the
over-limit ones alone took 48 s against 469 s for all of them one by one.

Steps and times
---------------

The clock shows the machine's time of day, read off the session and the
sign-off logs; the stage check dates results back, so the flows' log dates
are not used.

=====================================================  ============  ==========
Step                                                   Ended         Minutes
=====================================================  ============  ==========
stage checks of both levels (no flow stage ran)        03:06         1
slice sign-off (4 jobs), beside the closing step       03:34         28
closing step: clock slew sessions and the edit         about 03:20   14
session
closing step: router session 1, stopped by DRT-1231    about 04:10   about 50
at ``u_line_cam.entry_line[167]$_DFFE_PP_/SE``
closing step: router session 2 (the pin seeded), 0     about 04:48   about 38
violations
final report, GDS, timing and clock slew sessions      04:51         3
top sign-off (8 jobs), beside the own checks, flat     05:40         49
timing and the hand-off views
hand-off check                                         05:48         8
=====================================================  ============  ==========

The closing step
----------------

``eco_summary.txt`` of ``eco_swap``:

* The second round's top read as on run ``clean_build_2``: setup -7.1 ps
  at 5 endpoints (func, slow; ``eco_timing.tcl``), and the clock pin of
  ``u_overflow_buffer.g_store[0].stored_reg[0]`` at 60.06 ps at the typical
  corner.
* One clock driver and 13 cells to their SLVT twins, and one repeater on
  the ``miss_ready`` path, as on run ``clean_build_2``.
* Slice outputs in func mode: the worst load 35.3 ps after the reference
  (``u_slice1/rsp_data[517]``), 91 of 4,096 loads over 20 ps; one delay
  cell each (29 on ``u_slice0``'s loads, 62 on ``u_slice1``'s), after which
  the worst is 20.0 ps (``u_slice1/rsp_data[602]``, no cell). In shift mode
  the worst ``scan_out`` load is -161.9 ps, none over.
* 185 nets changed; the router left 0 violations.

``eco_timing.tcl``, one corner a session, before (``eco_b``) and after
(``eco_swap``):

==============  =====================  =====================
Mode, corner    ``eco_b``              ``eco_swap``
==============  =====================  =====================
func, slow      setup -7.1, hold 17.8  setup +6.9, hold 20.4
func, fast      setup 136.6, hold 3.5  setup 156.6, hold 3.4
shift, slow     setup 4572.3, hold     setup 4572.3, hold
                28.0                   28.0
shift, fast     setup 4725.9, hold     setup 4725.9, hold
                10.2                   10.2
==============  =====================  =====================

(ps; no slew or capacitance miss at the loaded corners in any session.)
Clock slew at the typical corner after the step: 58.39 ps at worst in each
mode, 2 of 13,300 clock pins over 58 ps.

Verdicts
--------

======================================  ===========================================
Run                                     Verdict
======================================  ===========================================
``kolda_slice`` sign-off                SIGNOFF PASS, 29 passed (lock, frozen,
                                        antenna, levels and faults not
                                        applicable); its lock compared afterwards:
                                        PASS
``kolda_lsu`` sign-off on ``eco_swap``  SIGNOFF PASS, 30 passed (frozen, antenna,
                                        rebuilt and faults not applicable); lock
                                        and levels pass, record 22 of 22
own checks                              pass: four-state 4 of 4, layout checks
                                        (slice and top), scan shift at both
                                        levels, lock-up check (0 hops between
                                        branches without a latch)
flat timing                             164 of 164 checks pass
hand-off views and their check          19 passed, 0 failed at each level
``make signoff``                        exit status 0
======================================  ===========================================

Flat timing
-----------

164 of 164 checks pass (``scripts/flat_timing.sh`` in ``make signoff``).
``output_min`` against the 25 ps bar, in ps after each instance's register
mean (the same in func and shift mode):

==========  ==========  ===========  ===========
Instance    Mean clock  slow         fast
            (fast)
==========  ==========  ===========  ===========
u_slice0    367.8       -1.9         14.1
u_slice1    361.8       4.0          15.4
u_slice2    360.9       -35.2        -23.6
u_slice3    360.2       -27.6        -11.9
==========  ==========  ===========  ===========

On run ``clean_build_2`` the same figures were 6.8 / 23.7 (``u_slice0``)
and 12.7 / 29.4 (``u_slice1``). Setup +6.9 ps (func, slow), hold +3.3 ps
(fast); every other budget holds (``input_min`` at least 7.5 ps,
``cmd_fill_data[53]`` of ``u_slice0``).

Figures
-------

Top sign-off (``eco_swap``): setup +6.851 ps (func, slow; ``miss_ready`` to
``u_miss_queue.miss_addr[9]``), hold +3.412 ps (fast;
``u_replay_engine.replay_slot[5]``), clock slew 58.386 ps at the typical
corner in both modes (0 of 13,079 pins over 60 ps), port skew 51.1 ps at the
slow corner against 58.8 ps (``u_writeback.wb_data[69]``), IR drop 1.08%
(VDD) and 1.17% (VSS) against 1.5%, power 205.36 mW, cell area 9,839.9 um2,
wire length 1.356e+06 um, 58,910 timed endpoints, coverage 716 of 716 lines
and 280 of 280 branches, mutants 28 of 30 and 19 of 20 in control.

Slice sign-off: setup +6.979 ps, hold +3.3 ps, the 25 ps output hold met by
+7.0 ps (``rsp_data[305]``, fast), clock slew 55.8 ps, IR drop 0.21% (VDD),
37.48 mW; coverage 48 of 48 lines and 13 of 13 branches, mutants 30 of 30
and 20 of 20.

Layout check: slice utilization 46.48% of 6,170 um2, SLVT 67 of 22,048
logic cells (0.30%); top SLVT 627 of 65,599 logic cells (0.96%), the
check's utilization 23.1% of 43,327 um2 (at most 70%); keep-outs 0 at both
levels.

Clock report on ``eco_swap`` with sign-off's extraction (``make -f
flow/Makefile lsu-clock-report`` with ``CLOCK_DB`` and ``CLOCK_SPEF_DIR``,
run after ``make signoff`` in the working checkout on the same build):

========================================  ======  ======  ======
Figure (ps)                               slow    typ     fast
========================================  ======  ======  ======
spread of the branches' mean arrivals     24.8    19.5    18.1
spine mean minus slice register mean      +13.5   +9.0    +5.6
worst clock slew (pins over 60 ps)        63.7    58.4    57.7
                                          (12)    (0)     (0)
========================================  ======  ======  ======

What failed or went unchecked
-----------------------------

* The build folder was not empty: the slice's stages and the top's stages 1
  to 7 are those of run ``clean_build_2``, reused because their inputs'
  content is unchanged. No run built them from an empty folder on this
  commit; run ``clean_build_2`` did so on commit a443e2c, four hours and
  eleven minutes to the end of the second ECO round.
* The release run (``make release``) was not run.
* The miss queue's early clock branch (85 ps before the port budgets'
  reference) and the writeback leaf that stands 40 ps after the lower
  slices' reference are left as the tree step made them; the delay cells
  answer the second on the data side.
