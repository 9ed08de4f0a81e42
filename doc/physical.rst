Physical design
===============

Kolda-LSU is built in two levels. The slice (``kolda_slice``) is hardened
once and placed four times in the top (``kolda_lsu``), mirrored about the
spine and about the horizontal centre line. Both levels run in
OpenROAD-flow-scripts on ASAP7 with the project's own hooks for the floorplan,
power grid, taps, scan and the slice's abstract. Constraints are in
``constraints/``, flow settings in ``flow/``, and the run targets in
``flow/Makefile``. The port budgets and the slice's pin order are in the
budget manual.

Flow settings
-------------

==========================  ====================================================
Setting                     Value and reason
==========================  ====================================================
synthesis corner            WC (SS, 0.63 V, 100 C); the flow's default is the
                            fast corner
Vt                          LVT for synthesis, flops and clock buffers; the SLVT
                            views are loaded for the placement-stage repair,
                            which may use them on critical paths
``SYNTH_ARGS``              ``-noabc``, with an empty ``ADDER_MAP_FILE``: the
                            stock adder map and Yosys's own ABC pass give slow
                            logic on ASAP7 at this size
``DONT_USE_CELLS``          the platform's list and ``DFFHQx4``, which has no
                            scan twin; set on make's command line because the
                            platform overwrites the variable
``CORNERS``                 slow and fast, with the macros' typical views in
                            both lists
``MAKE_TRACKS``             the kit's tracks with M6 on a 12 nm offset, so that
                            mirrored slices land on the top's tracks
``NUM_CORES``               8, fixed, so that runs repeat
``SKIP_REPORT_METRICS``     1
build output                ``build/flow/<level>/`` (``WORK_HOME``)
==========================  ====================================================

The flow reads each level's SDC without a mode. It then leaves ``scan_en`` and
``test_mode`` free, with no external delay, so that the scan paths are timed
and repaired at the core period together with the functional ones, and the
trees of the two static inputs are built against the whole period. Sign-off
holds them by case analysis in each mode.

Slice floorplan
---------------

The slice is 68.04 x 180.36 um (die). Its core stands 0.54 um (two rows)
inside the die at the sides, so that the outer rails keep their vias, and
2.16 um (eight rows) inside at the bottom and top. The macros' signal pins
are 24 nm squares on M4, and with the macros flush with the core's edges
eight rows put every pin centre on an M4 track (12 nm offset, 48 nm pitch).
At two rows every pin stood 12 nm off its track and the detailed router
found no path to 22 of them (see the routing records). Its four
``fakeram_256x128`` macros (16.72 x 84 um) stand in two rows of two against
the outer (west) edge, flush with the core's west, south and north edges. The
lower row is mirrored about the y axis (MY) and the upper row turned by 180
degrees (R180), so every macro's pin edge faces east, toward the spine, and
both rows bring their address and enable pins to the 8.04 um channel between
the rows. The high half of each row is the outer macro. A 2 um gap between
the macro columns carries the outer macros' pins up to M6, which is the only
horizontal layer that crosses the inner macros. Placement rows stop 2 um from
every macro, and a placement blockage covers the gap.

The height is two macros and the channel. The width follows from the
specification's utilization of 46%, counted as the standard-cell area with
taps, buffers and the clock tree, over the core less the macros' footprints:

====================================  ==============================
Quantity                              Value
====================================  ==============================
standard cells at first synthesis     2,134.8 um2 (LEF outlines)
scan swap (2,808 flops to SDFH)       + 205.0 um2
growth for taps, repair, hold and     x 1.20
clock tree
placed cells expected                 2,807.8 um2
core at 46%                           2,807.8 / 0.46 + 4 x 1,404.5
                                      = 11,722 um2
core height                           2 x 84 + 8.04 = 176.04 um
core width                            11,722 / 176.04 = 66.59, rounded
                                      up to 66.96 um (0.432 um steps)
band between macros and pins          66.96 - 2 x 16.72 - 2 - 2 (halo)
                                      = 29.5 um
====================================  ==============================

The floorplan script (``flow/kolda_slice/floorplan.tcl``) measures the cell
area and the scan flops in the synthesized netlist and computes this itself,
so the size follows the RTL. The growth factor is checked against the placed
and routed utilization.

Slice pins
----------

