Slice with the 25 ps output hold in its flow
============================================

Run ``kolda_slice_output_hold`` in the run table: the slice rebuilt from
synthesis with the flow's constraints equal to sign-off's but for the mode
(commit 7b0beb9 and its parent's constraints), in two builds. The flow's mode
of ``constraints/kolda_slice.sdc`` used to keep a minimum output delay of
zero while sign-off's modes held the outputs 25 ps after the reference; now
every mode holds them 25 ps (the budget manual, "Output hold"). The only
other difference, an input delay of 0 on ``scan_en`` and ``test_mode`` in
the flow's mode, stands in for sign-off's case analysis on those ports. The
views are written by the hand-off's generator (``flow/handoff/views.tcl``,
``make -f flow/Makefile slice-abstract``) and committed by ``slice-views``.
Both builds ran at 8 threads beside the top's flow.

First build
-----------

The flow's final report read +15.1 ps of setup and +4.1 ps of hold, after
the SLVT swap of four cells. Sign-off stopped at ``electrical``:

::

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 9 pins over; worst _22286_/A1 0.3345 ns (at most 0.32)

All nine pins are loads of one net, 24 ``AO22x1`` inputs driven by
``place4807`` (``BUFx5``), which the swap had already given its SLVT twin, so
the swap had nothing left to do there. On the global route, where the flow's
repair judges it, the net read 250 ps at ``_22286_/A1``, under the 256 ps that
the flow's slew margin of 20% allows, and 334 ps extracted: the estimate was
34% short. The slice's repair on the global route now keeps slew 30% inside
the limit (``flow/kolda_slice/trim_straps.tcl``, the stage's own hook, so
placement and the tree stayed as they were), which takes a net of that
estimate error to about 300 ps.

On the first build's routed database the hold cells counted by
``scripts/hold_cells.tcl`` (fast corner, the flow's extraction) were 2,093
for input port budgets, 91 for output port budgets, 1,287 for scan shift
hops, 279 between registers and 395 at macro pins, 4,145 of 21,879 logic
cells. The same script exits with a failure on
``tests/cases/hold_cells_not_a_database.dat``. The hand-off constraints of
each mode and corner (``flow/handoff/sdc.tcl``) were read back in a bare sta
session against sign-off's timing of the same database: 19 of 19 view items
passed, 3,026 port paths at func slow within 0.00 ps of sign-off's, and the
check failed, as it must, on ``tests/cases/kolda_slice.func.slow.sourced.sdc``
(``does not stand alone: 6 faults, first line 3 calls source``).

Second build
------------

The global route and everything after it ran again with the wider margin.
The flow's final report read +13.6 ps of setup and +3.3 ps of hold, and the
SLVT swap took three cells. ``signoff run signoff/kolda_slice.toml --record
-j 6``:

::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  rebuilt ...
   SIGNOFF PASS kolda_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

=====================================  ====================  ====================
Figure                                 Run                   Before (run
                                       ``kolda_slice_output  ``kolda_lsu_balance_c``)
                                       _hold``
=====================================  ====================  ====================
setup (func, slow)                     +7.0 ps               +6.9 ps
hold (fast)                            +3.3 ps, a macro      +2.2 ps, the output
                                       data pin              ``rsp_data[616]``
output hold at 25 ps (func, fast)      +7.0 ps               +2.2 ps
                                       (``rsp_data[305]``)
cell area                              2,819.6 um2           2,811.5 um2
power                                  37.5 mW               37.4 mW
slew misses                            none                  none
=====================================  ====================  ====================

The committed views (``views/kolda_slice``) are this build's. Their stated
insertion is 273.2, 204.2 and 164.7 ps at the slow, typical and fast corners
(272.6, 203.6 and 164.1 ps from the first build, whose views the top of run
``kolda_lsu_settle_1`` was built on).

The own checks on this build: the layout check passes 25 of 25 (utilization
46.48% of 6,170 um2, SLVT 67 of 22,048 logic cells), the scan shift check
passes on all four chains, and ``scripts/hold_cells.tcl`` counts 4,235 hold
cells of 22,048 logic cells: 2,087 for input port budgets, 132 for output port
budgets (91 on the first build, which held the outputs 0 ps in its flow),
1,294 for scan shift hops, 312 between registers and 410 at macro pins.

Not run on this build: the hand-off check, whose top half needs a routed and
signed-off top. The top has not yet been built on these views.
