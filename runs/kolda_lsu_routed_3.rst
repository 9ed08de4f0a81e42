Top routed: third pass, responses merged in the upper half
==========================================================

The top was rebuilt from synthesis on the slice of run
``kolda_slice_growth_signoff`` by the flow of commit 9b75462, 8 threads, in a
work folder of its own beside the second top's. Run ``kolda_lsu_routed_3`` in
the run table. The floorplan and the die (257.202 x 370.170 um) are the
second top's.

Cause read from the second top
------------------------------

The second top's lower spine was the congested half: 466 tracks of
global-route overflow and 7,387 detailed-routing violations there, with
``rsp_data`` the net named most in the congestion report, while the upper
spine stayed clear. Tracing the writeback register's inputs on the placed
second top showed why: each ``wb_data`` bit is an OR4 of the four slices'
``rsp_data`` bits beside the register at the bottom edge, so both upper
slices' 1,024-bit responses ran the height of the lower spine, each through
a chain of three repeaters from y = 320 um down to y = 2 um.

Changes
-------

==========================================  ==========================================
Change                                      Seen on this run
==========================================  ==========================================
each of the 1,024 OR4 cells split into an   placement put the OR2 cells between
OR2 of the upper slices' bits and an OR3    y = 160 and 400 um and the OR3 cells
(``flow/kolda_lsu/response_merge.tcl``,     between y = 0 and 200 um; the function
at the floorplan)                           is unchanged (equiv passes)
a clock gate farther than 5 um from the     two gates moved, 5.8 and 11.2 um
one buffer it drives moved onto it
(``flow/kolda_lsu/post_cts.tcl``)
M8 and M9 straps at 10.8 um instead of      see ir below
32.4 um (``flow/kolda_lsu/grid_plan.tcl``)
detailed routing runs the router's own      see below
passes (``flow/kolda_lsu/route.mk``)
==========================================  ==========================================

Flow
----

==========================================  ===================  ===================
Figure                                      Second top           This top
                                            (19def49)            (9b75462)
==========================================  ===================  ===================
hold repair cells after the tree            2,673                7,631
scan-input delay cells                      747 on 644 pins      728 on 713 pins
setup / hold after the tree (flow)          -0.5 / -6.4 ps       +0.5 / -7.2 ps
global-route overflow (ten extra passes)    466                  0
global-route wire length                    1.709 million um     1.468 million um
global-route time                           22 min               8 min
detailed-routing violations                 42,355 / 8,774 /     29,248 / 5,590 /
                                            7,387 (passes 0-2,   4,067 / 187 / 12,
                                            then stopped)        then 5 to 7 until the
                                                                 last pass: 0
detailed routing, time and peak memory      1 h 40 min, 37.7 GB  1 h 40 min, 36.7 GB
==========================================  ===================  ===================

The router ended with no violation after 23 passes; the last 18 passes
worked on six M3 spacing markers and took about a minute each. The tree step
put no delay at the root this time: the spine's registers came out 28.6 ps
after the slices' (497.8 against 469.2 ps at the slow corner), where the
first two tops needed root delay buffers. The hold repair then took more
cells (7,631 against 2,673).

Sign-off
--------

A whole run, ``signoff run signoff/kolda_lsu.toml -j 6 --record``, from the
third top's work folder (commit 9b75462, 4,774 s), with the layout check and
flat timing beside it:

===========  ========  ====================================================================
Check        Result    Figure
===========  ========  ====================================================================
lock         pass
design       pass      14 of 14 items
bench        pass      15 of 15 items
coverage     pass
mutants      pass
gatesim      pass      22 of 22 items
size         pass
equiv        pass      the response merge proved equal to the synthesised netlist
rtl          pass
structure    pass
crossings    pass
placement    pass      71,474 cells placed
macros       pass
grid         pass
routing      pass*     every rule item passes; no open or short
power        pass*     205.1 mW on the workload (see below)
ir           pass*     1.08% on VDD, 1.17% on VSS against 1.5% (see below)
drc          pass*     every rule item passes on the 198 windows drawn; 0 markers
lvs          pass*     no short, no open (326 shorts on the second top)
corners      pass
parasitics   pass
slack        FAIL      setup -154.4 ps (func, slow; 730 of 26,506 endpoints), worst from
                       ``u_request_buffer.head_mask[15]`` to ``u_issue_arbiter.co_mask[29]``
                       through 11 gates, 8 buffers and a hold delay cell; hold -48.0 ps at the slow
                       corner (25 endpoints) and -66.8 ps at the fast one (619), worst from
                       ``u_slice1`` ``rsp_data[981]`` into ``u_writeback.wb_data[981]`` D
clocks       FAIL      port skew 76.4 ps against 58.8 ps at clk, slow corner (5 of 6,201
                       port registers, worst ``u_writeback.wb_data[979]`` at 0.612 ns against
                       a mean of 0.535 ns); clock slew 69.6 ps against 60 ps at the typical
                       corner (25 pins)
electrical   FAIL      slew: 242 pins at the slow corner (worst 0.459 ns), 121 at the
                       typical and 136 at the fast corner; no capacitance over
sdc          pass
constrained  pass
exceptions   pass
levels       FAIL      no run of the slice on its GDS (see below)
goals        pass      5 of 5 items
===========  ========  ====================================================================

The run's verdict was SIGNOFF FAIL, for two reasons outside the design. The
checks marked * passed every item but one that said to remove the pending row
written for the second top (routing, ir, drc, lvs); those rows are removed.
And levels found no run of the slice on its GDS: stage bookkeeping in the
third top's work folder had merged the slice's GDS again, which gave a file
with the same layout (KLayout's layout comparison finds them identical) and
new time stamps in its header. The signed-off file was copied back before a
second run, ``--only power,ir,levels``, in which levels passes, power counts
each slice with the 37.44 mW of its own run (205.1 mW in all) and the static
drop is 1.08% on VDD at ``u_slice1`` and 1.17% on VSS at ``u_slice3``. The
whole run's power figure (55.4 mW) left the slices out for the same reason,
so ``runs/signoff.csv`` holds the second run's 205.133 mW.

With the pending list corrected and the signed-off slice GDS in place, a
third run, ``--only routing,drc,lvs,ir,levels -j 8`` (2,383 s), passes all
five: routing 6 of 6 items, drc 3 of 3 (0 markers on the 198 windows drawn),
lvs 7 of 7, ir 2 of 2 and levels.

The layout check passes all but keep-outs (690 cells within 2 um of a macro
or in a soft blockage; 768 on the second top), with 350 SLVT cells of 71,474
(0.49%) and no wire in the 62 reserved M6 stripes. The scan shift check
passes on the slice's four chains and on the top's 21. Flat timing
(``scripts/flat_timing.sh``) fails 27 of 160 checks (28 on the second top):
setup -154.4 ps, hold -69.8 ps at the slow corner and -77.9 ps at the fast
one, the lower slices' response hold budgets (up to 156.6 ps over), the
upper slices' scan-input hold budgets (up to 69.3 ps short) and one slice
scan-input setup budget (u_slice0, 43.5 ps over).