All 1,498 signal pins stand on the east edge in lane order (see the budget
manual). Along the 179.4 um of usable edge they are 0.1197 um apart, which is
2.49 M4 tracks (0.048 um) or 1.87 M6 tracks (0.064 um). Every other pin goes
on M6 where a track is at least two tracks clear of the reserved stripes and
0.2 um clear of the straps, and the rest on M4, each at least two tracks from
its neighbour on its layer. The result is 1,193 pins on M4 and 305 on M6 (the
signed-off slice's abstract, run kolda_slice_growth_signoff). M4 then carries
about one pin in 3.1 tracks, and the lanes reach the band's
registers without crossing. The stripes' routing obstruction runs to the
die's edge, and a pin on the track next to it left the router no legal way
in, which is why two tracks are kept clear.

M6 reservation
--------------

A third of the M6 tracks over the slice is left to the top for the core's
texture-to-register-file buses. The tracks are taken in a repeating period of
90 tracks (5.76 um): 30 tracks (1.92 um) are reserved by a routing blockage
across the whole slice, and the slice's own M6 straps, one VDD and VSS pair of
0.288 um with 0.096 um between, stand in the middle of the other 60. A strap
pair blocks about 12 tracks, so a period leaves 48 tracks to the slice's
signals. The first stripe starts 44 tracks (2.8 um) up, so the stripes lie
evenly about the middle of the slice and a mirrored copy finds them within a
track.

The outer macros' buses cross the inner macros on these free tracks. Each
``rd_out`` span is 36.6 um (572 tracks) and each ``wd_in`` span 36.6 um; after
the stripes and straps, 297 to 315 tracks stay free over each span, against
the 128 that a bus of 128 bits needs. The abstract LEF obstructs M6 over the
whole slice except the 31 stripes, each widened by the layer's spacing so that
the top's wires on the reserved tracks are legal against the obstruction.

Slice power grid
----------------

=====  ==============================================  ========================
Layer  Shapes                                          Connects
=====  ==============================================  ========================
M1     rails on the rows, 0.018 um                     M2
M2     rails on the rows, 0.018 um                     M5
M4     the macros' own supply bars                     M5
M5     VDD/VSS pairs, 0.12 um wide, 0.072 um apart,    M2, M4, M6
       every 2.88 um
M6     VDD/VSS pairs, 0.288 um wide, 0.096 um apart,   M5; supply pins
       every 5.76 um, between the reserved stripes
=====  ==============================================  ========================

The M6 straps are the slice's supply pins, which the top reaches from M7.
pdngen counts a stripe's offset from the core's lower edge to the centre of
the pair's first strap (VSS), so ``flow/kolda_slice/pdn.tcl`` converts the
plan's figure, the pair's lower edge in die coordinates, to that reference.
Before the global route, ``flow/kolda_slice/trim_straps.tcl`` ends each M6
strap and its pin 1 um inside the east edge, which leaves the M6 signal pins
room to drop to M5.
Cells that placement and repair add are joined to the supplies by
``global_connect`` after detailed placement.

Top floorplan
-------------

The top is 257.202 x 370.170 um. The spine runs down the middle, 120.042 um
wide, with the slices two on each side: ``u_slice0`` lower left (R0),
``u_slice1`` lower right (MY), ``u_slice2`` upper left (MX) and ``u_slice3``
upper right (R180). Every slice's pin edge faces the spine.

The spine's width is set by its vertical wiring. In the placed top at least
3,613 nets cross the line y = 100 um, where the lane-group macro took M3 from
a third of a 90.3 um spine. At that width (the least that the bottom edge's
2,404 pins need, on every other track of M3, M5 and M7) global routing
overflowed by 43,871 tracks, nearly all of it in the lower half. At 120 um
the crossing uses about 80% of the derated vertical tracks, as the channel
between the slice rows did at 90.3 um without overflow, and the bottom pins
use 70% of their 3,455 slots.

The lower slices stand on a 192 nm grid above the core's edge, and the upper
ones 24 nm off that grid: with the M4 and M6 tracks both on a 12 nm offset,
this puts the M4 and M6 pins of all four slices on the top's tracks. The only
plain channel, between the upper and lower slices, is 8.14 um (the lower
slices end at y = 180.936 um and the upper ones start at 189.072 um in the
fourth routed top), within the specification's 10 um. The 88 AHB-Lite and fabric clock and reset pins stand
on the left edge within that channel, on every other M4 and M6 track (62% of
the 142 slots), and their wires reach the register block through it. Miss,
fill and scan pins are on the top edge within the spine's width.

The tag macros stand 20 um above the core's bottom edge, which leaves the
band along the bottom pins to the request buffer, the coalescer and the
writeback register. They are read in CO and compared in TC, so they face
each other across the tag compare, 24 um apart about the spine's centre line
(MY on the left, R0 on the right). The lane-group macro stands on the centre
line with its top 10 um below the channel. Only M6 crosses a macro
horizontally, and the lower slices' responses cross the spine to their lanes'
writeback bits at the bottom: with the lane-group macro just above the tags,
those wires overflowed global routing at y = 30 to 90 um by 3,888 tracks, and
with it high in the lower half by 300. The placement rows stop 4 um short of
every macro in x and 2 um in y (``flow/kolda_lsu/tapcell.tcl``), so the
lane-group macro's 256-bit buses can fan out at its pin edge, and every cell
stays out of the plan's 2 um keep-out. The third top had a soft placement
blockage 4 um wide along each spine macro's pin edge instead, with rows up to
2 um from the macros; the rows' end caps (425 of them) and the cells that
legalization and the tree step put there (265, 88 of them hold cells) then
stood in the blockage, and the layout check's keep-outs failed with 690
cells. A 10 um blockage at the lane-group macro, and less of M2 and M3 given
to global routing, were tried and not kept (``runs/kolda_lsu_grt_probes.rst``).

The top blocks M6 over the slices' 31 open stripes of each row, across the
whole width, for the texture buses. Its own M6 straps in the spine continue
the slices' straps at the same heights (the upper row's order of VDD and VSS
is mirrored), so they stay out of the stripes, and they stop at the slices.

Top power grid
--------------

=====  ==============================================  ========================
Layer  Shapes                                          Connects
=====  ==============================================  ========================
M1/M2  rails on the spine's rows                       M5
M5     pairs 0.12 um wide every 2.88 um (spine)        M2, the macros' M4, M6
M6     pairs 0.288 um wide every 5.76 um (spine), in   M5, M7
       line with the slices' own straps
M7     pairs 0.544 um wide, 0.256 um apart, every      M6 of the spine and of
       10.8 um, over the whole unit                    the slices' supply pins
M8     pairs 1.6 um wide every 10.8 um                 M7, M9
M9     pairs 1.6 um wide every 10.8 um; supply pins    M8
=====  ==============================================  ========================

M8 and M9 carry power alone. At 32.4 um, on the second routed top, the static
drop was 2.36% (VDD) and 2.39% (VSS) against 1.5%, worst inside a slice; at
10.8 um, on the third, it is 1.08% and 1.17% (``runs/kolda_lsu_routed_3.rst``).

The M6 to M7 vias are set 78 nm apart and the M8 to M9 vias 114 nm apart,
since pdngen's own via arrays break the kit's via spacing there.

Placement
---------

Global placement is timing- and routability-driven. The slice's target
density is 0.55, a little above the 46% that the cells reach when routed: the
slice is wire-bound, with 1,498 pins on one edge and the 256-bit sector bus
running its length, and this density spreads the cells evenly over the band
between the macros and the pins instead of packing them into clumps. The
spine fills only about a fifth of its free area. At a target of 0.60 its
logic was packed into the lower half and global routing overflowed there,
so the target is 0.45, which spreads the lower half's logic further up.

