Top routed: first full pass
===========================

The top was built to GDS on the signed-off slice's views by the flow of
commit 3439d7d (tree step as of bd088f1, global-route hook as of e904348,
three detailed-routing passes (0 to 2) set in ``flow/kolda_lsu/route.mk``), 8 threads.
Run ``kolda_lsu_routed`` in the run table.

Route
-----

Global routing ended its ten extra passes with 451 tracks of overflow (M2
40, M3 95, M4 113, M5 49, M6 96, M7 58), 76,870 nets, in 14 minutes.
Detailed routing ran passes 0 to 2 (``DETAILED_ROUTE_END_ITERATION`` 2) in
1 h 31 min, with a peak of 37.5 GB::

   pass 0  violations counted up to 25,517 while it ran
   pass 1  [INFO DRT-0199]   Number of violations = 8753.
   pass 2  [INFO DRT-0199]   Number of violations = 7277.

The flow's antenna check after routing found no violation (0 nets, 0 pins).
The die is 259.794 x 370.170 um (``runs/outlines.rst``); the GDS, with the
four slices' GDS merged in, is 176 MB.

Sign-off
--------

``signoff run signoff/kolda_lsu.toml -D variant=base`` was started twice
(``-j 12``, then ``-j 6`` with nothing else running). The kernel killed the
sign-off process for want of memory both times (exit 137): at 34 GB after
761 s, and at 43.5 GB after 1,194 s. Neither run wrote a verdict. The
checks that had finished in the second run:

==========  =======  ===============================================================
Check       Result   Figure
==========  =======  ===============================================================
lock        pass
size        pass     (cells inside kolda_slice are not counted)
placement   pass
design      pass
structure   FAIL     29 unread inputs not listed under ``[[allow]]`` (``ahb_htrans[0]``,
                     ``ahb_hwdata[10]`` to ``[13]`` and 24 more); one undriven pin,
                     ``u_group_store.free_flag$_DFF_PN1__scan_mux.B1``
grid        pass
crossings   pass
equiv       pass
electrical  FAIL     slew: 476 pins over 0.32 ns at the slow corner, worst 0.857 ns at
                     ``_75493_/B`` and ``g_command[0].u_command.cmd_mask[27]`` D;
                     capacitance: one pin, 46.46 fF against 46.08 fF
slack       FAIL     setup func slow -198.6 ps (``u_request_buffer.head_mask[15]`` to
                     the clock gate enable of ``g_head[20]``), 858 of 26,506 endpoints;
                     hold func fast -57.6 ps (``g_queue[1].mask[24]`` to
                     ``head_mask[24]`` D), 962 endpoints; hold shift fast -56.0 ps,
                     946 endpoints
corners     pass
bench       pass
coverage    pass
gatesim     pass     22 of 22 items
rtl         pass
==========  =======  ===============================================================

Not reached: drc, lvs, routing, power, ir, macros, mutants and the rest. The
first run had also passed ``macros`` and ``power`` before it was killed.

Power and IR drop were then run alone (``signoff run signoff/kolda_lsu.toml
--only power,ir -j 6 -D variant=base`` with its own ``--out``)::

   PASS  power        4 of 4 items passed, 374 s
   FAIL  ir           0 of 2 items passed, 717 s
           fail drop/VDD: 1.6879 % (at most 1.5), 11.8 mV at g_tag[0].u_tag_ram.u_macro (113.717, 37.488)
           fail drop/VSS: 1.7793 % (at most 1.5), 12.5 mV at g_tag[0].u_tag_ram.u_macro (113.717, 37.104)
           note: static, with ideal supplies: VDD over its 8 pin shapes on M9; VSS over its 8 pin shapes on M9
   figures: power_mw=56.584

The power of the slices and the spine's macros is only what their Liberty
views and the limits' macro figures state, so both figures are estimates.

Own checks
----------

``scripts/check_floorplan.py --routed kolda_lsu`` on ``6_final.odb``:
utilization 24.6% of 43,349 um2 (at most 70%), slice orientations, spine
macros, pin edges, M6 stripes reserved and free of wires, routing layers up
to M7, all 76,870 signal nets with wires and SLVT 310 of 71,808 cells (0.43%)
pass. It fails keep-outs (720 cells within 2 um of a macro or in a placement
blockage; 617 in the placed top already) and scan chains: one scan flop,
``u_group_store.free_flag$_DFF_PN1_``, is in no chain, and its scan mux's
``B1`` has no driver, as in the placed top. Before two fixes to the check the
chains also read as broken: the tree step's delay cells sit on scan hops and
between scan muxes and their flops.

``tests/scan/run.sh kolda_lsu`` on the routed top with the slice's routed
database: pass, 21 chains (16 to 19 of 3,135 or 3,136 flops, 20 of 66, and
the slices' 0 to 15 of 702), 40 bits each, no bit wrong.
