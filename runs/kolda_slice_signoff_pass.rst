Slice sign-off passed
=====================

The slice was rebuilt from synthesis on the fixes that its first whole run
called for (commit 519385d, whose slice inputs are those of f03d1f3 and the
flow settings after it):

- one clock gate for each group of four lanes in the input stage,
- slew and load repaired to 20% inside Liberty's limits,
- ``test_mode`` listed as an unread input with its reason,
- 25% growth over the synthesized cells in the floorplan's width,
- 31 of every 90 M6 tracks reserved.

Detailed routing converged to no marker in 7 passes. The tree and global
route took 1,155 and 395 hold buffers (2,333 before). The outline is
69.336 x 180.36 um.

``signoff run signoff/kolda_slice.toml -j 4 --record``::

   SIGNOFF PASS kolda_slice: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

================================  ===================  ===================
Figure                            First run (d95c8ba)  This run (519385d)
================================  ===================  ===================
setup WNS, slow                   -13.2 ps             +12.6 ps
hold WNS, fast                    +3.3 ps              +0.5 ps
slew misses, slow                 134 pins             0
power, workload                   37.4 mW              37.5 mW
static IR drop, VDD / VSS         0.19% / not read     0.21% / 0.18%
cell area                         2,862 um2            2,786 um2
wire length                       234,850 um           221,599 um
utilization (own check)           47.17%               44.29%
M6 tracks reserved (own check)    930 of 2,817         961 of 2,817
SLVT share (own check)            0.31%                0.29%
================================  ===================  ===================

The worst setup path is still a clock gate's enable from a command pin
(``cmd_write`` to ``u_input.g_group[7].u_read_gate``), now with 12.6 ps to
spare. Splitting the gate moved its clock pin about 25 ps later, less than
the subtree's depth suggested, because the builder still balances the gated
branches against the free ones through the same delay buffers.

The utilization check fails the other way now: the growth of 25% came from
the first run, and this run took 780 fewer hold buffers, so the cells fill
44.3% of the core less the macros, against 46% within one point. The width
rests on the hold buffer count, which changes from run to run by more than
one width step (0.432 um, about 0.35 points); this is open.

Hold at the fast corner has 0.5 ps to spare inside the slice. The closing
notes on flat timing found hold inside a block 4 to 6 ps worse when timed
flat, so the flat run must be read for the slices' internal hold too.
