Integration notes
=================

Kolda-LSU is placed once in each of the chip's 64 shader cores, as one hard
block ``kolda_lsu``. The block holds the spine logic, three SRAM macros and
four instances of the hardened bank slice ``kolda_slice``. It routes signals
on M1 to M7 and uses M8 and M9 for power only, with its supply pins on M9.

The figures below come from the top's final database of release 1.0 (the
fourth routed top of flow commit ecf431d after the ECO's two rounds,
``runs/release_1_0.rst``), or from run ``kolda_lsu_eco_4``, the previous
final database of the same routed top, where a row names it. Both are built
on the slice of run ``kolda_slice_growth_signoff`` (flow commit 19def49,
``runs/kolda_slice_growth_signoff.rst``). The ECO moves no pin, strap or
blockage, so the geometry is the same in both. The slice is signed off
(SIGNOFF PASS); the top's release sign-off is given in the release record, and
the unit's flat timing fails some of its checks (budget manual). The flow
of this commit balances the top's clock again after global routing and in
the ECO, which moves the clock insertion later (the budget manual, "Clock
insertion", gives run ``kolda_lsu_balance_c``'s means). Each figure
names its run or the query that read it. The geometry query is a read-only
OpenROAD session on run ``kolda_lsu_eco_4``'s routed database (the ECO's
third round of that run, the file that its sign-off judged), which lists the die, the pins, the supply
pins and straps, the M6 blockages and the M6 tracks under them. Power and IR
drop rest on the typical-only models of the SRAM macros and are estimates, and
so are timing figures of paths through an SRAM.

Outline
-------

The block is a rectangle with its origin at the lower left corner. The four
slices stand two on each side of the spine, mirrored about the spine and
about the horizontal centre line, with their pin edges facing the spine.

==============================  ================================================
Item                            Value (um)
==============================  ================================================
die                             257.202 x 370.170 (95,208.5 um2)
core                            0.540 to 256.662 in x, 0.540 to 369.630 in y
``u_slice0`` (R0)               0.540 to 68.580 in x, 0.576 to 180.936 in y
``u_slice1`` (MY)               188.622 to 256.662 in x, 0.576 to 180.936 in y
``u_slice2`` (MX)               0.540 to 68.580 in x, 189.072 to 369.432 in y
``u_slice3`` (R180)             188.622 to 256.662 in x, 189.072 to 369.432 in y
spine                           68.580 to 188.622 in x (120.042 wide)
channel between the slice rows  180.936 to 189.072 in y (8.136 high)
==============================  ================================================

The die area is the sign-off figure ``die_area_um2`` of the run, and the
rest comes from the geometry query. The right edge has no pin.

Pins
----

Every signal pin lies on the die's edge, within the spine's width on the
bottom and top edges and within the channel on the left edge. The bottom and
top pins stand on every other track of the vertical layers, clear of the
power straps' columns, and the left pins on M4 and M6 tracks.

==========  ============================================  =====  ==========  ==================
Edge        Ports                                         Pins   Layers      Span along the
                                                                             edge (um)
==========  ============================================  =====  ==========  ==================
bottom      ``req_*``, ``wb_*``, ``clk``, ``rst_n``       2,404  M3, M5, M7  x = 69.584 to
                                                                             187.605
top         ``miss_*``, ``fill_*``, ``scan_in``,          349    M5, M7      x = 69.708 to
            ``scan_out``, ``scan_en``, ``test_mode``                         187.500
left        ``ahb_*``, ``hclk``, ``hresetn``              88     M4, M6      y = 181.260 to
                                                                             188.748
==========  ============================================  =====  ==========  ==================

