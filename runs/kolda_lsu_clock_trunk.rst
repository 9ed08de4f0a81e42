Top clock structure: trunk, regions and balanced branches
=========================================================

The third top's tree was the builder's own over the whole spine. Measured by
``make -f flow/Makefile lsu-clock-report`` on its tree-step database
(``4_cts.odb`` of run ``kolda_lsu_routed_3``, placement parasitics), its
176 branches' mean register arrivals spread over 78.5 ps at the slow corner
(461.0 to 539.5 ps), 59.7 ps at the typical and 49.8 ps at the fast one. The
slices' clock pins arrived between 121.4 and 275.0 ps, so the four slices'
registers lay 154 ps apart, and the spine's mean trailed the slices' by
28.6 ps (slow). Clock slew reached 104.2 ps at the typical corner (11 pins
over 60 ps, the worst a tag macro's read clock), and the step left 11,250
``HB4xp67`` delay cells.

The new structure is described in the physical design manual (Clocking and
Scan). It was built up in a trial work folder on the flow of this commit,
from synthesis with the new tap halo, scan stitch and reset tree, 8 threads,
the tree step run again for each change. The figures are the tree step's
own log lines (slow corner, placement parasitics, before the flow's repair):

==========================================================  =====================  ==============================
Tree step                                                   Branch means (slow)    What it showed
==========================================================  =====================  ==============================
H-tree taps, builder below them                             344 to 712 ps          the builder skipped every tap
                                                                                   net (CTS-0105: driven by one
                                                                                   of its own buffers)
taps driven by ``BUFx10``                                   382 to 606 ps          gated branches spanning
                                                                                   several regions 170 ps late
gates cloned by region, two repeaters to the centre         310 to 535 ps          gates' own tree adds 100 ps
gates' nets on the half's node, large gates fed from the    328 to 485 ps          small gated branches latest
column node
balanced at the roots                                       483 to 503 ps          slices fed from the port made
                                                                                   the trunk 40 ps later
slices fed from the trunk's last repeater, leaf nets split  486 to 506 ps          kept
==========================================================  =====================  ==============================

Feeding each slice from the trunk's node of its half, level with its pin,
made the slices' registers 90 ps later than the spine's (577.6 to 590.2 ps
against 492.9 ps); fed from the centre, the upper slices trailed by 44 and
52 ps. The last repeater below the centre stands level with the lower
slices' pins and gave the best match.

The kept tree step, measured after the flow's repair and legalization
(``lsu-clock-report`` on that ``4_cts.odb``, one session a corner). The
scan chains' 197 lock-up latches are counted apart: the 16 behind the slices
are clocked with the slices, at their pins (245.0 ps at the slow corner).

=================================  =============  =============  =============
Figure                             slow           typical        fast
=================================  =============  =============  =============
branches (gates, regions, SRAMs)   219            219            219
branch means                       486.1 to       368.4 to       296.5 to
                                   508.7 ps       388.9 ps       319.5 ps
spread of branch means             22.6 ps        20.5 ps        23.0 ps
spine registers' mean              495.1 ps       373.6 ps       303.7 ps
slices' registers (pin plus the    475.8 to       358.8 to       291.7 to
stated insertion)                  513.1 ps       395.0 ps       327.2 ps
spine against the slices' mean     -5.5 ps        -7.8 ps        -9.3 ps
worst clock slew at a register     58.0 ps        49.3 ps        46.1 ps
register pins over 60 ps           0              0              0
=================================  =============  =============  =============

The tree step's log on the kept structure::

   clock_trunk: 36 clones of clock gates, 211 gates on their registers' centre
   post_cts: 11 leaf nets over 60 ps of slew, 11 split
   post_cts: 22 clock gates fed from their region's trunk node
   post_cts: round 2, branch means 486.1 to 506.2 ps, target 492.1 ps
   post_cts: 644 pad buffers in 222 branches
   [INFO RSZ-0032] Inserted 2820 hold buffers.
   scan_hold: 0 delay cells on 0 scan inputs; 60 other endpoints within 10 ps left to repair
   worst slack max -0.4
   worst slack min 6.0

======================================  ====================  =====================
Tree step                               Third top             New structure
======================================  ====================  =====================
hold repair cells                       7,631                 2,820
scan-input delay cells                  728                   0
clock pad and feed buffers              builder's own         644 pad, 11 split,
                                                              22 express, 3 SRAM,
                                                              4 slice
setup after the step (flow)             +0.5 ps               -0.4 ps
hold after the step (flow)              -7.2 ps               +6.0 ps
======================================  ====================  =====================

The largest group of hold cells is no longer the scan hops: with the chains
ordered by branch and lock-up latches between branches, the scan-input pass
found nothing to do. The upper slices' registers still trail the spine's by
17 ps (u_slice3) and 17 ps (u_slice2) at the slow corner, within the 30 ps
of the spread, and the lower ones lead by 20 and 0 ps after one pad. The
spine's insertion is no lower than before (495.1 ps against 497.8 ps on the
third top's tree step): the slices' own insertion of 273.5 ps behind a pin
that the trunk reaches in about 200 ps sets it.

Slices trailing the spine
-------------------------

The review of the structure (``doc/design_review.rst``, R13) found the
slices' registers 475.8 to 513.1 ps against the spine's 495.1 ps at the slow
corner on this tree step, so the lower slices' response budgets and the
upper slices' command budgets failed. The balancing target is now the latest
slice's registers where those trail the spine, and the lower slices get pads
up to the spine (commit ecf431d). The tree step of that flow, run again on the
same placed top (4 threads):

=================================  =============  =============  =============
Figure                             slow           typical        fast
=================================  =============  =============  =============
spread of branch means             23.7 ps        20.9 ps        23.9 ps
spine registers' mean              527.4 ps       397.5 ps       322.4 ps
slices' registers                  506.6 to       394.6 to       319.9 to
                                   525.5 ps       408.3 ps       337.3 ps
spine against the slices' mean     +10.0 ps       -0.7 ps        -3.7 ps
worst clock slew at a register     58.0 ps        49.3 ps        46.1 ps
=================================  =============  =============  =============

It took 940 pad buffers and 2,985 hold cells, and left setup at -1.1 ps and
hold at +5.1 ps on the flow's reading. The slices lay within 6 ps of the
spine's mean in the step's own log, before the flow's repair and
legalization moved the clock buffers; afterwards u_slice2 leads by 20.8 ps at
the slow corner. The spine's insertion rose by 32 ps to meet the upper
slices.

Global route
------------

The same trial work folder went on through global routing with the flow's
repair after it (commit ecf431d, 8 threads, 947 s, 3.2 GB). The first routing
left 7 gcells of overflow, all at macro and slice pin edges (capacity 0 or
1)::

   Total          6338075       2352573           37.12%             2 /  0 /  7
   [INFO RSZ-0034] Found 305 slew violations.
   [INFO RSZ-0038] Inserted 278 buffers in 256 nets.
   [INFO RSZ-0094] Found 319 endpoints with setup violations.
       final |   3 |   41 |   2 |   0 |   0 |  +0.0% |    0.122 |   -36915.4 |        0.0 |      0 |
   [INFO RSZ-0046] Found 180 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 93 hold buffers.

OpenSTA on that database with the mode SDCs and global-route parasitics
(one session a corner, 2 threads):

==============================  ===============  ===============
Figure                          Third top        New structure
                                (sign-off,       (global route)
                                extracted)
==============================  ===============  ===============
func setup, slow                -154.4 ps        -5.8 ps
                                                 (TNS -12.4 ps)
func hold, fast                 -66.8 ps         +0.0 ps
shift hold, fast                -33.4 ps         +1.2 ps
shift setup, slow               +5,374 ps        +4,552 ps
==============================  ===============  ===============

Three endpoints fail setup, all clock-gate enables, which the gates see
ahead of their registers (review R14): ``fill_valid`` into
``u_fill_buffer.g_entry[3]`` (-5.8 ps) and ``[0]`` (-5.3 ps), and
``u_request_buffer.g_queue[1]`` (-1.3 ps). The request buffer's head mask
into ``u_issue_arbiter.co_mask``, -154.4 ps on the third top, keeps +2.4 ps
at its worst endpoint (``co_mask[18]``). The layout
check passes all ten of its placed checks on this database, keep-outs with 0
cells (690 on the third top), and the scan shift check passes on all 21
chains (``tests/scan/run.sh``).

Not yet measured: the routed top with this structure, and sign-off's clock
figures (port skew, clock slew) on it.
