Slice at growth 1.20 with the SLVT swap: sign-off passed
=========================================================

The slice was rebuilt from synthesis with the floorplan's growth at 1.20
(1.25 before) and the stitcher's fix of commit fd64dea, 8 threads. Its first
whole sign-off run failed by small margins, which the scripted SLVT swap
before the final report then closed (``flow/kolda_slice/vt_swap.tcl``, flow
of commit 19def49). The die is 68.04 x 180.36 um (69.336 before).

Detailed routing converged to no marker in eight passes (9,483, 2,072,
1,804, 46, 10, 9, 9, 0). The tree took 1,086 hold buffers (1,155 before).

First run, before the swap (``signoff run signoff/kolda_slice.toml -j 4``)::

   FAIL  electrical   fail slew/func/SS: 6 pins over; worst _22286_/A1 0.3233 ns (at most 0.32)
   FAIL  slack        fail setup/func/SS: -0.0009 ns (at least 0), cmd_write to
                      u_input.g_group[7].u_read_gate.u_cell/ENA; 1 of 6187 endpoints miss

The six slew pins are loads of one buffer (``place4807``, BUFx5, 23 loads),
and the setup path runs from ``cmd_write`` through the input buffer and an
inverter into an AND gate of eight loads. The swap found the same three
cells from the flow's own extraction (guards of 10 ps of slew and 15 ps of
setup) and changed only them: ``place4807``, ``input466`` and ``_27501_`` to
their SLVT twins.

Two tries of the swap failed and are kept here. Extracting in the session
that then wrote ``6_final`` dropped the router's patches: routing found
5,023 M2 minimum-area markers and 3,387 corner-spacing markers, and drc and
lvs failed too. The search now runs in an OpenROAD session of its own. Then
the stage was run in a scratch work folder and moved into the build: the
layer file's LEF paths are relative, the GDS merge found no LEF, and every
mirrored cell landed one row height off (lvs: 48,222 cells not at their
place). Merged again in place, lvs passed.

Last run (``signoff run signoff/kolda_slice.toml -j 4 --record``)::

   SIGNOFF PASS kolda_slice: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

================================  ===================  ===================
Figure                            Growth 1.25          Growth 1.20 with
                                  (519385d)            the swap (19def49)
================================  ===================  ===================
setup WNS, slow                   +12.6 ps             +6.9 ps
hold WNS, fast                    +0.5 ps              +7.1 ps
slew misses, slow                 0                    0
power, workload                   37.5 mW              37.4 mW
static IR drop, VDD / VSS         0.21% / 0.18%        0.21% / 0.18%
cell area                         2,786 um2            2,811 um2
wire length                       221,599 um           228,530 um
die area                          12,505 um2           12,272 um2
utilization (own check)           44.29%               46.34%
M6 tracks reserved (own check)    961 of 2,817         961 of 2,817
SLVT share (own check)            0.29%                0.30%
================================  ===================  ===================

The layout check (``scripts/check_floorplan.py --routed kolda_slice``)
passes all 24 of its items on the routed slice, and the scan shift check
(``tests/scan/run.sh kolda_slice``) passes on all four chains of 702 flops.