After detailed placement, ``flow/common/post_place.tcl`` runs two passes of
setup repair (sizing, buffering, pin swaps and Vt swaps to SLVT) on the flow's
reading of the SDC, legalizes, and joins the new cells to the supplies. The
stock flow repairs setup only after the clock tree. On the spine's first RTL
the CO stage (leader pick, line compare and mask update) and the TC stage (tag
compare, CAM search and allocation) missed the period by up to 400 ps before
this repair and by 49.5 ps after it. Hold is repaired after the clock tree.

Clocking
--------

The placed timing below uses ideal clocks. Both levels then build their
trees in the flow's tree step, with the SDC read again after it so that port
budgets count from the mean clock arrival.

In the slice the builder's own tree serves the registers and the clock
gates. The input stage has one gate for each group of four lanes, since its
gates' enables come straight from the command pins, whose budget counts from
the mean arrival. The slice's views state the mean clock arrival of its
registers at each corner (282.6 ps slow, 212.1 ps typical and 171.9 ps fast
in the signed-off run).

The top's clk distribution is a written structure (``flow/kolda_lsu/pre_cts.tcl``,
``clock_trunk.tcl``, ``spine_regions.tcl`` and ``post_cts.tcl``). The slices'
and the SRAMs' clock pins, and the lock-up latches behind the slices'
``scan_out`` pins, are taken off the net before the tree. The spine is cut
into two columns and four rows of regions of 60 x 92.5 um, and the trunk is
an H-tree of ``BUFx12`` from the clk port, which stands on the bottom edge at
the spine's centre line: two repeaters up the centre line to the spine's
centre, a buffer for each half at a quarter and three quarters of the height,
and a buffer for each column of each half at the middle of the column. Every
column node is the same wire length from the port, so the nodes arrive
within a few picoseconds of each other (see the run record). Each region has
two nets of its own at its centre, driven by ``BUFx10``: the region's free
registers hang on the column node, and the region's clock gates one level
higher, on the half's node, because a gated branch adds the gate and a tree
below it. The builder only builds below those nets, below every gate's
output and on ``hclk``, whose 66 registers sit in the register block
(``clock_tree_synthesis -clk_nets``). The region nets are driven by
``BUFx10``, which is not in the builder's list, because the builder skips a
net whose driver is one of its own buffers (CTS-0105).

A gate whose registers lie in several regions is cloned before the tree: each
region with 16 or more of its registers gets a clone on the same clock,
enable and test-enable nets, placed on those registers' centre, and the
original keeps the rest and moves onto their centre. With one gate, the
writeback register's 1,070 registers spanned 115 x 160 um, and its tree
arrived about 170 ps after the free registers. After the tree, a gate with 100
registers or more is fed straight from its region's column node by a buffer
of its own placed at the node, each SRAM's clock pins get a buffer of their
own beside the SRAM, fed from the region's column node. Each slice's clock
pin gets a buffer of its own at the trunk's last repeater below the centre,
level with the lower slices' pins, which also clocks the lock-up latches
behind that slice. The slices' registers sit their stated insertion (273.5 ps
at the slow corner) behind their pins, so the nodes of the H-tree come too
late for them: fed from the node of their half, they trailed the spine by
90 ps. A leaf net whose registers lie more than 20 um from its driver, which
the builder's clustering sometimes leaves, gets a buffer of its own at those
registers' centre.

