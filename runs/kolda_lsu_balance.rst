Clock branches balanced at global route and in the ECO
=======================================================

Run ``kolda_lsu_balance`` in the run table: the top rebuilt from an empty
build folder with the balance of commit a0b68ee (``make -f flow/Makefile
lsu-grt`` and ``make eco``, 8 threads; the slice rebuilt beside it with
``make -f flow/Makefile slice-abstract``). The first four stages of the top
are those of release 1.0; the top's tree step is unchanged.

Cause
-----

On the routed fourth top the branch means spread over 80.3 ps at the slow
corner against 23.7 ps at the tree step, and the spine's registers trailed
the slices' by 42.9 ps (``runs/kolda_lsu_eco_4.rst``). The tree step balances
on placement estimates. The lower slices' ``output_min`` misses in flat
timing (up to +48.1 ps on release 1.0) come from the same lag: the spine's
capture registers of the responses were clocked later than the slices'.

Change
------

The tree step's rules (a target 6 ps under the latest branch, or at the
latest slice; pads at each early branch's root; pads ahead of a leading
slice's pin buffer) run twice more (``flow/kolda_lsu/grt_balance.tcl``):
right after the first global route on its parasitics, before the flow's
repair, and in the ECO's first round on the extracted parasitics of the
routed top (``doc/physical.rst``, "Clocking").

Global route
------------

The balance's own log (``5_1_grt.log``, both corners loaded, slow corner):

=====================================  ==============================
Figure                                 Value
=====================================  ==============================
before: branch means                   522.9 to 573.5 ps (222 branches)
before: spine / slices' registers      539.5 / 513.6 to 528.3 ps
after two rounds: branch means         561.6 to 583.3 ps
after: slices' registers (spine)       563.7 to 578.9 ps (569.9 ps)
pads                                   297 (289 at branch roots, 8
                                       ahead of the slices)
=====================================  ==============================

The latest branch rose from 573.5 to 583.3 ps while the target stayed at
567.5 ps: a pad's input loads its parent net more than the root pin it
replaces. After the flow's repair (278 buffers for slew, 99 hold buffers,
setup met at margin 0 on the global route, 7 gcells of overflow as before),
the project's clock report on ``5_1_grt.odb``, one corner a session, reads:

========================================  ======  ======  ======
Figure (ps)                               slow    typ     fast
========================================  ======  ======  ======
spread of the branches' mean arrivals     38.2    30.7    27.5
spine mean minus slice register mean      -7.4    -8.3    -9.1
worst clock slew                          64.3    56.4    53.9
========================================  ======  ======  ======

The report groups the registers by the same roots but reads a wider spread
than the balance's session (38.2 against 21.6 ps). A probe traced the
difference (run ``kolda_lsu_grt_balance_probe``, below); it is not in the
corners loaded nor in the grouping.

Probe ``kolda_lsu_grt_balance_probe``: the global route stage of this run
was run again in a work folder of its own from the same tree step database
(``4_cts.odb``, 4 threads), with the branch means read by the balance's own
procedures after the balance and after each of the flow's later commands
(its global routes, parasitic estimates, repairs and legalizations). The
stage reproduced the balance's log line for line (means 522.9 to 573.5 ps at
the start, 561.6 to 583.3 ps and a spread of 21.6 ps at the end). The means
stayed so through the flow's ``repair_design`` (278 buffers on data nets),
its legalization and its incremental global route, and changed at the
parasitic estimate after that route: 216 of the 222 branches moved by less
than 5 ps, and six fell by 5.3 to 28.5 ps, the tap ``clk_tap_0_1_regs``
(1,079 registers) by 26.4 ps and one SRAM's clock buffer by 28.5 ps. The
arrival at the trunk buffer above them (``clk_trunk_h0_c0``) fell by 2.6 ps
and that at the input of the tree step's first pad below it by 26.9 ps: the
46 um net between them came out of the flow's incremental route on a shorter
or less resistive path than the one that the balance had measured. Read on
the stage's final database with both corners or the slow corner alone, the
balance's procedures give 544.6 ps for that tap, as the report does
(544.5 ps); with the SRAM branches, which the report leaves out, they span
536.8 to 583.3 ps. The balance therefore judged branches on clock routes
that the flow's later incremental route replaced; no clock cell was
resized or removed after the balance (the stage removed five data buffers).

Routed top before the ECO
-------------------------

