Top ECO: repair on the routed top, detailed routing stopped at the memory limit
===============================================================================

``make eco`` (the ``lsu-eco`` block of ``flow/Makefile``) was run on a private
copy of the routed top of run ``kolda_lsu_routed_3`` (commit 9b75462), the
database that the last sign-off run judged, with 4 threads. The stage was
called as the block calls the flow, without its stage check, because the
tree step's scripts have changed in the work tree since that top was built.
Run ``kolda_lsu_eco`` in the run table.

Stage
-----

The stage runs in three kinds of session, each in the flow variant ``eco``.

==================================  ================================================
Session                             Work
==================================  ================================================
``eco.tcl`` (edits)                 reads ``6_final.odb`` with sign-off's SS and FF
                                    parasitics (the flow's own SPEF when sign-off
                                    judged another database) and the functional
                                    constraints at both corners; ``repair_design``,
                                    setup repair by sizing, threshold and pin swaps,
                                    hold repair to the flow's 10 ps margin with the
                                    HB delay cells freed; then the shift
                                    constraints, and delay cells on each scan input
                                    still within the margin; new and resized cells
                                    legalized with every other cell locked;
                                    incremental global route; ``eco_edited.odb``
``eco_route.tcl`` (routing)         access points found first, then detailed
                                    routing of the changed nets and of the nets
                                    over changed cells, every other net held as
                                    fixed special wires; fill;
                                    ``6_1_fill.odb`` and ``.sdc``; a round that
                                    stops on DRT-1231 lists the pin, and the next
                                    round routes that pin's net too
``eco_timing.tcl`` (measurement)    one mode and one corner a session, before and
                                    after, once the flow's final report has
                                    extracted the result
==================================  ================================================

Repair estimates every net that it changes from the parasitics source of the
session, and without one such a net gets no wire (EST-0027). The edit session
therefore estimates every net from its global route and then reads the SPEF
over those estimates, so that unchanged nets keep their extracted values and
changed nets get global-route ones. Read so, the session was within 3
endpoints of sign-off's counts before any edit, and counted 258 slew
violations against 242.

Timing before the ECO
---------------------

``eco_timing.tcl`` on the routed database with sign-off's parasitics, one
session a mode and corner. The functional figures equal sign-off's
(``setup/func/SS`` -0.15438 ns, 730 endpoints; ``hold/func/FF`` -0.066782 ns,
619 endpoints). In shift mode sign-off counts 596 hold misses at FF where
these sessions count 5. Sign-off reads copies of its own of the sequential
Liberty files; the difference was not traced.

==========================  ===============  ===============  ===============  ===============
Figure                      func, slow       func, fast       shift, slow      shift, fast
==========================  ===============  ===============  ===============  ===============
setup WNS (endpoints)       -154.4 ps (730)  +153.9 ps (0)    +5374.1 ps (0)   +5559.4 ps (0)
hold WNS (endpoints)        -48.0 ps (25)    -66.8 ps (619)   +19.7 ps (0)     -33.4 ps (5)
slew violations             242              136              242              136
capacitance violations      0                0                0                0
==========================  ===============  ===============  ===============  ===============

Edits on the top
----------------

Figures of the edit session (``7_1_eco_edit.log``), both corners loaded.
The after column is the session's own estimate on the edited netlist, before
routing.

=====================================  =================  ==================
Figure                                 Before             After repair
=====================================  =================  ==================
setup WNS, slow (endpoints)            -154.4 ps (727)    +0.1 ps (0)
hold WNS, slow (endpoints)             -48.0 ps (25)      +18.8 ps (0)
hold WNS, fast (endpoints)             -66.8 ps (622)     +10.0 ps (0)
hold WNS, shift mode, fast             not read           -24.1 ps (1), then
                                                          +10.0 ps with 4
                                                          cells on 3 scan
                                                          inputs
slew / capacitance violations          258 / 0            0 / 0
=====================================  =================  ==================