The branches are then balanced at their roots. A branch is a gate's
registers, a region's free registers or an SRAM. Each branch's mean register
arrival is measured at the slow corner on placement parasitics, a target 6 ps
under the latest branch is set, or at the latest slice's registers where
those trail the spine, and every earlier branch gets ``BUFx4``
buffers at its root (the gate's clock pin, the region buffer's input or the
SRAM buffer's input), and a ``BUFx2`` for the last step, until it is within
12 ps of the target. A buffer's delay is read back after each round, and the
target stays fixed, since chasing the latest branch let each overshoot raise
it. Last, a slice whose registers (pin arrival plus the slice's stated
insertion) lead the spine's mean gets buffers ahead of its pin buffer until it
is within a few picoseconds of it.

The tree step's balance reads placement estimates, and the routed wires
move the branches apart again: on the fourth top the spread of the branch
means grew from 23.7 ps after the tree to 80.3 ps routed, and the spine fell
42.9 ps behind the slices (slow corner, ``runs/kolda_lsu_eco_4.rst``). So
the same rules run again in the global route stage
(``flow/kolda_lsu/grt_balance.tcl``), at the slow and the fast corner
together. A branch short of its target at either corner, the target of a
corner being 6 ps under its latest branch or its latest slice's registers
where those trail the spine, gets the ``BUFx4`` and ``BUFx2`` pads at its
root that leave the larger of its two misses least; each pad cell's delay is
read back at both corners after each round. The scan lock-up latches are
left out of the branch means, as in the clock report. The first pass runs
right after the first global route, before the flow's repair, on its
parasitics (``flow/kolda_lsu/pre_grt.tcl`` wraps the flow's
``global_route``), each round an incremental global route. The flow's repair
then routes some clock nets anew in its own incremental routes, so a second
pass runs at the stage's end (``flow/kolda_lsu/post_grt.tcl``) and its last
reading follows its own last route: on run ``kolda_lsu_settle_1`` the first
pass left a spread of 27.0 ps (slow) and 16.5 ps (fast) with 209 pads, the
repair's routes took the slow spread to 36.3 ps, and the second pass left
21.2 and 15.2 ps with 227 more. Then the ECO's first round
(``KOLDA_ECO_BALANCE`` in ``flow/kolda_lsu/eco.mk``) measures the branches on
the extracted parasitics of the routed top and pads them once more, with its
other edits; the pads' roots' nets are routed again with the ECO's changed
nets. A branch's pads stand at its root, so the structure above stays as it
is. Pads are named ``clk_grt_pad_N``, ``clk_grt_final_pad_N`` and
``clk_eco_pad_N``.

Both are switched by ``KOLDA_BALANCE`` in ``flow/kolda_lsu/route.mk``, which
is on. Off, the flow is that of release 1.0, whose routed top missed the
clock bars (branch spread 82.7 ps, spine 44.0 ps behind the slices, run
``kolda_lsu_eco_4``). With the balance after the first global route alone,
run ``kolda_lsu_balance`` met them only after the ECO (spread 27.0 ps, the
spine within 1.3 ps of the slices, slow corner); its routed top before the ECO
read 67.1 ps. Balancing only adds delay, so a slice that a pad takes past the
spine raises every branch's target: on run ``kolda_lsu_settle_1`` the first
pass left ``u_slice0`` 20.2 ps after the spine at the slow corner, and the
second pass padded 218 of the 224 branches to follow it.

Hold at the top's tree. Repair at the tree step may use the kit's delay
cells ``HB1xp67`` to ``HB4xp67``, which the platform's list of cells not to
use bars (``flow/kolda_lsu/delay_cells.tcl``). Repair puts its delay on the
driver's net, and where that net also feeds functional logic it stops when
the functional load would lose setup slack, so each scan input that is still
within the 10 ps hold margin afterwards gets ``HB4xp67`` cells of its own,
beside it (``flow/kolda_lsu/scan_hold.tcl``). With the chains ordered by
branch (see Scan), few scan hops are left to it.

``make -f flow/Makefile lsu-clock-report`` measures the structure on the
database after the tree, or on the routed top with the sign-off's parasitics
(``CLOCK_DB``, ``CLOCK_SPEF_DIR``), one session a corner
(``scripts/clock_report.tcl``): the spread of the branches' mean arrivals, the
spine's mean against the slices' (pin arrival plus stated insertion), the
clock slew at every register's clock pin and the delay cells.

The first three tops used the builder's own tree over the whole spine. Given
the slices, it put them and all 175 clock gates on one macro tree ahead of a
delay chain that fed the registers, so every gate and SRAM was clocked about
300 ps before the registers that drive its enable or inputs. With the slices
and SRAMs taken off, its own balancing of the gated branches (delay buffers
and dummy loads) still left the branches' means spread over about 100 ps, and
hold repair took 7,631 cells and the scan inputs another 728
(``runs/kolda_lsu_clock_tree.rst``, ``runs/kolda_lsu_routed_3.rst``).

Core reset
----------

The core reset leaves the reset synchronizer (through its test-mode bypass)
for 1,274 asynchronous reset and set pins spread over the whole spine. At the
start of the resize step after global placement
(``flow/kolda_lsu/reset_tree.tcl``) the buffers that timing-driven placement
put on that net are removed, and it gets a ``BUFx12`` at the spine's centre
and one in the middle of each of the clock trunk's regions, each taking that
region's pins. Repair then buffers only within a region. The scan chains are
stitched in the same step, in a session of their own, since stitched at the
end of global placement they left the parasitics estimator inconsistent
(EST-0104).

Scan
----

``flow/common/scan_insert.tcl`` runs after the floorplan, before placement.
It swaps each ``DFFHQN`` (drives x1 to x3) for the ``SDFH`` of the same
drive, which has the same inverting output, and ties its ``SE`` to
``scan_en``. Flops with an asynchronous reset keep their ``DFFASRHQNx1`` and get an
``AO22x1`` scan mux at ``D``, selected by ``scan_en`` and a shared inverter of
it, because no scan flop of the kit has a reset. Flops whose reset pin is
driven straight from a port are the reset synchronizer and stay out of scan.

``flow/common/scan_stitch.tcl`` runs after global placement in the slice and
stitches each clock's flops into its own chains by location, in a serpentine
through bands 5.4 um high, balanced to within one flop. A chain never ends on
a flop whose output only feeds one other flop, such as a synchronizer's first
stage. The chains run from ``scan_in`` through a port buffer to the first
flop, and from the last flop through a port buffer to ``scan_out``, as the
RTL declares the ports. Because ``SDFH`` has only an inverting output, every
chain inverts at each flop. Placement can put a buffer between a scan mux and
its flop (the first top had one at ``u_group_store.free_flag``), so the
stitcher follows single-load buffers back from ``D`` to the mux, and stops
with an error when a flop's mux is not found.

The top is stitched at the start of the resize step, right after global
placement, by ``flow/kolda_lsu/scan_stitch.tcl``,
which takes the scan flops and the rules above from the slice's stitcher but
orders each chain by clock branch. A branch is the set of flops on one clock
gate's output. The flops that the clock port drives directly are split into
regions of a grid (``KOLDA_SCAN_REGION``, 60 by 92 um, which cuts the spine
into two columns and four rows), and each region counts as one branch. The
chains follow a path up the west column of regions and down the east one.
Each branch is visited where its centre lies, as a whole and in a serpentine
of its own, whose bands are as high as the branch's spacing of flops calls
for.

A hop between two branches joins clock paths that part near the root, with
about 500 ps of insertion on either side. Such a hop goes through a lock-up
latch (``DLLx1``, transparent while its clock is low), clocked from the
launching flop's clock net and placed beside that flop. The latch holds the
launched bit until the falling edge, so the hop has half a cycle of hold
margin whatever the skew between the branches. Hops inside a branch have no
latch. Their flops share the clock path down to the gate and its own subtree,
so the skew and the derated part of the path are small against the flop's
clock-to-output delay, and hold repair covers what is left.

The stitcher's branches are not quite the tree's. The tree step clones gates
by region and hangs the free flops on the taps of the trunk's grid, so on the
placed top 257 hops joined two of the tree's branches with no latch (215
between a gate and its clone, 42 between two taps). Once the clones and taps
stand, before the builder runs, ``flow/kolda_lsu/scan_lockup.tcl`` finds each
scan flop's branch (its clock pin traced up to a tap net, a gate's or clone's
output or ``hclk``) and puts a ``DLLx1`` (``scan_lockup_tree_N``) on each such
hop, between the launching flop's scan output and the next scan input only,
clocked from the launching flop's branch and placed beside it; the builder
then takes it as a sink of that branch. Repair in the tree step and in the
global route stage copies no gate (``SKIP_GATE_CLONING``), and the ECO's
neither, because a copy of a clock gate is a branch that these latches were
not placed for. ``tests/scan/lockup_check.tcl`` fails on any hop between two
branches of a built tree without a latch from the launching branch; the own
checks run it on the final top, and ``tests/cases/lockup_bypass.tcl`` takes
one latch out of a copy for its bad input.

