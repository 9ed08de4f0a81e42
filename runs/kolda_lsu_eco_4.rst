ECO on the fourth routed top
============================

``make eco`` (the ``lsu-eco`` block of ``flow/Makefile``) ran on the fourth
routed top (run ``kolda_lsu_routed_4``) in the work folder itself, 8 threads
for the edits and the router and one thread for each timing session. It runs
in two rounds, each a flow variant of its own: ``eco`` from the flow's routed
top and ``eco2`` from ``eco``. Run ``kolda_lsu_eco_4`` in the run table.

The stage
---------

Each round is three kinds of session (``runs/kolda_lsu_eco.rst`` has the
first form of it, tried on the third top):

``eco.tcl`` (edits)
   reads the base database and its extraction at the slow and fast corners
   (sign-off's SPEF of the fourth top, which is byte for byte the flow's
   ``6_final.spef`` but for its date line), the functional constraints, and
   then: the clock buffers whose sinks see more than 60 ps of slew at the slow
   corner noted; ``repair_design``; setup repair by threshold swaps, sizing,
   pin swaps, buffering and cloning to a margin; hold repair to a margin on
   the kit's delay cells among others; the shift constraints and delay cells
   on scan inputs; ``repair_design`` again; the buffers and inverters that
   still drive a pin over its slew limit, and the noted clock buffers, one
   size up; new and resized cells legalized with every other cell locked;
   the wires of each net whose pins changed or moved, and of each net that
   the base's router report names, removed; incremental global route.
``eco_route.tcl`` (routing)
   the router on the whole database with its own passes; every wire that the
   edits left stays, and the router takes what it needs. A session that stops
   on a pin without an access point (DRT-1231) names the pin; the make recipe
   lists it, and the next session removes that pin's net's wires as well and
   starts again from the edited database.
``eco_timing.tcl`` (measurement)
   after the flow's final report and GDS, the base and the result timed in
   each mode at each corner, one session each, eight side by side.

The form tried on the third top held every untouched net as fixed special
wires and ran two router passes; on the slice it left 556 violations and on
the top it passed 16 GB in the first pass. The whole-database route above
replaced it.

Round 1 (variant ``eco``)
-------------------------

Setup margin 20 ps, hold margin 10 ps, changed nets estimated from their
global route.

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
cells added                            1,626 (63,696 to 65,322 logic cells):
                                       1,378 hold delay cells (``HB4xp67``), 2
                                       scan-input delay cells, 246 buffers
cells resized                          62 of another size (two of them the clock
                                       buffers ``clkbuf_leaf_17`` of
                                       ``u_request_buffer.g_queue[0]`` clone
                                       ``r1_0``, BUFx12 to BUFx16f, and
                                       ``clkbuf_3_2_0`` of
                                       ``u_overflow_buffer.g_store[1]`` clone
                                       ``r1_1``, BUFx8 to BUFx10, whose sinks saw
                                       61.4 and 66.4 ps at the slow corner), 103
                                       swapped to SLVT in place
nets to route                          3,657 (3,360 changed, the two nets of the
                                       base's four M6 shorts among them, and
                                       those left without wires by the edits)
edit session estimate                  setup +14.0 ps (slow), hold +10.0 ps
                                       (fast), 22 pins over the slew limit
                                       before the last sizing step
routing sessions                       3: the first two stopped on DRT-1231 at
                                       scan enable pins of
                                       ``u_request_buffer.g_queue[1].fields[915]``
                                       and ``g_command[1].cmd_fill_data[105]``,
                                       neither with a changed cell within 1 um;
                                       the third ran 16 passes to 0 violations
                                       (14,620 after the first) in 30.7 minutes
                                       of detailed routing, 34.4 GB at its peak
the whole round                        74.5 minutes
=====================================  ==========================================

Timing of the result, one mode and corner a session, on the flow's
extraction of each database (func and shift constraints of the flow, with
OCV; the functional figures equal sign-off's below):

==========================  ===================  ====================
Figure                      Fourth top (before)  Round 1 (after)
==========================  ===================  ====================
setup, func, slow           -86.6 ps (473)       -22.3 ps (154)
hold, func, slow            -9.9 ps (2)          +17.6 ps
hold, func, fast            -32.2 ps (531)       -7.2 ps (12)
hold, shift, fast           -6.9 ps (2)          +10.0 ps
setup, shift, slow          +4,554.9 ps          +4,555.0 ps
slew / capacitance, slow    26 / 0               0 / 0
router violations           4 (M6 shorts)        0
==========================  ===================  ====================

Sign-off's timing group on round 1 (``signoff run signoff/kolda_lsu.toml
--only timing -D variant=eco``, 3 cores): parasitics and corners pass;
electrical passes every item (no slew, capacitance or fanout miss at any
corner), and fails only because the pending row of the third top now has
nothing under it; slack fails setup -22.3 ps (func, slow, 154 endpoints,
``u_request_buffer.head_mask[1]`` into the enable of
``u_request_buffer.g_head[3]``'s gate) and hold -7.2 ps (fast, func and
shift, 12 endpoints, ``req_addr[1262]`` into
``u_request_buffer.g_queue[0].fields[1262]``).