Detailed routing took 73.4 minutes (11 passes, 2 violations left, 35.1 GB at
its peak). The clock report on ``base/6_final.odb`` with the flow's
extraction:

========================================  ======  ======  ======
Figure (ps)                               slow    typ     fast
========================================  ======  ======  ======
spread of the branches' mean arrivals     67.1    47.0    37.3
spine mean minus slice register mean      +8.9    +7.3    +5.4
worst clock slew (pins over 60 ps)        65.5    57.8    55.5
                                          (16)    (0)     (0)
========================================  ======  ======  ======

Against the fourth top (80.3 ps and +42.9 ps) the spine now stays within
15 ps of the slices on the routed wires, and the spread is smaller but still
over 30 ps. The earliest branches are ``u_group_store``'s six-register link
gates (554.9 ps), the latest the fill gates of ``g_command[0]`` and
``g_command[1]`` (619.1 and 622.1 ps); neither group was an extreme at global
route, so the global route's estimate does not foretell which branches the
detailed route moves.

ECO round ``eco_a``
-------------------

The balance in the edit session, on the flow's extraction of the routed top
(both corners loaded, slow corner; the balance's own log):

=====================================  ==============================
Figure                                 Value
=====================================  ==============================
before: branch means                   562.6 to 622.3 ps
before: spine / slices' registers      592.1 / 571.5 to 589.6 ps
after two rounds: branch means         610.4 to 630.9 ps
after: slices' registers (spine)       613.0 to 624.7 ps (619.6 ps)
pads                                   319 (313 at branch roots, 6
                                       ahead of the slices)
=====================================  ==============================

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
cells added                            1,513 with the pads (932 hold delay
                                       cells ``HB4xp67``)
cells resized                          84, and 208 swapped in threshold
                                       voltage in place; two clock buffers
                                       sized up for slew
nets changed / routed                  3,059 / 3,614
detailed route                         four router sessions: the first three
                                       stopped on DRT-1231 at one new pin
                                       each (two scan enable pins and
                                       ``u_writeback.stage_mask[157]/D``), the
                                       fourth ended with 0 violations
the whole round                        about 100 minutes
=====================================  ==========================================

``eco_timing.tcl`` before and after the round (the flow's SDC of each mode
with OCV, the flow's extraction of each database, one mode and corner a
session):

==========================  ===================  ===================
Figure                      routed top (before)  ``eco_a`` (after)
==========================  ===================  ===================
setup, func, slow           -59.3 ps (426)       -4.3 ps (2)
hold, func, fast            -21.9 ps (164)       +4.5 ps
hold, shift, fast           -5.1 ps (1)          +9.9 ps
setup, shift, slow          +4,564.3 ps          +4,571.6 ps
slew (loaded corners)       147                  81
==========================  ===================  ===================

The clock report on ``eco_a/6_final.odb`` with the flow's extraction:

========================================  ======  ======  ======
Figure (ps)                               slow    typ     fast
========================================  ======  ======  ======
spread of the branches' mean arrivals     27.0    21.7    25.1
spine mean minus slice register mean      +1.3    +1.4    +0.7
worst clock slew (pins over 60 ps)        61.4    56.0    55.0
                                          (9)     (0)     (0)
========================================  ======  ======  ======

These meet the clock structure's bars (a spread of at most 30 ps, the spine
within 15 ps of the slices, a clock slew of at most 60 ps at the typical
corner) on a routed database for the first time. The pads raised the
spine's mean from 591.8 to 619.5 ps at the slow corner.

Flat timing on ``eco_a`` (``TOP_VARIANT=eco_a scripts/flat_timing.sh --jobs 2
--out build/flat_timing/eco_a``): 15 failures. With the top's own reference
no hold check fails. Setup misses by 4.3 ps (the two endpoints above). The
lower slices' ``output_min`` fell from +48.1 / +43.9 ps (slow / fast, release
1.0) to +11.7 / +20.4 ps, in both modes. The pads moved the upper slices
past the spine at the fast corner (396.5 and 396.2 ps against the top's
384.2 ps), and ``input_min`` fails there: ``cmd_fill_data[53]`` of
``u_slice3`` by 7.6 ps in func mode, and ``scan_in`` of ``u_slice2`` and
``u_slice3`` by up to 20.6 ps in shift mode.

ECO round ``eco_b`` and the final top
-------------------------------------