The top's chains 0 to 15 enter the slices from the top's ``scan_in`` ports as
the RTL connects them. Each slice's ``scan_out`` pin then feeds a segment of
the spine's ``clk`` flops through a lock-up latch placed outside the slice
beside the pin, and the segment's last flop drives the top's ``scan_out``
port through a port buffer. The segments go behind the slices, not ahead of
them, because equivalence leaves out the top's ``scan_out`` ports, which are
inserted ports, but compares the slices' ``scan_in`` pins. The stitcher takes
the length of a slice chain from ``KOLDA_SCAN_SLICE_FLOPS`` (702) and shares
out the spine's flops so that all twenty ``clk`` chains end within one flop
of each other. Each segment starts where the path passes nearest its slice's
pin, and the top's own chains 16 to 19 fill the gaps between the segments.
The ``hclk`` chain stays on its own. The stitcher reports each chain's own
flops and the slice flops that it assumed, which the scan shift check
compares with the netlist.

The latch behind a slice must be clocked with the slice, not with the spine.
The stitcher puts it on the slice's ``clk`` net, and in the tree step its
clock pin leaves the tree with the slice's and joins the slice's own clock
buffer. Left on the spine's tree, the latch of chain 5 was clocked at 514 ps
at the fast corner, while the slice's ``scan_out[1]`` changed at 304 ps, and
hold repair stopped at -30.8 ps there.

============  ===================  ============================================
Level         Chains               Flops
============  ===================  ============================================
slice         0 to 3 (``clk``)     702 each
top           0 to 15 (``clk``)    702 in a slice and 486 or 487 in the spine,
                                   1,188 or 1,189 in all
top           16 to 19 (``clk``)   1,188 each
top           20 (``hclk``)        66
============  ===================  ============================================

A pattern therefore takes 1,189 shift cycles, against 3,136 when the spine's
chains were stitched by location alone. The lengths and the following figures
come from the stitcher on a copy of the third top's global placement
(``3_3_place_gp.odb``) with its old chains removed, legalized by
``detailed_placement`` and passed by the scan shift check:

=====================================  ============  ============
Quantity                               By location   By branch
=====================================  ============  ============
hops in the spine's chains             12,603        12,587
hops between clock nets                6,768         181
lock-up latches (16 behind slices)     none          198
mean hop, flop to flop                 2.09 um       3.81 um
placement's wire length (HPWL)         1,164,229 um  1,184,270 um
=====================================  ============  ============

The copy was taken on through the top's place and tree steps with the tree
hooks of the third top and the latch change above. The table compares the
delay cells of that tree step with the third top's own, sorted by the pins
that each cell feeds.

=====================================  ============  ============
Tree step                              By location   By branch
=====================================  ============  ============
hold cells from repair                 10,524        5,632
scan-input cells (``scan_hold.tcl``)   728           1
cells feeding only scan inputs         5,381         446
cells feeding scan and other inputs    961           90
cells feeding other inputs only        4,910         5,097
worst hold slack after the step        -7.2 ps       9.2 ps
worst setup slack after the step       0.5 ps        -0.2 ps
=====================================  ============  ============

Hops inside a branch were thus left to hold repair, which gave one delay cell
to about one in 23 of them (536 cells for 12,340 hops). No cell was needed
on either side of a lock-up latch. The scan shift check passes on the copy
after the tree as well.

Results
-------

Placed timing is at the slow corner (SS, 0.63 V, 100 C) with placement
parasitics, ideal clocks, the scan flops and clock gates in, 5% OCV
(``set_timing_derate`` 0.95 and 1.05, 10% on the typical-only macros) and the
uncertainty of the constraints. It comes from ``make -f flow/Makefile
slice-report`` or ``lsu-report``, which writes
``build/flow/<level>/reports/asap7/<level>/base/placed_<mode>.rpt``. The top
sees each slice through its abstract, whose timing model comes from the placed
slice with ideal clocks, so the top's figures across the slice boundary are
estimates. The macros have typical views only.

=====================  ==============  ========  =======  ========  ==========  ===========
Level and stage        WNS func        TNS func  Hold     Cells     Cell area   Utilization
=====================  ==============  ========  =======  ========  ==========  ===========
slice, synthesis       (not timed)     (none)             16,529    2,135 um2
slice, placed          +168.0 ps       0         +10.5    18,771    2,440 um2   39.5%
top, first synthesis   (not timed)     (none)             42,973    6,735 um2
top, synthesis         (not timed)     (none)             48,068    7,025 um2
top, placed            +52.9 ps        0         +15.0    63,150    8,961 um2   28.2%
=====================  ==============  ========  =======  ========  ==========  ===========

Cell counts include the macros (four in the slice; two tag macros, the
lane-group macro and the four slices in the top) and, once placed, the taps
(1,640 in the slice, 5,207 in the top) and the flow's buffers. Synthesis areas
are Yosys's Liberty areas of the standard cells; placed areas are their LEF
outlines, taps included. Utilization is the specification's measure on the
placed database, taken by the floorplan check. The top's first synthesis was
of the spine as first written; its second, of the RTL as of commit adf7de6,
after the CO and TC stages were reworked, is the one placed. At placement the slice has no SLVT
cell and the top 3.

=========  ===============================================  ==========
Level      Command (from a clean checkout)                  Run time
=========  ===============================================  ==========
slice      ``make -f flow/Makefile slice-place``            5.5 min
slice      ``make -f flow/Makefile slice-abstract``         3 min more
top        ``make -f flow/Makefile lsu-place``              17 min after
                                                            the abstract
=========  ===============================================  ==========

The run times are on 8 threads. The hold column is the worst hold slack with
ideal clocks. In shift mode both levels meet the 10 ns period with more than
2.8 ns to spare on the paths that OpenSTA times there (it leaves the
registers behind clock gates untimed in that mode, see the CI entry point),
and in the flow's own reading (scan inputs free) the figures equal the
functional ones.

The slice's worst paths are its port paths: the last flop of chain 3 to
``scan_out[3]`` (+168.0 ps), ``scan_in[0]`` to the fill data register
(+173.6 ps) and the response registers to ``rsp_data`` (+193 ps and up). Its
worst register-to-register path, the row select through the word select into
``lane_word``, has 343 ps to spare.

