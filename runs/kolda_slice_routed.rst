Slice routed to GDS, and its first whole sign-off run
=====================================================

The slice was taken from synthesis to GDS on commit d95c8ba, with three
fixes to the earlier routing attempts: an eight-row core margin in y, which
puts both macro rows' M4 pins on the tracks while the macros stay flush with
the core's edges; M6 pins kept two tracks clear of the reserved stripes; and
the M6 straps drawn where the pin plan expects them (pdngen counts a stripe's
offset from the core's lower edge to the centre of the pair's first strap,
and the plan's figure had been taken as the pair's lower edge in die
coordinates).

Detailed routing converged in 19 passes and 50 minutes on 8 threads, at up
to 11 GB, with no DRT-0419 (pin off track) warning::

   [INFO DRT-0199]   Number of violations = 10050.
   [INFO DRT-0199]   Number of violations = 2159.
   [INFO DRT-0199]   Number of violations = 2029.
   [INFO DRT-0199]   Number of violations = 45.
   ...
   [INFO DRT-0199]   Number of violations = 0.

The fill step then stopped on the SLVT cells that repair had swapped in::

   [ERROR DPL-0050] No fillers found for SLVTN.

The flow now gives the fill step the fill cells of both Vts.

==============================  ===================  ===================
Figure                          Earlier attempts     This run
==============================  ===================  ===================
global route overflow           0                    0
hold buffers (tree, global      214 and 976          1,038 and 1,295
route)
detailed route                  stopped, 26 to 44    0 markers after
                                markers              19 passes
cells (placed, no fill)                              22,818
==============================  ===================  ===================

Sign-off
--------

``signoff run signoff/kolda_slice.toml -j 4`` on this GDS (the run's output is
not kept in the repository)::

   PASS  placement, grid, size, design, macros, equiv, lvs, rtl, crossings,
         routing, parasitics, corners, power, ir, bench, exceptions, clocks,
         constrained, coverage, sdc, drc, gatesim, mutants
   FAIL  structure    fail unread_input: ... test_mode
   FAIL  electrical   fail slew/func/SS: 134 pins over; worst _16401_/B2
                      0.377 ns (at most 0.32)
   FAIL  slack        fail setup/func/SS: -0.013157 ns (at least 0),
                      cmd_valid to u_input.u_fill_gate.u_cell/ENA

================================  ========================================
Figure                            Value
================================  ========================================
power, workload, typical corner   37.4 mW
static IR drop, VDD               0.19% (1.34 mV), limit 1.0%
setup WNS, func, slow             -13.2 ps (one endpoint)
hold WNS, func, fast              +3.3 ps
utilization (own check)           47.17%, against 46%
M6 tracks reserved (own check)    930 of 2,817, 9 short of a third
SLVT share (own check)            71 of 22,818 cells (0.31%)
================================  ========================================

Diagnosis and fixes
-------------------

``test_mode`` has no load in the slice, which has no reset synchronizer. It
is now listed under ``[[allow]]`` with that reason.

The slew misses are on nets of fifteen loads driven by ``BUFx2`` cells in the
lane crossbar. The flow's repair, on estimated wires, saw them within the
limit. Repair now keeps slew and load 20% inside the limits.

The setup miss is a clock gate's enable: the path from ``cmd_valid`` is
46 ps of logic, but the gate's clock pin stood 240 ps ahead of the mean
arrival that the command pins' budget counts from, above the deep subtree of
the bank it gated::

                    0.8232    1.1367 ^ input external delay
    ...             0.0020    1.1829 ^ u_input.u_fill_gate.u_cell/ENA
                              1.2495 ^ u_input.u_fill_gate.u_cell/CLK
                                        -0.0132   slack (VIOLATED)

The slice's input stage now has one gate for each group of four lanes, so
that each gate's subtree is short and its clock pin sees nearly the mean
arrival.

The utilization was 47.17% because the slice grew by 24.4% from its
synthesized cells with scan to the routed cells (2,333 hold buffers among
them), against the 20% that the floorplan allowed. The growth is now 25%.
The M6 stripes came to 930 tracks because the eight-row margin added 50
tracks and no stripe. The slice now reserves 31 tracks of every 90.

The run's verdict was SIGNOFF FAIL, with 24 checks passed (drc, gatesim and
mutants among them) and structure, electrical, slack and record failed. The
record check failed because ``runs/signoff.csv`` had no row yet. The next
slice run, with all four fixes, is recorded in the run table.