The order along each edge follows the data flow. The bottom edge holds, from
left to right, lanes 0 to 15, each with its ``req_addr`` (40 bits),
``req_mask``, ``wb_data`` (32 bits) and ``wb_mask`` bits together, then the
other request and writeback fields with ``clk`` (x = 128.556 um, M5) and
``rst_n`` (x = 128.592 um, M7), then lanes 16 to 31. The top edge holds, from
left to right, the miss request port, the fill port, ``scan_en``,
``test_mode``, ``scan_in[0:20]`` and ``scan_out[0:20]``. The left edge holds,
from the bottom up, ``hclk`` (y = 181.260 um, M4), ``hresetn``, the AHB-Lite
controls, ``ahb_haddr``, ``ahb_hwdata`` and ``ahb_hrdata``. The exact place
of every pin is in the block's DEF and GDS.

The request and writeback pins face the register file, the miss and fill
pins the L2 crossbar, and the AHB-Lite pins the fabric, as the specification
places them.

Power grid and supply pins
--------------------------

The chip's grid joins the block on its M9 straps, which are the block's
supply pins. Below them the block has its own M8 and M7 straps, and M7 takes
the slices' M6 supply pins. ``flow/kolda_lsu/pdn.tcl`` builds the grid from
the straps of ``flow/kolda_lsu/grid_plan.tcl``, and the physical design
manual (section "Top power grid") describes it.

=====  ===  ==========  =====  =====  ==============================  ===========================
Layer  Net  Direction   Width  Count  Position (um), n from 0         Extent (um)
=====  ===  ==========  =====  =====  ==============================  ===========================
M9     VSS  vertical    1.6    23     left edge x = 7.740 + 10.8 n    y = 0.531 to 369.639
M9     VDD  vertical    1.6    23     left edge x = 10.940 + 10.8 n   y = 0.531 to 369.639
M8     VSS  horizontal  1.6    34     lower edge y = 7.740 + 10.8 n   x = 2.268 to 251.212
M8     VDD  horizontal  1.6    34     lower edge y = 10.940 + 10.8 n  x = 3.068 to 252.012
M7     VSS  vertical    0.544  24     left edge x = 2.268 + 10.8 n    within y = 6.764 to 365.740
M7     VDD  vertical    0.544  24     left edge x = 3.068 + 10.8 n    within y = 7.148 to 368.940
=====  ===  ==========  =====  =====  ==============================  ===========================

The M9 pin shapes are the M9 straps themselves, 23 for each net, and every
one of them must be joined, because the static IR drop below assumes an ideal
supply on each of them. M8 and M9 repeat at M7's pitch of 10.8 um, each
strap 1.6 um wide with 1.6 um between the VSS and VDD strap of a pair, so a
chip grid on M9 at the same pitch and phase continues the block's. The
figures are from the geometry query. The sign-off check ``grid`` of run
``kolda_lsu_eco_4`` finds both nets fed and no pin or shape cut off.

Power and IR drop
-----------------

Power is measured on the testbench's sustained run (``workload``), in which
8,400 coalesced warps hit back to back at one line a cycle, at the typical
corner with ``clk`` at 1.176 ns and ``hclk`` at 2.5 ns. Apart from the eight
lines loaded at its start, the run holds no misses or fills. The power of the
SRAM macros rests on their typical-only models and on the specification's
figures for IR analysis, and the activity comes from a simulation without cell
delays, so glitch power is left out. The figures are estimates.

==============================================  ==========  ==============================
Part                                            Power (mW)  Run
==============================================  ==========  ==============================
top without the slices: cells, clock tree,      55.4        ``kolda_lsu_routed_3``, whole
tag and lane-group macros                                   sign-off run
one slice                                       37.44       ``kolda_slice_growth_signoff``
unit (spine and four slices)                    204.1       release 1.0, whole
                                                            sign-off run
==============================================  ==========  ==============================

At the typical corner's 0.7 V the unit draws about 293 mA on each rail, and
the chip's 64 units draw about 13.1 W on this workload.

The specification holds the static IR drop within 2.5% of the supply on each
rail, and the plan shares it out as 1.0% within the slice and 1.5% in the
top, since the drops of the two levels add. The slice is analysed with an
ideal supply on its M6 pins, and the top with an ideal supply on its M9 pins
and each slice drawing the power of its own run.

