Top routed: second pass, on the slice at growth 1.20
=====================================================

The top was rebuilt from synthesis on the slice of run
``kolda_slice_growth_signoff`` by the flow of commit 19def49 (the stitcher's
fix of fd64dea, three detailed-routing passes), 8 threads. Run
``kolda_lsu_routed_2`` in the run table. The die is 257.202 x 370.170 um.

Flow
----

==========================================  ===================  ===================
Figure                                      First top            This top
                                            (3439d7d)            (19def49)
==========================================  ===================  ===================
hold repair cells after the tree            6,434                2,673
scan-input delay cells                      979 on 774 pins      747 on 644 pins
setup / hold after the tree (flow)          +0.5 / -28.5 ps      -0.5 / -6.4 ps
global-route overflow (ten extra passes)    451                  466
detailed-routing violations, passes 0-2     41,044 / 8,753 /     42,355 / 8,774 /
                                            7,277                7,387
==========================================  ===================  ===================

The hold repair came out with fewer cells from the same scripts; the
placement differs (the slices are 1.3 um narrower and the stitch changed),
and the repair stopped earlier at its margin (-49.4 ps left, against
-77.2 ps), which the scan-input pass then took to -6.4 ps.

Global routing again left its overflow at the lane-group macro's pin edge
and in the lower spine (M4 119, M6 121, M7 75, M3 61, M5 52, M2 38).

Sign-off, in parts
------------------

Run with ``signoff run signoff/kolda_lsu.toml --only ... --record`` in two
parts, each with its own ``--out``, and flat timing and the own checks beside
them. Nothing else ran on the machine during the second part.

===========  ========  ====================================================================
Check        Result    Figure
===========  ========  ====================================================================
lock         pass      (first part: lock, design, bench, coverage, mutants, goals)
design       pass
bench        pass      15 of 15 items
coverage     pass
mutants      pass
goals        pass      5 of 5 items
size         pass      (second part, 8 jobs)
placement    pass
structure    pass      its items all pass; the run failed it only for the pending row
                       ``kolda_lsu:structure``, which has been removed
grid         pass
crossings    pass
equiv        pass
rtl          pass
gatesim      pass      22 of 22 items
macros       pass
power        pass      4 of 4 items; each slice counts with the 37.44 mW of its own run
parasitics   pass
corners      pass
electrical   FAIL      slew: 303 pins at the slow corner, worst 0.739 ns at
                       ``g_command[0].u_command.cmd_mask[24]`` D, 99 at the fast corner;
                       capacitance: ``u_replay_engine.u_full_gate`` GCLK 46.13 fF (46.08)
slack        FAIL      setup func slow -196.0 ps (``head_mask[18]`` to the clock-gate
                       enable of ``g_head[8]``), 897 of 26,506 endpoints; hold -383.1 ps
                       slow and -247.3 ps fast (458 and 980 endpoints), func and shift alike
ir           FAIL      2.36% on VDD and 2.39% on VSS against 1.5%, worst in ``u_slice3``
                       at (222.9, 279.1) um
routing      FAIL      37 of 41 items: rule markers of the router's checker (corner
                       spacing, end-of-line keep-out, cut spacing, cut shorts), 1,997 s
clocks       FAIL      clock slew 88.99 ps against 60 ps at the typical corner, 48 of
                       12,610 clock pins, worst at ``u_request_buffer.g_head[17].value[23]``;
                       port skew passes at every corner (58.3 ps against 58.8 ps at clk,
                       slow corner); 2,124 s. These five ended after the figures above
                       were first taken, in the same run.
sdc          pass
constrained  pass
exceptions   pass
levels       pass      the slice's whole run says PASS
drc, lvs     FAIL      run later, each in a part of its own: ``runs/kolda_lsu_decks.rst``
===========  ========  ====================================================================

The worst hold path shows the cause. ``u_replay_engine.u_full_gate`` is an
ICGx1 whose clock output runs to the root buffer of its branch over a routed
net of 45.9 fF: 0.598 ns of slew and 248 ps of delay at the gate, 225 ps more
in the next buffer, so the branch's registers are clocked about 400 ps after
the free registers that launch into their scan inputs::

   u_replay_engine.u_full_gate.u_cell/GCLK (ICGx1)       45.9 fF  0.598  0.2482  0.6435
   clkbuf_0_u_replay_engine.full_clk/Y (BUFx12)          13.8 fF  0.050  0.2254  0.8689
   u_replay_engine.replay_offset[172]/CLK                                         1.0457
   slack (VIOLATED)                                                             -0.3831

At the tree the flow estimated that branch far better (hold -6.4 ps after
the scan-input pass). The clock nets route without their non-default rule at
the top, and no repair runs after global routing, so a clock gate left far
from its branch's root is not seen until sign-off. The setup misses are the
same as on the first top: the request buffer's head masks into the clock-gate
enables, with a data path that is about 200 ps longer routed than placed.

Flat timing (``TOP_VARIANT=base scripts/flat_timing.sh``) fails 28 of 160
checks, with the same setup and hold figures as sign-off and the slices' pin
budgets missed at the lower slices' responses (up to 134.9 ps) and at the
slices' scan inputs. The layout check passes all but keep-outs (768 cells),
and the scan shift check passes on all 21 chains, with
``u_group_store.free_flag`` now in chain 16 to 19's count (3,136, 3,136,
3,135, 3,135).

drc and lvs were not run in these two parts. On the first top, drc with
lvs (``-j 2``) was stopped by a memory watch when the sign-off process held
29 GB and 3 GB of the machine were left, and lvs alone (``-j 1``) when it held
more than 38 GB and 2 GB were left; a top flow and a slice sign-off were
running beside it both times. Run later on this top, each in a part of its
own, they needed far less (``runs/kolda_lsu_decks.rst``).
