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
than the balance's session (38.2 against 21.6 ps). The difference was not
traced: the report runs one corner a session after the flow's repair, the
balance with both corners loaded before it.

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

The balance is kept in the flow and switched off (``KOLDA_BALANCE = 0`` in
``flow/kolda_lsu/route.mk``), so that ``make signoff`` builds the flow of
release 1.0, which reached SIGNOFF PASS. With the switch off the flow runs
the same commands as release 1.0's; no run has been made with it off since
the switch was added. What the balance still needs before it is switched on:
setup margin for the gate-enable paths after the later clock (a third ECO
round, or a larger setup margin in the second), the scan enable tree's slew,
and a balance judged at both corners, since at the fast corner it put the
upper slices 12 ps after the spine and their input hold budgets failed.