The second round (no balance) added 10 cells, resized 8 and swapped 4 in
threshold voltage, and routed 54 nets in two router sessions (the first
stopped on DRT-1231 at ``u_request_buffer.g_head[3].value[19]/SE``, a pin of
the first round's list, which the second round does not seed). After it
(``eco_timing.tcl``): setup -2.6 ps at 5 endpoints (slow, func), hold
+8.2 ps (fast, func) and +9.9 ps (fast, shift), 18 slew violations at the
loaded corners. The clock figures equal the first round's to 0.1 ps (the
clock report on ``eco_b/6_final.odb``).

Flat timing on ``eco_b`` (``scripts/flat_timing.sh --jobs 2``): 15
failures, the same checks as on ``eco_a`` with setup at -2.6 ps and the
shift-mode ``scan_in`` of ``u_slice2`` at -13.4 / -20.5 ps.

The own checks on ``eco_b`` and the slice (``make own-checks``) pass: the
four-state check in its four runs, the layout check (25 of 25 slice, 14 of
14 top, no cell within 2 um of a macro) and the scan shift check at both
levels.

The slice, rebuilt in the same build, is the release's (its views equal the
committed ones) and its sign-off passed (``signoff run
signoff/kolda_slice.toml -j 4``: SIGNOFF PASS, 30 passed).

Sign-off of the final top (``signoff run signoff/kolda_lsu.toml --record -D
variant=eco_b -j 8``) failed two checks before it was stopped after about
14 minutes, at the end of this session's time; the checks it had passed by
then were lock, placement, size, design, structure, grid, crossings,
parasitics, corners, coverage, lvs, macros, bench, equiv and power (frozen,
rebuilt and antenna had nothing to judge). Clocks, drc, routing, ir,
gatesim, mutants and the rest were not reached, and ``runs/signoff.csv`` was
not renewed.

* ``slack``: setup -2.6 ps at the slow corner in func mode,
  ``u_request_buffer.head_mask[1]`` into the enable of
  ``u_request_buffer.g_head[0]``'s gate, 5 of 26,740 endpoints (review R14's
  path, whose capture gate is clocked a gate ahead of its registers).
* ``electrical``: 18 pins over the 0.32 ns slew limit at the slow corner
  (10 typical, 16 fast), all scan enable pins; worst
  ``u_line_cam.entry_line[11]/SE`` at 0.334 ns.

Decision
--------

At the end of the run's first session the balance was kept in the flow and
switched off (``KOLDA_BALANCE = 0``), since the final top failed sign-off on
setup and slew and a third ECO round was not yet written.

ECO round ``eco_c`` (run ``kolda_lsu_balance_c``)
--------------------------------------------------

The next session switched the balance on again (``KOLDA_BALANCE = 1``) and
added a third ECO round from ``eco_b`` (``make eco``; ``flow/kolda_lsu/eco.mk``,
``ECO_C_*``), with round b's margins (setup 20 ps, hold 5 ps, placement
estimates, clock leaves over 66 ps) and two steps of its own
(``doc/physical.rst``, "ECO"). The first two rounds and the stages before
them are this run's: their inputs are unchanged in what they do, and the
stage stamps were renewed rather than the stages run again.

Causes read on ``eco_b`` before the round:

* The setup miss (-2.6 ps at ``u_request_buffer.g_head[0]``'s gate enable)
  ran through ``place21197``, a ``BUFx5`` with 25 loads on net ``net21196``,
  whose wire to ``place21195`` took 86.3 ps at 271 ps of slew. On ``eco_a``
  the same net reached its loads at 187 ps of slew at most: round b had
  resized one of its loads, routed the net again, and read the result on a
  placement estimate.
* All 18 slew misses were loads of one scan enable net (``net21906``, 73
  loads over 13.5 by 25 um), whose driver rounds a and b had sized up from
  ``BUFx6f`` to ``BUFx10``. Its own output slew was 132.7 ps; the loads saw up
  to 333.9 ps through the wire.

Two trials of the round were stopped in its edit session and not routed:
one where the new split found no load pins (the database's escaped names
passed to ``get_pins``), and one where the slice input delay cells stood
beside their distant drivers and drove the long wires at up to 0.81 ns of
slew, with setup at -19.0 ps on the estimates. The round kept is the third.

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
slew nets split                        1 (``net21906``: 36 of 72 loads to
                                       ``eco_split_0``)
slice inputs given delay cells         8 ``scan_in`` (shift mode, earliest
                                       -13.0 ps from the reference) and 261
                                       command inputs (func mode, earliest
                                       -2.8 ps): 49 of ``u_slice2``, 220 of
                                       ``u_slice3``, one ``HB4xp67`` each
cells added                            283 (269 ``HB4xp67``), 2 resized, 5
                                       swapped in threshold voltage
nets changed / routed                  566 / 587 (5 from the access pin lists
                                       of ``eco_access_pins.txt`` and rounds a
                                       and b)
detailed route                         one router session, 25.6 minutes, no
                                       stop, 0 violations
the whole round                        about 47 minutes
=====================================  ==========================================

``eco_timing.tcl`` before and after the round (the flow's extraction):

==========================  ===================  ===================
Figure                      ``eco_b`` (before)   ``eco_c`` (after)
==========================  ===================  ===================
setup, func, slow           -2.6 ps (5)          +8.0 ps
hold, func, fast            +8.2 ps              +8.2 ps
hold, shift, fast           +9.9 ps              +9.9 ps
setup, shift, slow          +4,571.6 ps          +4,571.6 ps
slew (loaded corners)       18                   0
==========================  ===================  ===================

The clock report on ``eco_c/6_final.odb`` with the flow's extraction reads
as on ``eco_a``: spread 27.0 / 21.7 / 25.1 ps (slow / typical / fast), spine
minus slices +1.3 / +1.5 / +0.7 ps, worst clock slew 61.4 / 56.0 / 55.0 ps
(9 pins over 60 ps at the slow corner, none at the typical one). At the fast
corner the lower slices' registers lead the spine by 8.1 and 10.0 ps and the
upper slices trail it by 7.7 and 7.4 ps.

Flat timing on ``eco_c`` with the budgets of the time (``scripts/flat_timing.sh
--jobs 2 --out build/flat_timing/eco_c``): 8 failures, all the lower
slices' ``output_min`` (+9.7 / +11.7 ps slow, +18.7 / +20.4 ps fast, both
modes). Every ``input_min`` passes: the upper slices' earliest command input
is +3.8 ps at the fast corner (from -7.6) and their ``scan_in`` no longer
the worst. Setup +8.0 ps (slow), hold +1.7 ps (fast).

Flat timing with the slice's output hold (the budget manual, "Output
hold"; the slice holds its outputs 25 ps after its reference in sign-off's
modes): 0 failures of 164 checks on ``eco_c``. The lower slices'
``output_min`` reads +9.7 / +11.7 ps at the slow corner and +18.7 /
+20.4 ps at the fast one against 25 ps.

The own checks on ``eco_c`` and the slice (``make own-checks``) pass: the
four-state check in its four runs, the layout check (25 of 25 slice, 14 of 14
top; 65,805 logic cells in the top, 457 SLVT) and the scan shift check at
both levels.

Sign-off of each level (``signoff run signoff/LEVEL.toml --record -j 8``),
the slice rebuilt from synthesis in the same build (``make -f flow/Makefile
slice-abstract``; its views equal the committed ones):

* ``kolda_slice``: SIGNOFF PASS, 29 passed (frozen, antenna, levels, faults
  and record not applicable). Setup +6.9 ps; hold +2.2 ps, at
  ``rsp_data[616]`` against the 25 ps output hold at the fast corner.
* ``kolda_lsu`` (``eco_c``): SIGNOFF PASS, 29 passed (frozen, antenna,
  rebuilt, faults and record not applicable). Setup +8.0 ps, hold +8.2 ps,
  port skew 35.7 ps (bar 58.8 ps), clock slew 56.0 ps at the typical corner,
  no slew, capacitance or fanout miss, IR drop 1.08% (VDD) and 1.17% (VSS)
  at 205.1 mW, 28 of 30 mutants and 19 of 20 in control caught, levels
  passing on the slice's run.

An earlier whole sign-off of ``eco_c`` in the same session failed ``power``,
``ir`` and ``levels`` only, because the slice's results had been removed
from the build while it ran (the slice was then rebuilt); its other 26
checks passed with the same figures.

The hand-off views of both levels from these databases (``make handoff``,
``eco_c``) read back 13 of 13 items at each level.

Decision
--------

The balance stays on with the ECO's three rounds: this flow's final top is
the first to meet the clock structure's bars routed and pass sign-off, and
flat timing passes with the slice's output hold. No clean build of the flow
(``make signoff`` from a fresh clone) has been run; it would take about
5.3 hours.