The setup misses left are the head-group and link gates' enables (26 and 55
endpoints, to -22.3 ps), ``u_tag_stage.plru`` (42), ``u_group_store.pick``
(10) and a few others. The edit session estimated the changed nets from their
global route and read +14.0 ps: the routed result was 36 ps worse. The hold
misses are request inputs through delay cells that the round added, whose
routed wires came out faster than their estimate.

Round 2 (variant ``eco2``)
--------------------------

From round 1's database, with a setup margin of 40 ps and a hold margin of
20 ps. Its first edit session stopped in ``repair_design`` on a net that
round 1 had routed again (RSZ-0074, the net's global route found to reach 1
of its pins), so a later round estimates the changed nets from placement
(``KOLDA_ECO_ESTIMATE=placement``); round 1's path is unchanged.

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
cells added                            9,101 (65,322 to 74,423 logic cells):
                                       9,053 hold delay cells, 16 scan-input
                                       delay cells, 32 buffers
cells resized                          40 (the clock buffer of
                                       ``u_overflow_buffer.g_store[1]`` clone
                                       ``r1_1`` again, BUFx10 to BUFx12, its
                                       sinks at 61.1 ps), 138 swapped to SLVT
nets to route                          18,617
edit session estimate                  setup +27.4 ps (slow), hold +20.0 ps
                                       (fast), 0 pins over the slew limit;
                                       hold repair found 9,548 endpoints within
                                       its 20 ps margin
routing sessions                       2: the first stopped on DRT-1231 at the
                                       scan enable pin of
                                       ``g_command[1].cmd_fill_data[105]`` again;
                                       the second ran 26 passes to 0 violations
                                       (16,916 after the first) in 33.7 minutes
                                       of detailed routing, 35.2 GB at its peak
the whole round                        61.3 minutes
=====================================  ==========================================

==========================  ===================  ====================
Figure                      Round 1 (before)     Round 2 (after)
==========================  ===================  ====================
setup, func, slow           -22.3 ps (154)       -9.6 ps (33)
hold, func, slow            +17.6 ps             +36.2 ps
hold, func, fast            -7.2 ps (12)         +12.1 ps
hold, shift, fast           +10.0 ps             +19.8 ps
setup, shift, slow          +4,555.0 ps          +4,554.9 ps
slew / capacitance, slow    0 / 0                0 / 0
router violations           0                    0
==========================  ===================  ====================