=====  ================  ================  ================  ==============
Rail   Slice             Top               Unit, the sum     Share of 2.5%
=====  ================  ================  ================  ==============
VDD    0.208%, 1.45 mV   1.079%, 7.55 mV   1.287%, 9.00 mV   51%
VSS    0.178%, 1.25 mV   1.171%, 8.20 mV   1.349%, 9.45 mV   54%
=====  ================  ================  ================  ==============

The slice's figures are the sign-off check ``ir`` of run
``kolda_slice_growth_signoff`` (against its 1.0%), and the top's that of run
``kolda_lsu_eco_4`` (against its 1.5%; runs ``kolda_lsu_routed_3`` and
release 1.0 gave the same figures). The top's worst point on VDD lies
in ``u_slice1`` at (222.872, 90.956) um and on VSS in ``u_slice3`` at
(222.872, 279.436) um. The unit's figure is their sum, which is an upper
bound, because the two worst points need not fall on the same place in the
slice. These are estimates, as the power is. The drop in the chip's grid down
to the block's M9 pins is not in them.

Clocks
------

========  ==========  ==================  ===============  ==============  ==========
Clock     Pin         Period              Shift mode       Uncertainty,    Registers
                                                           setup and hold  in the top
========  ==========  ==================  ===============  ==============  ==========
``clk``   bottom, M5  1.176 ns (850 MHz)  10 ns (100 MHz)  35 ps, 8 ps     12,544
``hclk``  left, M4    2.5 ns (400 MHz)    10 ns (100 MHz)  75 ps, 8 ps     66
========  ==========  ==================  ===============  ==============  ==========

The two clocks are asynchronous to each other, and the block makes no
assumption about their phase. Register traffic crosses between them by a
request and acknowledge handshake and single status bits by two-flop
synchronizers, inside the block. ``clk`` also clocks the four slices (2,808
registers each), the tag macros and the lane-group macro. The register
counts are the flip-flops in the run's clock report; sign-off counts 12,741
``clk`` sinks, the 197 lock-up latches of the scan chains among them.

The chip's tree must balance the block's ``clk`` and ``hclk`` pins to the
block's insertion delay, the mean clock arrival at the top's own registers,
because every port budget counts from it. The insertion of each clock at
each corner, and the arrival at each slice's ``clk`` pin, are in one table in
the budget manual, section "Clock insertion", with the run that measured
them (run ``kolda_lsu_eco_4``: 574.6, 439.3 and 360.9 ps for ``clk`` and
157.0, 112.9 and 89.3 ps for ``hclk`` at the slow, typical and fast
corners). The insertion assumes a ``BUFx2_ASAP7_75t_L`` driving each clock
pin; the Liberty models state it without that driver (see "Views").

Resets
------

Both resets are active low. Each resets one clock domain, and each can be
asserted alone while the other domain runs.

============  ==================================  ==============================
Item          ``rst_n``                           ``hresetn``
============  ==================================  ==============================
domain        core (``clk``)                      fabric (``hclk``)
pin           bottom edge, M7                     left edge, M4
assertion     asynchronous                        synchronous to ``hclk``
release       asynchronous, synchronized by a     synchronous to ``hclk``, as
              two-flop synchronizer               AHB-Lite requires
              (``kolda_reset_sync``)
inside        the synchronizer's output resets    the AHB-Lite slave's registers
              the core domain, and each slice     take it directly, with no
              takes a registered copy as a        synchronizer
              synchronous reset, released one
              cycle after the core's
timing        ``set_max_delay`` of one core       input budget of 1.1 ns to
              period, no hold check               ``hclk`` in both modes
in test mode  bypasses the synchronizer and       unchanged
              drives the core registers directly
============  ==================================  ==============================