=====================================  ==========================================
Change                                 Count
=====================================  ==========================================
cells added                            2,279: 1,896 ``HB4xp67`` (1,892 from hold
                                       repair, which reported 1,966 endpoints
                                       within the margin), 383 buffers from
                                       ``repair_design`` (473 slew misses with
                                       the flow's 20% margin)
cells resized                          117, and 103 swapped to SLVT in place
legalization                           2,396 cells moved, at most 4.9 um, no
                                       failure
nets whose pins changed                4,702
nets without wires after the edits     5,023 (321 more than changed)
nets over added or moved cells         3,190, routed again too
nets to route                          8,213
run time, peak memory                  13.5 min, 3.8 GB
=====================================  ==========================================

Routing
-------

The routing session held 1,225,954 wire and via shapes of 70,611 nets as
special wires and found its pin access points in 7.9 minutes. The router's
first pass reached 10% of the die 1.8 minutes later at 12.3 GB by its own
count, and a memory watch stopped the session at 16.9 GB resident, 12.5
minutes after it began. The whole stage had then run 25.9 minutes.

The same session with 2 threads found its access points in 16.0 minutes,
reached 10% of the first pass 3.2 minutes later at 11.8 GB, and was stopped
at 17.1 GB: the router's memory does not follow the thread count.

A first routing trial on an earlier edit of the same top (5,023 nets to route,
no neighbours rerouted) was stopped the same way: 16.9 GB resident 13 minutes
after the session began, with the router's first pass at 10% (11.6 GB by its
own count). The flow's full route of this top reached 10.7 GB at the same
point and 36.7 GB at its peak. Holding the other nets as fixed shapes did not
make the router lighter (on the slice 9.7 GB, against 9.0 GB with every net
left to the router), and neither did a smaller area: a slice trial with the
global-route grid cut to the lower half of the die peaked at 8.2 GB against
7.6 GB for the whole die.

Trials on the slice
-------------------

The same scripts on a copy of the routed slice (hold margin 10 ps, where the
slice passes sign-off with +0.5 ps) give a case small enough to watch the
router through its passes. The edits were 113 cells (61 ``HB4xp67`` and 52
buffers), with 215 changed nets and 325 nets over changed cells to route.

=====================================  ==========================================
Routing trial                          Result
=====================================  ==========================================
changed nets only (205, an earlier     violations by pass 1,273, 237, 161, 31,
edit), other nets held                 19, 16, 16 (13 shorts); stopped by
                                       hand, 7.6 GB
540 nets, other nets held              2,996, 702, 569, 97, 55, 45, 44, 44; the
                                       "stubborn tiles" pass then went past
                                       16 GB and was stopped
540 nets, other nets held, passes      crashed at the end with signal 11 while
limited to 6 and to 2                  writing access points back
                                       (``updateDbAccessPoints``); after 6
                                       passes 45 violations were left (25
                                       shorts, 13 spacing, 7 others)
540 nets, every net left to the        2 passes, 564 violations, 27 min,
router                                 9.0 GB; database written
540 nets, other nets held, access      2 passes, 556 violations, 25 min,
points found beforehand                9.7 GB; database written, no net left
(``pin_access``, then                  special, without wires or without
``detailed_route -no_pin_access``)     guides
=====================================  ==========================================

The last trial is the one the stage now runs. Its result went through the
flow's final report and GDS (1.4 minutes) and the timing sessions, with the
router's 556 violations still in it.

=================================  ================  ================
Figure (extracted, one corner a    Before            After
session)
=================================  ================  ================
setup WNS, func, slow              +6.9 ps           +6.0 ps
hold WNS, func, fast               +7.1 ps           +9.1 ps
hold WNS, func, slow               +26.8 ps          +29.2 ps
hold WNS, shift, fast              +15.5 ps          +15.4 ps
slew / capacitance violations      0 / 0             0 / 0
=================================  ================  ================

Failed or not checked
---------------------

- No routed ECO database of the top exists. Every routing session on the top
  passed 16 GB in the router's first pass and was stopped, so the final
  report, GDS and after timing of the top were not run, and nothing of the
  top was signed off.
- No routing on the slice was run to the end of the router's passes, so the
  held-net routing has not yet given a clean database; 556 violations were
  left after two passes.
- DRT-1231 did not occur in these runs (held nets' pins are not routed). The
  make recipe's retry was not exercised.
- In shift mode the stage's own timing counts 5 hold misses where sign-off
  counts 596, the worst of them at the same D pin as in functional mode.
  Whether functional repair covers sign-off's shift-mode misses was not
  checked.
- Setup repair's gain rests on global-route estimates for the changed nets,
  which read setup 53 ps better than the extracted parasitics on the routed
  top (-101.0 against -154.4 ps before any edit).
- Hold repair aims at the 10 ps margin on estimates. On the slice the routed
  and extracted result reached +9.1 ps where the estimate gave +10.0 ps.