The top's worst paths run from the CO register ``co_line[0]`` through the
forwarded tag compare and the tag write data select to the tag macros'
``wdata_in`` (+52.9 ps, 21 stages). The register and the buffer tree under
its 74 loads take the first 240 ps, and the macro's setup 50 ps. The eight
worst paths all end at the tag macros' write pins.

A first placement of the top, on the spine's first RTL, missed by 398 ps
(TNS -157 ns, 1,728 endpoints). The CO stage then read the oldest request
through a three-way select driven by the request buffer's head pointer: the
eight copies of the head register reached the 1,331-bit select through five
buffers (400 ps) before the leader pick, line compare and mask update
(1,100 ps more) reached ``co_mask`` and ``entry_mask``. The TC stage ran from
the tag macros' read data (240 ps with the typical-only derate) through the
tag compare and the CAM allocation into ``u_line_cam.outstanding``,
``u_tag_stage.plru`` and the slice command registers (-194 ps). Two passes of
setup repair on that database, the commands that ``post_place.tcl`` now runs,
brought it to -49.5 ps (TNS -0.57 ns, 39 endpoints, 3.6% SLVT), within the
59 ps allowed; the first pass took 4 minutes and the second 15. The reworked RTL (the
request buffer shifts toward entry 0, the tag compare no longer passes a
multiplexer, and the TC loads that do not need the lookup are taken off the
hit) meets the period after placement with no repair.

Flops with an asynchronous reset pay about 45 ps for their scan mux at
``D``. The spine's control registers are of this kind (1,274 in the top).

Top routing and the ECO
-----------------------

Global routing of the top gets ten extra passes and goes on with the
overflow they leave (``-allow_congestion``); ``flow/kolda_lsu/pre_grt.tcl``
takes the clock nets' non-default rule off first (global routing otherwise
restarted its passes each time it dropped one), and turns off the flow's
repair and antenna repair on the global route, and the empty incremental
route around power recovery: with overflow left, the incremental route
stopped (GRT-0116) and antenna repair left no routes behind (EST-0005).
``flow/kolda_lsu/route.mk`` lets detailed routing run the router's own
passes, with no antenna repair after them (the kit has no antenna rules); it
is hashed with the route stage. On the first two tops it stopped after three
passes (0 to 2), so that a complete layout reached sign-off while global
routing's overflow stood; a pass then took 30 to 43 minutes at 35 GB.

The overflow came from the writeback register's inputs. Each ``wb_data`` bit
is the OR of the four slices' ``rsp_data`` bits, which synthesis maps to one
OR4 beside the register at the bottom edge, so both upper slices' 1,024-bit
responses ran the height of the lower spine, each through a chain of
repeaters. ``flow/kolda_lsu/response_merge.tcl``, at the end of the floorplan
step, splits each OR4 whose inputs are the four slices' pins into an OR2 of
the upper slices' bits and an OR3 of the lower ones with that OR2's output;
placement pulls the OR2 toward its inputs in the upper half, and one wire a
bit comes down. The step stops unless it finds exactly 1,024 such cells. The
function is unchanged, which sign-off's proof of the final netlist against
the synthesised one covers. On the third top global routing ended with no
overflow (466 tracks on the second) and detailed routing with no violation
after 23 passes (``runs/kolda_lsu_routed_3.rst``).

After the tree, ``flow/kolda_lsu/post_cts.tcl`` moves each clock gate that
stands more than 5 um from the one buffer it drives onto that buffer, ahead
of the repair and legalization: the tree puts a gated branch's root buffer
at its registers' centre and leaves the gate where placement put it, and on
the second top one ICGx1 drove 45.9 fF over 38 um at 0.60 ns of slew.

``make eco`` runs the ECO on the routed top in two rounds, each a flow
variant of its own (``eco_a`` from the flow's routed top, ``eco_b`` from
``eco_a``), by the ``eco_round`` block of ``flow/Makefile``, and then a
closing step without a router (``eco_swap`` from ``eco_b``, see "ECO closing
step"). In each round ``flow/kolda_lsu/eco.tcl`` reads the base
database with its extraction at the slow and fast corners and the functional
constraints, notes the clock buffers whose sinks see more slew at the slow
corner than the round's threshold (sign-off bounds clock slew at 60 ps at the
typical corner, which reads about 10% lower), in the first round, where
``KOLDA_BALANCE`` is on, balances the clock branches once more on that
extraction (``grt_balance.tcl``, see "Clocking"), runs ``repair_design``,
setup repair (threshold swaps, sizing, pin swaps and buffering, with no gate
copied, since a copy of a clock gate would be a branch without its scan
lock-up latches) to a setup margin, hold repair to a hold margin on the kit's delay cells among
others, delay cells on scan inputs in the shift constraints, and
``repair_design`` again; then the buffers and inverters that still drive a
pin over its slew limit and the noted clock buffers go one size up. The slew
steps look up each pin that ``report_check_types`` lists by the name it
prints, without the database's escapes, because only that name finds a pin of
a slice's or an SRAM's bus and a port (``tests/eco/run.sh``, which ``make ci``
runs); a port stands for the driver of its net. New and
resized cells are legalized with every other cell locked, and the wires of
every net whose pins changed or moved, and of every net that the base's
router report names, are removed before an incremental global route.
``flow/kolda_lsu/eco_route.tcl`` then runs the router on the whole database
with its own passes, every other wire kept. Every round removes the wires of
the nets of the pins listed in ``flow/kolda_lsu/eco_access_pins.txt`` and in
the lists of the rounds before it, because the router found no access point
on them with the old wires in place (DRT-1231). A session that still stops on
such a pin names it, and the next session removes that net's wires too. The
flow's final report and GDS follow, and ``flow/kolda_lsu/eco_timing.tcl``
times the base and the result in each mode at each corner. Each round's
counts, router stops and timing are gathered into ``eco_summary.txt`` among
its reports.