The 33 setup misses left are all clock gate enables: 28 of the group store's
link gates and 5 of the request buffer's head-group gates, the worst
``u_issue_arbiter.co_line[0]`` into ``u_group_store.g_slot[26]``'s gate at
-9.6 ps (OpenSTA on the round's extraction, func constraints with OCV). The
gates see their clock a gate and a subtree ahead of their registers (review
R14); repair closes a part of that each round, against an estimate that reads
the changed nets 30 to 40 ps better than extraction does.

The hold margin of 20 ps, estimated from placement, put 9,053 delay cells
where round 1 had left 12 endpoints under 0 ps: most of them were not needed,
and they add 14% to the top's logic cells. A later round with a margin that
suits the estimate, or a hold fix aimed at the request inputs, is open.

Round 3 (variant ``eco3``)
--------------------------

From round 2's database, with a setup margin of 50 ps, a hold margin of 0
and placement estimates. It was first run as a trial by the same scripts and
recipe (``eco_round`` called from a scratch makefile that includes
``flow/Makefile``) and then made the stage's third round without change, so
``make eco`` gives the same database.

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
edits                                  18 buffers added (74,423 to 74,441 placed
                                       cells), 110 resized (26 up, 84 to SLVT), 9
                                       pin swaps
nets to route                          358 (119 changed)
edit session estimate                  setup +27.0 ps (slow), hold +12.1 ps
                                       (fast)
routing                                one session, 6 passes to 0 violations
                                       (2,916 after the first), 23.8 minutes,
                                       36.9 GB at its peak
the whole round                        33.2 minutes
=====================================  ==========================================

==========================  ===================  ====================
Figure                      Round 2 (before)     Round 3 (after)
==========================  ===================  ====================
setup, func, slow           -9.6 ps (33)         +6.1 ps
hold, func, slow            +34.9 ps             +35.8 ps
hold, func, fast            +12.1 ps             +12.1 ps
hold, shift, fast           +19.8 ps             +19.8 ps
setup, shift, slow          +4,554.9 ps          +4,554.9 ps
slew / capacitance, slow    0 / 0                0 / 0
router violations           0                    0
==========================  ===================  ====================

Own checks and flat timing on round 2
-------------------------------------

``make own-checks`` (the four-state check, the layout check of the routed
slice and of the top's ``eco2`` database, and the scan shift check of both)
passes: the top's layout check 14 of 14 (keep-outs, pin order, reserved M6
stripes among them), and the scan shift check on all 21 chains (0 to 13 of
1,189 flops, 14 to 19 of 1,188, 20 of 66). SLVT cells are 456 of 74,423
(0.61%).

``make flat-timing`` (the top's and the slices' routed netlists and SPEF in
one sta session a mode and corner, ``scripts/flat_timing.sh``) fails 15 of its
160 checks, against 27 on the third top. The unit's own slack: setup -9.6 ps
(func, slow; the enables above), hold +16.8 ps (slow) and +5.3 ps (fast), both
modes. The other 13 failures are the slices' written pin budgets, which the
new clock structure has moved:

==============================  ====================  =======================
Budget                          Worst (budget)        Where
==============================  ====================  =======================
``output_min``, lower slices    +48.9 ps (at most 0)  ``u_slice1``
                                                      ``rsp_data[450]``; 273
                                                      pins at slow, 502 at
                                                      fast, func and shift
                                                      (``u_slice0``: 20.6 and
                                                      27.3 ps)
``output_max``, every slice     276.2 to 283.8 ps     ``scan_out[3]``, 4 pins
                                (at least 352.8)      a slice, func, slow
``input_max``, ``u_slice0``     880.4 ps (at most     ``scan_in[0]``, func,
                                823.2)                slow
==============================  ====================  =======================

The flat hold passes where the lower slices' ``output_min`` budget fails: the
budget assumes the clock arrival of its derivation, which the new structure
changed, and the budget manual has not yet been rederived for it.

Sign-off of round 2
-------------------

(Superseded by the sign-off of round 3 below; kept as the record of that run.)
A whole run, ``signoff run signoff/kolda_lsu.toml -j 8 --record`` on the
``eco2`` database (the configuration's default variant now), 33.4 minutes,
ended in **SIGNOFF OPEN**: 28 checks pass, slack is open under its pending row
and nothing else fails. It is the first whole run on a top without a failure
outside the pending list. ``runs/signoff.csv`` holds its figures.

===========  ========  ====================================================================
Check        Result    Figure
===========  ========  ====================================================================
lock         pass
design       pass      14 of 14 items
bench        pass      15 of 15 items
coverage     pass      lines and branches 100%
mutants      pass      93.3% of 30, control 100% of 20
gatesim      pass      22 of 22 items
size         pass      48,061 synthesised cells
equiv        pass
rtl          pass
structure    pass
crossings    pass
placement    pass      74,423 cells placed
macros       pass
grid         pass
routing      pass      no open or short
power        pass      204.9 mW on the workload (estimate: typical-only SRAM views)
ir           pass      1.079% on VDD, 1.171% on VSS against 1.5%
drc          pass      every rule item passes; 0 markers
lvs          pass      0 shorts, 0 of 80,005 nets open
corners      pass
parasitics   pass
slack        OPEN      setup -9.6 ps (func, slow; 33 of 26,740 endpoints), worst
                       ``u_issue_arbiter.co_line[0]`` into the enable of
                       ``u_group_store.g_slot[26]``'s link gate; hold +12.1 ps (fast),
                       +36.2 ps (slow); shift mode +4,554.9 ps setup, +12.1 ps hold
clocks       pass      port skew 43.5 ps against 58.8 ps (slow); clock slew 52.3 ps against
                       60 ps (typical), 0 of 12,807 pins over
electrical   pass      no slew, capacitance or fanout miss at any corner
sdc          pass
constrained  pass
exceptions   pass
levels       pass      the slice's run on this GDS
goals        pass      6 of 6 items
===========  ========  ====================================================================

The mean clock arrival at the top's registers (sign-off's
``clock_arrival_clk_func_*``) is 574.8, 439.5 and 361.0 ps at the slow,
typical and fast corners, and 157.0, 112.9 and 89.3 ps for ``hclk``.

The hand-off views were written from this database (``make handoff``, with
``TOP_VARIANT=eco2``, the default now) and the view check passes 13 of 13
items at each level. The model states an insertion of 566.7, 433.9 and
357.0 ps for ``clk`` and 98.0, 80.4 and 69.3 ps for ``hclk``, timed without
derates and without the constraints' driving cell on the clock pins, which
sign-off counts (on ``hclk``, whose pin sees 21.6 fF, OpenSTA's path report
of the fourth top gives that driver 72.0 ps at the slow corner).

Clock figures on the routed databases
-------------------------------------

The project's clock report (``make -f flow/Makefile lsu-clock-report`` with
``CLOCK_DB`` and ``CLOCK_SPEF_DIR``), one session a corner, on the routed
fourth top (its flow extraction, which equals sign-off's) and on the final
database (sign-off's extraction), against the tree step of commit ecf431d
(``runs/kolda_lsu_clock_trunk.rst``):

======================================  ===================  ===================  ===================
Figure (slow / typical / fast, ps)      Tree step            Routed fourth top    Final (``eco2``)
======================================  ===================  ===================  ===================
spread of the branches' mean arrivals   23.7 / 20.9 / 23.9   80.3 / 63.9 / 54.7   82.7 / 65.3 / 55.8
spine mean minus slice register mean    +10.0 / -0.7 / -3.7  +42.9 / +35.2 /      +44.0 / +36.0 /
                                                             +29.1                +29.7
spine mean                              527.4 (slow)         572.5 / 437.8 /      574.6 / 439.4 /
                                                             359.8                361.0
worst clock slew                        49.3 (typical)       67.8 / 61.8 / 60.9   59.7 / 52.3 / 49.8
                                                             (30 / 7 / 3 pins     (none over 60)
                                                             over 60)
hold and scan delay cells               2,985                2,986                13,433
======================================  ===================  ===================  ===================

The bars of the clock structure (a spread of at most 30 ps, the spine within
15 ps of the slices) held at the tree step and do not hold on the routed
databases: the latest branches are ``u_overflow_buffer.g_store[1]``'s gate
(612.5 ps, slow, final), ``u_replay_engine``'s full gate (610.8 ps) and
``u_request_buffer.g_queue[0]``'s gate (602.9 ps, 646 registers), the
earliest ``g_command[3]``'s fill gate (529.8 ps). The change came between the
tree step's estimated wires and the routed extraction; the ECO moved the
figures by about 2 ps. Sign-off's clocks check passes (port skew 43.5 ps,
clock slew 52.3 ps at the typical corner) and the flat hold passes, but the
spine's registers now trail the slices' by 44.0 ps at the slow corner, which
the lower slices' ``output_min`` budgets show. Rebalancing the tree on routed
parasitics is open.

Sign-off of round 3
-------------------

A whole run, ``signoff run signoff/kolda_lsu.toml -j 8 --record`` on the
``eco3`` database (the configuration's default variant), with
``signoff/pending`` empty, 33.8 minutes, ended in **SIGNOFF PASS**: 29 checks
pass and frozen, antenna, rebuilt, faults and record have nothing to judge.
``runs/signoff.csv`` holds its figures.

==========================  ====================================================
Figure                      Value
==========================  ====================================================
setup, func, slow           +6.1 ps (``u_request_buffer.head_mask[1]`` into the
                            enable of ``u_request_buffer.g_head[3]``'s gate)
hold, func, fast            +12.1 ps (``u_slice1`` ``rsp_data[599]`` into
                            ``u_writeback.wb_data[599]``); +35.8 ps slow
shift mode                  setup +4,554.9 ps (slow), hold +12.1 ps (fast)
clocks                      port skew 43.6 ps against 58.8 ps; clock slew
                            52.3 ps at the typical corner
electrical                  no slew, capacitance or fanout miss
power, IR drop              204.9 mW on the workload; 1.079% (VDD) and 1.171%
                            (VSS) against 1.5% (estimates: typical-only SRAM
                            views)
lvs                         0 shorts, 0 of 80,023 nets open
drc                         0 markers
mutants                     93.3% of 30, control 100% of 20
placed cells                74,441
mean ``clk`` arrival        574.6, 439.3, 360.9 ps (slow, typical, fast);
                            ``hclk`` 157.0, 112.9, 89.3 ps
==========================  ====================================================

On the same database ``make own-checks`` passes (layout check 14 of 14, SLVT
531 of 74,441 cells, 0.71%; scan shift on all 21 chains; four-state),
``make handoff`` passes its view check 13 of 13 at each level (model
insertion ``clk`` 566.4, 433.7, 356.8 ps; ``hclk`` 98.0, 80.4, 69.3 ps), and
``make flat-timing`` passes 147 of 160 checks: setup +6.1 ps, hold +16.8 ps
(slow) and +5.3 ps (fast); the 13 failures are the same slice pin budgets as
on round 2 (lower slices' ``output_min`` up to 49.2 ps over).