``rst_n`` alone resets the core domain: the request buffer, every group in
flight, the line CAM, the lane-group slots, the overflow and fill buffers,
the miss request and the counters, and ``CONFIG`` returns to its reset
value. No writeback, miss request or fill credit is given for work in
flight. After the release the tags of all 128 sets are cleared, one set a
cycle. While ``rst_n`` is asserted and until that clear ends, ``req_ready``,
``miss_valid``, ``fill_credit`` and ``wb_valid`` are low, so no port accepts
a transfer. ``req_ready`` then rises (it is high from the 131st rising edge
of ``clk`` after the release, in simulation) and the four fill credits
follow, one a cycle. The L2 end of the miss and fill link must be reset with
``rst_n``: it discards every miss
request taken from the block and every beat not yet sent, and its credit
count restarts at zero, because fill ids are reused after the reset. A
register access to a core-domain register while the core is in reset, or
that is under way when it enters reset, completes with an ERROR response.

``hresetn`` alone resets the AHB-Lite slave. While it is asserted
``ahb_hreadyout`` is high and ``ahb_hresp`` low, and the core's
configuration and traffic run on untouched. A write under way when
``hresetn`` is asserted is performed by the core exactly once or not at all.
The first transfer after the release is served, and the first core-domain
access after it takes up to nine more wait states than an idle one (14 in
all; one more if its address phase is sampled at the first ``hclk`` edge
after the release, which a master reset with ``hresetn`` does not give). ``STATUS`` is valid from the fourth ``hclk`` cycle after the release.

The interface specification (section "Resets") states both behaviours in
full, and the microarchitecture manual (section "Reset") the sequence. The
testbench's runs ``core_reset`` and ``fabric_reset`` assert each reset alone in
mid-traffic, with an access in the first cycle after it ends, and
``reset_phases`` sweeps each assertion across register transfers. The
sign-off of run ``kolda_lsu_eco_4`` passes all three on the final netlist
(check ``gatesim``).

Scan
----

Full scan covers every register except the two flops of the reset
synchronizer. Each clock has its own chains, and no chain mixes clocks.
Chains 0 to 15 begin in the slices (chain 4k + j is chain j of
``u_slice``\ k): the top's ``scan_in`` port reaches the slice's pin through a
port buffer, and the slice's ``scan_out`` pin feeds a segment of spine
``clk`` flops through a lock-up latch beside the pin, whose last flop drives
the top's ``scan_out`` port. Chains 16 to 19 are the spine's own ``clk``
chains and chain 20 is the ``hclk`` chain. Hops between clock branches go
through lock-up latches (``DLLx1``); the physical design manual (section
"Scan") gives the order.

==========  ======================  =====  =====  =======  ======================
Chains      Level                   Clock  Flops  Inverts  Run
==========  ======================  =====  =====  =======  ======================
0 to 13     slice (702) and spine   clk    1,189  yes      ``kolda_lsu_routed_4``
            segment (487)
14, 15      slice (702) and spine   clk    1,188  no       ``kolda_lsu_routed_4``
            segment (486)
16 to 19    spine                   clk    1,188  no       ``kolda_lsu_routed_4``
20          spine                   hclk   66     no       ``kolda_lsu_routed_4``
==========  ======================  =====  =====  =======  ======================

A pattern takes 1,189 shift cycles. The lengths were traced on the fourth
routed top by the scan shift check (``tests/scan/run.sh kolda_lsu``), which
follows each chain from ``scan_in`` to ``scan_out`` through the routed
netlists of the top and the slice, its buffers, delay cells and lock-up
latches, and passes on all 21 chains (``runs/kolda_lsu_routed_4.rst``).
Every scan flop has an inverting output and the latches do not invert, so a
chain of odd length inverts from its ``scan_in`` to its ``scan_out``.

=============  ==================================================
Signal         Use
=============  ==================================================
``scan_en``    high in shift: each scan flop takes its chain
               input and each clock gate is held open
``test_mode``  high in shift: the reset synchronizer is bypassed,
               so that ``rst_n`` is controllable
``scan_in``,   21 chain inputs and outputs, 4 ns from outside in
``scan_out``   shift mode (budget manual)
``clk``,       the shift clocks, both 100 MHz in shift mode, with
``hclk``       chains 0 to 19 on ``clk`` and chain 20 on ``hclk``
=============  ==================================================

``scan_en`` and ``test_mode`` are held low in functional operation. In shift
mode the top's sign-off shows +4,554.9 ps of setup at the slow corner and
+5.1 ps of hold at the fast corner (release 1.0).