The second round, the last, has two steps of its own. A net that the extraction still
shows over the slew limit at 8 loads or more is cut in two: the half of its
loads farthest from the driver goes to a new ``BUFx6f`` at their centroid
(``eco_split_N``). On run ``kolda_lsu_balance`` one scan enable net of 73
loads stayed over the limit after two rounds had sized its driver up twice,
since ``repair_design`` judges a net's new buffering on estimated wires and
left it as it was. And each slice input whose top-side driver's earliest
arrival at the fast corner comes less than 10 ps after the slice's
reference (the clk pin's arrival plus the slice's stated insertion) gets
delay cells ahead of the slice's pin (``flow/kolda_lsu/slice_hold.tcl``,
``slice_hold_N``): the command inputs and ``rst_n`` in func mode,
``scan_in`` in shift mode. They stand at the pin, where the legalizer moves
them to the nearest row outside the slice's keep-out, so that each drives a
short wire; beside a distant driver, on a first trial, they drove the long
wire at up to 0.81 ns of slew. Hold at the top does
not see these, because the slice's timing view holds an input only to the
slice's own registers, while the slice budgets let an input change no
earlier than the slice's reference (the budget manual, "Slice budgets"). The
10 ps cover the difference between this reference and flat timing's, the
slice's own register mean, which read up to 7.5 ps later on that run.

==========  ===========  ==================  =====================  ==========
Round       Starts from  Margins (setup /    Changed nets           Clock slew
                         hold)               estimated from         threshold
==========  ===========  ==================  =====================  ==========
``eco_a``   ``base``     50 / 10 ps          global route           60 ps
``eco_b``   ``eco_a``    20 / 5 ps           placement              66 ps
==========  ===========  ==================  =====================  ==========

The margins, thresholds, the first round's balance and the last round's
steps are set in ``flow/kolda_lsu/eco.mk``, which the ECO stage's hash takes
in.

Changed nets are estimated from their global route in the first round and
from placement in the later ones, because on an edited database repair
stopped on a net whose global route reached one of its pins (RSZ-0074). The
estimates read setup 30 to 40 ps better than the routed extraction, hence
the first round's setup margin of 50 ps. The second round repairs what the
routed first round leaves, so its margins are small. Its clock slew
threshold is higher because a resized clock leaf changes its parent's net:
in run ``kolda_lsu_eco_5`` the first round's resized ``clkbuf_leaf_17``
moved the clock of ``u_request_buffer.g_queue[0]``'s fields 21 ps later and
left 14 request inputs short of hold at the fast corner, which the second
round repaired with 19 delay cells. A larger hold margin was no remedy,
since 2,050 endpoints lie within 15 ps of the hold bar. The rounds' figures
are in ``runs/kolda_lsu_eco_5.rst``. Run ``kolda_lsu_balance_c`` had a
third round for the last round's two steps; its second round read +22.3 ps
of setup on its estimates and -2.6 ps once routed, where it had routed again
a 25-load net on the worst path (``runs/kolda_lsu_balance.rst``), which the
third round mended. No later round now routes; the closing step below
mends what the second round's routing leaves with threshold swaps alone.
Sign-off reads the closing step's database by default
(``variant = "eco_swap"``).

ECO closing step
----------------

The rounds repair on estimates for the nets they change and stop where their
router leaves them, so the second round's routed top can still miss sign-off
by a few picoseconds of setup or of clock slew at the typical corner, which
no round times. And the top's hold repair reads the slices' real
clock-to-output from their views, which is later than the 25 ps output hold
that the slice promises (the budget manual, "Output hold"), so no round
holds the top's loads of a slice's outputs to that budget.

The closing step (``eco_swap_step`` in ``flow/Makefile``) gives cells their
SLVT twins on the routed ``eco_b``, and a repeater to a path that the twins
do not mend. A twin has the same footprint and pins, so no cell or wire
moves, the round's extraction stays exact, and no router runs unless a
repeater goes in:

1. ``flow/kolda_lsu/eco_clock_slew.tcl``, one session a mode with the typical
   corner alone, lists the clock pins whose slew exceeds 58 ps, with the
   cell that drives each. The ECO's other sessions load the slow and fast
   corners only, and the slow corner's slew does not give the typical one
   pin by pin.
2. ``flow/kolda_lsu/eco_swap.tcl`` reads ``eco_b`` with its extraction at the
   slow and fast corners and gives each listed driver that is a buffer, an
   inverter or a clock gate its twin. Then, in the functional and the shift constraints, each
   cell on a path within 5 ps of setup at the slow corner takes its twin,
   for up to four rounds; flip-flops, latches, clock gates and the kit's
   delay cells keep theirs. A swap that takes the loaded mode's worst hold
   slack below 5 ps, and below what it was, is taken back. It writes the
   list of swaps (``eco_swap.txt``), and the variant's ``6_1_fill.odb``
   where no path is left within the setup guard.
3. A path still within 5 ps of setup in the functional constraints gets a
   repeater on its slowest wire, where that wire spends 20 ps or more between
   a driver and a load 40 um or more apart: a ``BUFx6f`` SLVT buffer at the
   midpoint of the two cells (``eco_repeater_N``), driving that load alone.
   The repeaters are legalized with every other cell locked, the changed
   nets' wires are removed before an incremental global route, and
   ``eco_route.tcl`` routes them as in the rounds, starting with the access
   pins of ``eco_b`` and the rounds before it; it writes ``6_1_fill.odb``.
   A path whose slowest wire is shorter or quicker is left, and named in the
   step's log.
4. ``flow/kolda_lsu/slice_output_hold.tcl``, in the same session, holds the
   top's side of each slice output to the slice's output hold: ``rsp_data``
   in the functional constraints and ``scan_out`` in the shift constraints.
   The hold requirement at each top-side load at the fast corner is counted
   from the slice's reference, the arrival at its ``clk`` pin plus the
   insertion of the slice's fast view. A load more than 20 ps after it gets
   ``HB4xp67`` delay cells (named from ``slice_output_hold_``) at the load, one at a
   time and timed after each, up to three. The limit stands 5 ps under the
   25 ps budget, and this reference lies 3.4 to 6.9 ps before flat timing's
   (each slice instance's register mean) on the 4,096 response loads of
   run ``clean_build_2``. The writeback register's bits are the loads that
   need it: their gated clock branch reaches them up to 40 ps after the lower
   slices' reference at the fast corner, through one ``OR3`` of the response
   merge. The delay cells are legalized and routed with the repeaters, and
   the step's log gives the worst figure before and after in each mode.
5. The flow's final report and GDS follow, and ``eco_timing.tcl`` times
   ``eco_b`` and ``eco_swap`` in each mode at the slow and fast corners, and
   ``eco_clock_slew.tcl`` the clock slew of ``eco_swap`` at the typical
   corner. The counts and figures go to ``eco_summary.txt`` among the
   variant's reports.

The guards and limits are set in ``flow/kolda_lsu/eco_swap.mk``, which the
closing step's hash takes in (stage 8 of ``flow/stages.py``). A path that
neither twins nor a repeater mend stays as it is, and sign-off judges it; a
slice output still over the limit after three delay cells is named in the
step's log, and flat timing judges it.

Slice SLVT swap
---------------

Before the final report writes the slice's ``6_final``, ``flow/Makefile``
sources ``flow/kolda_slice/vt_swap.tcl`` on the routed database
(``PRE_FINAL_REPORT_TCL``). With parasitics extracted there, it gives the
driver of every net that comes within 10 ps of the 320 ps slew limit at the
slow corner, and every cell on a path within 15 ps of setup, its SLVT twin.
The twin has the same footprint and pins, so no cell or wire moves and the
route stays as it is. At a floorplan growth of 1.20 the routed slice had
missed sign-off by 0.9 ps of setup (``cmd_write`` into a read-gate enable)
and 3.3 ps of slew (the 23 loads of one buffer); the swap took three cells.

Slice abstract
--------------

``make -f flow/Makefile slice-abstract`` writes the slice's views into
``build/flow/kolda_slice/views/`` from the routed slice (``6_final``) with
the hand-off's generator, ``flow/handoff/views.tcl``, which also writes the
top's: ``kolda_slice.lef``, and for each of the slow, typical and fast corners
a Liberty model, its early view for ``read_liberty -min``, the extracted
parasitics and the mean clock insertion. Each corner is written in an
OpenROAD session of its own with only that corner loaded, because with
several corners loaded every view gets the slow corner's clock-to-output. The
model is timed from the SDC read without ``set_driving_cell``, so that the
clock port's driver is not counted into every arc, without a mode, so that
the scan arcs are kept, and without derates and input delays, as
``write_timing_model`` times it. The supplies become pg_pins and each clocked
output's arc is moved to the pin's own latest (early view: earliest) arrival.
The LEF is OpenROAD's abstract with every occupied layer obstructed, and M6
opened over the reserved stripes.

The top's flow reads a committed copy of these views (``views/kolda_slice/``,
written by ``make -f flow/Makefile slice-views``), not the build's. The top
can then run from synthesis through global routing while the slice's flow
runs, which takes about an hour off a build from a clean checkout. The
slice's sign-off holds each committed view equal to the one its run rebuilds
(its ``[[rebuilt]]`` items), so a top built on views that its slice no longer
gives fails there, and the slice's hand-off gives the same files. The top's
detailed route waits for the slice's detailed route, because the two routers
together would need about 47 GB (up to 12 GB for the slice, 35 GB for the
top); the slice's final stage and views run beside it, and the top's GDS
takes in the slice's.

Floorplan check
---------------

``scripts/check_floorplan.py`` holds a placed database and the flow's
settings to the floorplan and scan targets:

.. code-block:: sh

   openroad -python -exit scripts/check_floorplan.py kolda_slice \
       build/flow/kolda_slice/results/asap7/kolda_slice/base/3_place.odb

It checks the utilization, the macro and blockage keep-outs, the macros'
placement and orientation, the M6 reservation and the free tracks over each
macro's buses, the pin edges and layers, the lane order, the supply pin
layer, the chains (scan flops only, one clock each, balanced, every scan flop
once, no plain flop left, no chain ending on a flop that only feeds another),
and that the flow's top routing layer is the specification's. For the top it
checks the slices' orientations and the channel, the spine macros' setback,
the pin edges, the M6 stripes over the slices and the slices' chains (from
the top's ``scan_in`` ports into the slices, and on from each slice's
``scan_out`` through its spine segment, counted with the slice's 702 flops).
It prints one line a check and ends with ``N passed, N failed``.

The check was seen to fail by naming a wrong target on the command line:
``--pin-edge west`` on the placed slice gives ``FAIL pin edge: 1498 signal
pins, 1498 off the west edge`` and exit status 1. It also failed on a real
fault. On one placement of the top it reported ``FAIL scan chains: 1274 scan
flops in no chain``: the stitcher had looked for the scan muxes of the flops
with an asynchronous reset by their select on the ``scan_en`` port's net,
which global placement had put behind a port buffer, so those flops were left
out of the chains. The stitcher now follows the port's buffers, and the
placement was made again.

CI entry point
--------------

``flow/ci_place.sh`` (``make -f flow/Makefile ci-place``) builds the slice
from a clean folder (``build/flow/ci``) through placement and then fails on an
unconstrained endpoint in the functional mode or as the flow reads the SDC,
on an SDC warning while the constraints are read (a name that matches
nothing), on a macro that is not fixed, lies outside the die, is off the
manufacturing grid or overlaps another, on a placement violation, on a cell
supply pin that is on no net, on ``check_power_grid`` for VDD or VSS, and on
any failure of the floorplan check.

It takes about 9 minutes on 8 threads (529 s in the last run). With
``--reuse`` it runs the checks again on the last placement, and ``KOLDA_SDC``
in the environment then names other constraints. It was seen to fail that way
on ``tests/cases/kolda_slice_unmatched.sdc``, which constrains a port that the
slice does not have: ``CHECK FAIL sdc: a constraint matches nothing`` and
exit status 1.

In shift mode OpenSTA passes no clock through a clock gate whose test enable
is held at 1, so the registers behind the slice's clock gates read as
unconstrained there. The CI step does not check that mode; sign-off times it,
and the flow's reading with ``scan_en`` free covers the same paths at the
core period.