Texture bus tracks
------------------

A third of the M6 tracks over the block is left to the core's
texture-to-register-file buses, which cross the block horizontally. The top
reserves them by 62 routing blockages, one on each of the slices' 31 open
M6 stripes in each row. Each blockage runs the whole width of the die
(x = 0 to 257.202 um), so the stripes continue across the spine, and each
holds 31 M6 tracks (1,922 of the block's 5,783 M6 tracks, 33.2%).

==================================  ======  =============================  ===========  ======
Row                                 Blocks  Lower edge of stripe j (um)    Height (um)  Tracks
==================================  ======  =============================  ===========  ======
lower (``u_slice0``, ``u_slice1``)  31      3.388 + 5.76 j, j = 0 to 30    1.952        31
upper (``u_slice2``, ``u_slice3``)  31      191.868 + 5.76 j, j = 0 to 30  1.952        31
==================================  ======  =============================  ===========  ======

Within a stripe, track k (k = 0 to 30) has its centre 0.016 + 0.064 k um
above the stripe's lower edge. The upper row is not on the lower row's
period but 4.16 um off it. The channel between the rows
(y = 180.936 to 189.072 um) holds no stripe. Its 126 M6 tracks are the
top's, and the AHB-Lite pins on M6 stand on them.

On run ``kolda_lsu_eco_4`` the layout check finds no signal wire of the
top in the 62 stripes and no M6 strap of the top inside one
(``runs/kolda_lsu_eco_4.rst``), and on run ``kolda_slice_growth_signoff``
no wire of the slice in its 31 stripes, which hold 961 of its 2,817 M6
tracks (``runs/kolda_slice_growth_signoff.rst``). The stripe positions and
track counts are from the geometry query, and the physical design manual
(section "M6 reservation") derives the period.

Views
-----

Each level is handed over as GDS, abstract (LEF), Liberty at the slow, typical
and fast corners (each with a ``_min`` file of the early clock-to-output
arcs, read with ``read_liberty -min``), netlist, SPEF for each corner, SDC for
each mode and corner (see "Constraints") and the mean clock arrival at the
level's registers, written by ``make handoff`` into ``build/handoff/LEVEL/`` from the final database of each
level: the slice's routed database
(``build/flow/kolda_slice/results/asap7/kolda_slice/base/``) and the top's
database after the ECO's closing step
(``build/flow/kolda_lsu/results/asap7/kolda_lsu/eco_swap/``; the ECO has two
routed rounds and a closing step of threshold swaps, a repeater and delay
cells at the slices' outputs; the physical manual, "ECO closing step").
``make signoff``
calls it. The budgets and the pin order are in the budget manual, and the
hand-off's run record (``runs/handoff_views.rst``) says how each view is
written.

What the views have been checked against, in runs
``kolda_slice_growth_signoff`` and ``kolda_lsu_eco_4``:

==============  ===================================  ====================================
View            Slice (``kolda_slice``)              Top (``kolda_lsu``)
==============  ===================================  ====================================
GDS             sign-off drc and lvs, and the top's  sign-off drc and lvs
                check ``levels`` finds that run on
                this file
abstract (LEF)  top sign-off, ``macros``: no         view check below
                difference from the LEF that the
                top was made with; view check below
Liberty (slow,  top sign-off, ``macros``: pins as    view check below
typical, fast)  in the LEF; view check below
netlist         read by the flat timing run          sign-off ``equiv`` against the
                                                     synthesized netlist, ``gatesim``;
                                                     read by the flat timing run
SPEF            read by the flat timing run          read by the flat timing run
                                                     (sign-off extracts its own)
SDC             the project's constraints:           the project's constraints:
                slice sign-off, ``sdc``              top sign-off, ``sdc``
==============  ===================================  ====================================

The view check (``scripts/check_views.py``, run by ``make handoff``) reads the
handed-over views back in fresh openroad and sta sessions with the platform,
as chip integration reads them. On the views of run ``kolda_lsu_eco_4`` it
passed 13 of 13 items at each level, as it did on those of release 1.0:

==========================  ==================================  ==================================
Check                       Slice                               Top
==========================  ==================================  ==================================
files                       18 of 18                            18 of 18
LEF pins against netlist    1,498 and 1,498, same names and     2,841 and 2,841, same names and
ports                       directions                          directions
Liberty pins, six files     1,498 in each                       2,841 in each
M6 tracks open in the LEF   961 of 2,817, as the layout check   1,922 of 5,783, as the layout check
                            finds free                          finds free
model against the routed    1,496 ports, largest difference     2,810 ports (2,809 for hold),
level, slow and fast,       0.00 ps                             largest difference 0.00 ps
setup and hold
clock insertion (mean       ``clk`` 273.2, 204.2, 164.8         ``clk`` 566.4, 433.7, 356.8;
register arrival), slow,                                        ``hclk`` 98.0, 80.4, 69.3
typical, fast (ps)
==========================  ==================================  ==================================

The check fails on a hand-off folder whose LEF has lost a pin
(``tests/cases/view_faults.py``). The typical corner's model is written but
not timed against the routed level.

The slice's views that the top's flow reads and those handed over are one
set. ``flow/handoff/views.tcl`` writes them from the slice's routed database
(``make -f flow/Makefile slice-abstract``, into
``build/flow/kolda_slice/views/``), ``make -f flow/Makefile slice-views``
commits them under ``views/kolda_slice/``, and the hand-off copies them. The
top of run ``kolda_lsu_balance_c`` was built on earlier slice views, which
gave the supply pins as plain inputs and read the outputs 9 ps late. The flat
timing run, which reads the slice's netlist and SPEF, covers the difference.

Constraints
-----------

The constraints of each level are handed over as one SDC file for each mode
and corner, ``LEVEL.MODE.CORNER.sdc`` (for example
``kolda_lsu.func.slow.sdc``), six files at each level. Each file reads in a
bare timer with the level's handed-over netlist, the SPEF of the same corner
and the Liberty of that corner: the ASAP7 cells, the SRAM macros and, at the
top, the slice's ``kolda_slice_CORNER.lib``. It needs no script or procedure
of its own. Times are in picoseconds and loads in femtofarads, as the file's
``set_units`` line states.

==========  ==============================  ======================================
Mode        Clocks (ps)                     Case analysis
==========  ==============================  ======================================
``func``    ``clk`` 1,176, ``hclk`` 2,500   ``scan_en`` 0, and ``test_mode`` 0 at
                                            the top
``shift``   ``clk`` and ``hclk`` 10,000     ``scan_en`` 1, and ``test_mode`` 1 at
                                            the top
==========  ==============================  ======================================

``hclk`` exists at the top only. Each file holds the clocks, propagated, with
their uncertainty, the derates, the case analysis, a ``BUFx2_ASAP7_75t_L``
driving every input and 3 fF on every output, the port delays and the
exceptions. The port budgets count from the mean clock arrival at the level's
registers. In the files this arrival is a reference pin, the clock pin of the
register whose arrival at that corner lies nearest the mean. The slice's
files of one mode differ between corners in that pin alone. Every exception (false path,
maximum delay, case analysis and derate on a library cell) has its reason in
a comment right above it, taken from the project's constraints, whose
comments also label the other groups.

Sign-off, the generator below and the view check read the clock gates
(``ICGx*``) of the kit's sequential Liberty without the ``when`` condition on their ``CLK`` to
``GCLK`` arcs. With that condition and ``scan_en`` held high, OpenSTA finds
no clock at the gates' outputs, so in shift mode the registers behind a
clock gate would be left unclocked. A chip team that times the block in
shift mode with OpenSTA must read the gates the same way.

``make handoff`` writes the files with ``flow/handoff/sdc.tcl``, in one
OpenROAD session for each level, mode and corner, as sign-off reads the
constraints: the level's routed database, the corner's Liberty, the handed-over
SPEF of the corner, clocks propagated, then the project's mode file
(``constraints/LEVEL.MODE.sdc``) with sign-off's procedure for the reference
register. Each SDC command of the mode file is recorded with the file and
line that call it, and the lines that ``write_sdc`` gives after it are its
own. The handed file is then arranged as the project's file, with the comment
block above each call. The generator stops when an exception has no comment
above it. Given ``tests/cases/kolda_slice_reasonless.func.sdc`` as its mode
file (``KOLDA_MODE_SDC``), whose false path is parted from its comment by a
blank line, it stops with::

    handoff sdc: exceptions without a written reason above them: set_false_path at kolda_slice_reasonless.func.sdc line 5

The view check reads each file in a bare ``sta`` session. It fails on a file that sources another file, calls a
procedure of sign-off's (``at_mean_arrival``, ``mean_clock_arrival``), reads a
Tcl variable, runs a command other than SDC's or leaves an exception without
a comment above it, and on any warning while the file is read. It then takes
each endpoint's worst path, as sign-off does, and compares the paths that
start at an input port or end at an output port with those of the level's
sign-off run, endpoint by endpoint and as the worst slack of each kind, setup
and hold, within 1% or 5 ps. It also requires the reference pin of each clock
to be the one that sign-off chose. Sign-off's figures are read from its
timing facts, ``OUT/timing/MODE/CORNER/sta.tsv`` (corners ``SS``, ``TT`` and
``FF``), in the level's sign-off folder, ``build/signoff/LEVEL`` by default
(``SIGNOFF_DIR``, or ``SIGNOFF_kolda_slice`` and ``SIGNOFF_kolda_lsu``, of
``flow/handoff/handoff.mk``). The slow and fast corners must be there. The
typical corner is compared where sign-off timed it, and otherwise read and
timed only, which the check's line says.

The slice's files were checked against a sign-off timing run of the slice
(``signoff run signoff/kolda_slice.toml --only timing``) on the same routed
database. All 19 items passed, and at every mode and corner each of the
3,026 port paths had the same slack as in sign-off (largest difference
0.00 ps) and the reference pin was sign-off's:

======  ======  ============  ============  ============  ============
Mode    Corner  Setup from    Setup to      Hold from     Hold to
                inputs (ps)   outputs (ps)  inputs (ps)   outputs (ps)
======  ======  ============  ============  ============  ============
func    slow    6.8           182.8         36.0          43.7
func    typ     93.8          226.4         21.8          20.3
func    fast    138.3         250.5         9.3           5.3
shift   slow    2,654.0       2,830.0       36.0          43.7
shift   typ     2,741.0       2,873.6       21.8          20.3
shift   fast    2,785.5       2,897.7       9.3           5.3
======  ======  ============  ============  ============  ============

The top's files have not been checked against a sign-off run, since no routed
top was at hand. On a clock tree database of the top, with estimated
parasitics in place of the SPEF and the kit's clock gates as they are, the
generator wrote all six files, and at each mode and corner the worst port
slacks with them were the same as with the project's mode file in the same
session. With the clock gates read without their condition, it has run on the
top's placed database only.

The check fails on a handed file that still sources sign-off's procedures
(``tests/cases/kolda_slice.func.slow.sourced.sdc``). With a copy of the
slice's hand-off folder in which that file replaces
``kolda_slice.func.slow.sdc``, ``check_views.py`` ends with exit status 1::

    FAIL SDC func slow: kolda_slice.func.slow.sdc does not stand alone: 6 faults, first line 3 calls source
    views: 18 passed, 1 failed

The check of one level runs in a flow session of that level, with the
folder's path in ``KOLDA_HANDOFF_OUT``::

    make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/kolda_slice/config.mk WORK_HOME=SCRATCH \
        KOLDA_HANDOFF_OUT=FOLDER KOLDA_HANDOFF_ODB=ROUTED_ODB KOLDA_SIGNOFF_DIR=build/signoff/kolda_slice \
        RUN_SCRIPT=$PWD/scripts/check_views.py RUN_LOG_NAME_STEM=check_views run
