Layout, four-state and scan shift checks
========================================

The sign-off command does not measure every target of the specification.
Three of the project's own scripts cover the rest: a layout check of the
placed and routed databases of both levels, a four-state simulation of the
RTL in Icarus, which shows that no control output is unknown after reset,
and a scan shift simulation of a placed or routed netlist through every
chain. Each script exits non-zero on any failure, including a missing tool
or file, a database that cannot be read, a netlist or RTL that does not
compile, and a run that ends without a verdict.

Layout check
------------

``scripts/check_floorplan.py`` reads one database of either level in
OpenROAD's Python and prints one line a check, ``PASS`` or ``FAIL`` with its
figures, then ``floorplan: N passed, N failed``. CI runs it on the placed
slice (``flow/ci_place.sh``). With ``--routed`` it adds the checks that only
a routed database can answer:

.. code-block:: sh

   openroad -python -exit scripts/check_floorplan.py kolda_slice 3_place.odb
   openroad -python -exit scripts/check_floorplan.py --routed kolda_slice 6_final.odb
   openroad -python -exit scripts/check_floorplan.py --routed kolda_lsu 6_final.odb

=======================  ============  ======================================================
Check                    Level         Rule
=======================  ============  ======================================================
utilization              both          slice at most 46% (placed only), top at most 70%
utilization as planned   slice,        within one point of 46% (45% to 47%), in place of
                         routed        the placed rule
SLVT share               both, routed  at most 25% of the logic cells, by count and by area
M6 reservation           slice         stripes across the die over at least a third of the
                                       M6 tracks (the count divided by three, rounded
                                       down), no supply strap in them, 128 free tracks over
                                       each macro bus
M6 stripes               top           at least a third of the M6 tracks over each slice
                                       reserved, counted as for the slice, no strap of the
                                       top in a stripe, none over a slice off the slice's
                                       own supply pins
M6 stripes free of       both, routed  no signal wire or via landing of the level's own
wires                                  routing on M6 inside a stripe
routing present          both, routed  every signal net with two or more pins has wires
pin edge                 slice         every signal pin on the east (spine) edge, on M4 or
                                       M6, lanes in order
pin edges                top           ``req_``, ``wb_``, ``clk``, ``rst_n`` bottom, within
                                       the spine and on M3, M5 or M7; ``miss_``, ``fill_``,
                                       scan and ``test_mode`` top; ``ahb_``, ``hclk``,
                                       ``hresetn`` left
macro placement          slice         two rows of two data macros flush with the outer and
                                       the lower or upper core edge, lower row MY, upper row
                                       R180, pins on the east side
slice placement          top           ``u_slice0`` R0, ``u_slice1`` MY, ``u_slice2`` MX,
                                       ``u_slice3`` R180, flush with the side edges, channel
                                       at most 10 um
pin order                both, routed  every signal pin on the edge, layer and offset of the
                                       committed pin order (``pins/LEVEL.pins``)
keep-outs, scan chains,  both          as the physical design manual gives them
routing layers
=======================  ============  ======================================================

Utilization is measured as the plan defines it: the area of the standard
cells with taps, buffers and clock tree over the core area less the
footprints of the macros (at the top, of the slices and the spine's macros).
Fillers and decaps (``CORE_SPACER`` in the kit's LEF) are not counted. The
blockage between the slice's macro columns is part of the core. Only the
routed slice is held to 46% itself, because the clock tree and the repair
buffers are missing before routing and the placed figure is lower.

The SLVT share counts the cells whose master ends in ``_SL`` among the logic
cells, which are the standard cells without taps, fillers and decaps. Both
the count and the area are held to 25%, so the larger of the two decides.
At the top only the spine's cells are counted, since each slice is checked
on its own database.

The reserved stripes are the M6 routing obstructions that cross the whole
die. Each M6 segment of a signal net and the M6 part of each via to M5 or M7
is compared with them, so a wire that touches a stripe fails even where the
router would have been allowed there. At the top the whole width is held,
because the core's texture buses cross the spine as well as the slices. The
first offending shape is printed with its net, its position and the slice
it lies over.

A missing or empty file fails as ``FAIL database``. A check that raises an
error fails under its own name with ``could not be evaluated``, so that a
section never passes by being skipped. An odb error aborts OpenROAD instead
of raising, so the checks run in a child process, and an abort is printed as
``FAIL check_floorplan: openroad stopped by signal 6`` with exit status 1.

Bad inputs
~~~~~~~~~~

``tests/cases/floorplan_faults.py`` writes copies of a database with one
fault each, under any folder it is given (``build/own_checks/bad``). The
routed databases did not exist yet, so the faults were planted in the old
slice run's global-route database (``5_1_grt.odb``) and in a top database
after clock tree synthesis. Both carry no detailed wires, so every
``--routed`` run below also prints ``FAIL routing present``, which is the
expected result for such a database and is left out of the table.

.. code-block:: sh

   openroad -python -exit tests/cases/floorplan_faults.py kolda_slice SLICE_ODB build/own_checks/bad/slice
   openroad -python -exit scripts/check_floorplan.py --routed kolda_slice build/own_checks/bad/slice/kolda_slice_stripe_wire.odb

================  ==========================================  ==========================================
Fault             Change                                      Line printed (exit status 1 in every run)
================  ==========================================  ==========================================
turned_macro      slice: ``u_data.u_row0_high.u_macro``       ``FAIL macro placement: ... has pins off
                  turned from MY to R0                        its east side; ... 1 macros flush with the
                                                              outer core edge, not 2``
turned_macro      top: ``u_slice1`` turned from MY to R0      ``FAIL slice placement: u_slice1 is R0,
                                                              not MY; slices not flush with the side
                                                              edges of the core``
moved_pin         slice: ``rsp_data[0]`` moved to the north   ``FAIL pin edge: 1498 signal pins, 1 off
                  edge                                        the east edge, first rsp_data[0]`` and
                                                              ``FAIL lane order``
moved_pin         top: ``ahb_hsel`` moved to the bottom edge  ``FAIL pin edges: 1 pins misplaced, first
                                                              ahb_hsel on the bottom edge, not the
                                                              left``
stripe_wire       slice: a 1 um M6 wire of ``_00000_`` in     ``FAIL M6 stripes free of wires: 1 M6 wire
                  the middle stripe                           shapes in 31 reserved stripes, first of
                                                              _00000_ at (16.994, 88.540) um``
stripe_wire       top: a 1 um M6 wire of ``net20119`` in the  ``FAIL M6 stripes free of wires: 1 M6 wire
                  middle stripe                               shapes in 62 reserved stripes, first of
                                                              net20119 over u_slice2 at (56.846,
                                                              188.124) um``
(by hand)         slice: an M5 wire ending in a via to M6     ``FAIL M6 stripes free of wires: 1 M6 wire
                  inside a stripe                             shapes in 31 reserved stripes, first of
                                                              _00005_ at (19.977, 59.740) um``
slvt_cells        slice: every third LVT cell swapped to      ``FAIL SLVT share: 7347 of 21935 logic
                  SLVT (7,295 cells)                          cells (33.49%), 935.0 of 2794.2 um2
                                                              (33.46%), at most 25% each``
slvt_cells        top: the same (19,952 cells)                ``FAIL SLVT share: 20459 of 61672 logic
                                                              cells (33.17%), 3206.0 of 9565.9 um2
                                                              (33.52%), at most 25% each``
wrong_outline     slice: die and core 44.01 um taller         ``FAIL utilization as planned: 31.17% of
                                                              9117 um2, target 46% within 1 point``
(file)            a missing database                          ``FAIL database: ... is missing or
                                                              empty``
(file)            the first 100 kB of a database, and a text  ``FAIL check_floorplan: openroad stopped
                  file                                        by signal 6 on an odb error``
================  ==========================================  ==========================================

The old slice run predates the move of the macro rows back to the core
edges, so its databases also fail ``macro placement`` (``flush with neither
core edge``) with or without a planted fault. The turned macro adds the two
faults quoted above. The taller outline also leaves the upper macros off the
core edge.

Hand-off views check
--------------------

``scripts/check_views.py`` reads the views that ``make handoff`` writes for
each level (``build/handoff/LEVEL/``) as chip integration would, in fresh
openroad and sta sessions with the platform. The LEF's pins, the pins of the
six Liberty files (slow, typical and fast, each with its early companion) and
the netlist's ports must be the same set with the same directions. The M6
tracks that the LEF leaves open must be those that the layout check finds
reserved and free. The Liberty model alone, timed at its ports in a wrapper
netlist, must agree with the routed level's own timing at those ports within
1% or 5 ps, at the slow and fast corners. ``tests/cases/view_faults.py``
drops a pin from a view, and the check then fails (``runs/handoff_views.rst``).
Each handed constraint file (``LEVEL.MODE.CORNER.sdc``) must stand alone: no
``source``, no call of a helper procedure, no Tcl variable, and a comment above
every exception. It is read in a bare sta session with the handed netlist,
SPEF and Liberty, and its worst port slacks, path by path, must agree with
those of the level's sign-off run in that mode and corner within the same
tolerance, with the same reference pins
(``tests/cases/kolda_slice.func.slow.sourced.sdc`` fails it; the integration
manual, "Constraints").
``scripts/pin_order.py`` writes the pin order files from a routed database,
and ``tests/cases/pin_order_faults.py`` moves a pin, which the layout check's
pin order item then fails.

Four-state reset check
----------------------

``tests/four_state/run.sh`` compiles the files listed under ``files`` in the
design description of each level, with the macro and clock-gate models of
``sim/models``, in Icarus (``iverilog -g2012``). Every register starts
unknown. Each level is simulated twice, once with each clock-gate model
described below (``open`` and ``closed``), and both must pass. The testbench
drives both clocks at their functional periods, holds every other input at a
fixed idle value (no request, no fill, no AHB-Lite
transfer, ``miss_ready`` high, ``scan_en`` and ``test_mode`` low) and holds
the resets low, then releases them and samples every output at the falling
edge of its clock.

======================  ==========================================================
Level                   Sequence
======================  ==========================================================
``kolda_lsu``           ``rst_n`` low for 10 cycles of ``clk`` and released
                        0.3 ns after a rising edge. ``hresetn`` low for
                        6 cycles of ``hclk`` and released just after a rising
                        edge. 400 cycles of ``clk`` are checked after the
                        release, which covers the synchronizer and the
                        128-cycle tag clear.
``kolda_slice``         ``rst_n`` low for 6 cycles and released after a rising
                        edge, as the spine's registered copy is. 100 cycles
                        are checked after the release.
======================  ==========================================================

The first three samples of ``clk`` and the first two of ``hclk`` are not
judged, so that the first edges of reset may still show the values of
power-up.

======================================================  =========================
Output                                                  Rule
======================================================  =========================
``req_ready``, ``wb_valid``, ``miss_valid``,            0 or 1 in every cycle
``fill_credit``, every bit of ``scan_out``
``ahb_hreadyout``, ``ahb_hresp``                        1 and 0 in every cycle of
                                                        ``hclk``, as no transfer
                                                        is made
``wb_data``, ``wb_mask``, ``wb_warp``, ``wb_reg``       zero while ``wb_valid`` is
                                                        low
``req_ready``, ``fill_credit``                          low while ``rst_n`` is low
``wb_valid``, ``miss_valid``                            never high, as no request
                                                        is made
``req_ready``                                           high at least once within
                                                        the window, so that the
                                                        window is known to reach
                                                        past the tag clear
``rsp_data`` (slice)                                    zero in every cycle after
                                                        the release
======================================================  =========================

``miss_addr``, ``miss_id`` and ``ahb_hrdata`` have no specified value while no
miss request or read is made. The bench counts the cycles in which they are
unknown and prints the count, but does not fail on it.

The script takes another RTL directory in place of ``rtl/`` as its argument,
which is how the failing case below was run:

.. code-block:: sh

   tests/four_state/run.sh                # rtl/
   tests/four_state/run.sh build/some_rtl # a copy with the same layout

Clock gates need two runs. In the gate model of ``sim/models`` an unknown
enable gives an unknown gated clock, and Icarus treats a change from 0 to X
as a rising edge, so a register behind such a gate loads although in silicon
it might not. The ``closed`` run replaces that model with
``tests/four_state/clock_gate_closed.sv``, in which an unknown enable gives
no pulse at all. Because a gate that powers up with an unknown enable can do
either, a register that is cleared only by such an edge fails the ``closed``
run. The slice's output register is an example. Its gate is enabled by
``lane_valid | output_held``, and ``output_held`` is set in reset so that
the first cycle of reset loads zeros. Without that reset the enable is
unknown for the first two edges and then low, and ``rsp_data`` keeps its
power-up value.

The bad input for this case is
``tests/cases/four_state_output_held_reset.patch``, which removes that
reset. It is applied to a copy of ``rtl/``, and ``FOUR_STATE_BUILD`` keeps
the run's files apart from the check's own:

.. code-block:: sh

   mkdir -p CASE && cp -r rtl CASE/ && patch -d CASE -p1 < tests/cases/four_state_output_held_reset.patch
   FOUR_STATE_BUILD=CASE/build tests/four_state/run.sh CASE/rtl

Both ``open`` runs pass on that copy, as the check did before it had the
``closed`` runs. Both ``closed`` runs fail, the slice with ``rsp_data``
unknown in all 100 cycles after the release and the top with ``wb_data``
unknown while ``wb_valid`` is low from the first judged cycle on (407
errors), and the script exits with status 1. On ``rtl/`` all four runs pass
in 3.5 s.

Scan lock-up check
------------------

``tests/scan/lockup_check.tcl`` (``KOLDA_CHECK_ODB`` names the database) reads a
top with its tree built and traces every scan input back to the flop that
launches into it, through buffers, inverters and lock-up latches. Each flop's
branch is the first clock gate, trunk tap, slice or SRAM feed or clock port
above its clock pin. A hop between two branches must pass a lock-up latch,
and the latch must be clocked from the launching flop's branch; an unknown
driver of a scan input or a missing file also fails. On the global route of
run ``kolda_lsu_settle_1`` it counted 12,587 hops, 12,146 inside a branch
and 441 through a latch, and passed. ``tests/cases/lockup_bypass.tcl`` takes
the first tree step latch out of a copy of a database. On a trial global
route of the same tree step (438 latched hops, passing) the copy failed with
one hop between a gate and its clone (``g_command[3].u_command.u_fill_gate``),
exit status 1.

Scan shift check
----------------

``tests/scan/run.sh LEVEL ODB`` writes the netlist of a placed or routed
database with ``openroad`` (``read_db``, then ``write_verilog``), or takes a
netlist directly when the second argument ends in ``.v``. A top-level run
also needs the slice's database or netlist as a third argument, since
chains 0 to 15 pass through the slice instances.

``tests/scan/scan_chains.py`` traces every chain in the netlist from
``scan_in[k]`` to ``scan_out[k]``. It follows the scan input of each SDFH
flop, the scan mux (AO22 with ``scan_en`` on B2) in front of each flop with
an asynchronous reset, buffers, inverters and lock-up latches (``DLLx1``),
and the chain pins of slice instances, also where a port buffer stands in
front of them. A chain of the top can pass through a slice and go on through
the spine's flops. Every flop is counted as inverting, because the SDFH and
DFFASRHQN cells have only a QN output, and every inverter on the path adds
one more inversion. A lock-up latch neither inverts nor adds a shift cycle.
The trace must reach ``scan_out[k]`` along one path. The lengths are
compared with the lines that the stitcher writes to the log of the placement
step that ran it (``scan: chain 0 on clk, 702 flops``), which the script
finds beside the database, or which ``SCAN_REPORT`` names. At the top such a
line counts the top's own flops of the chain, and for a chain through a
slice it also gives the slice's flops ahead of them (``487 flops after
u_slice0 scan_out[0] (702 flops)``), which must match the slice's part of
the trace. A chain whose trace breaks is still simulated, with the reported
length.

The testbench is generated from the netlist's ports. It sets ``test_mode``,
``scan_en``, ``rst_n`` and ``hresetn`` high and every other input low, and
runs ``clk`` and ``hclk`` at 100 MHz. Every chain receives the same
stimulus: 0011 repeated, except for bits 16 to 27, which are zero but for a
lone one at bit 20. The bench drives ``scan_in`` at the falling edge and
samples ``scan_out`` at the falling edge. For a chain of length L, the bit
sampled in cycle c must equal the bit driven in cycle c - L, inverted when
the chain inverts, for the 40 cycles from L on. By then each of those bits
has passed every flop of the chain. A chain that is one to three flops too
long or too short, or that has the wrong polarity, breaks the 0011 pattern.
A chain off by a multiple of four moves the lone one, and a broken chain
shows a constant or unknown value.

The chains are shared out among four simulations (``SCAN_GROUPS``), which
run side by side. A top chain that passes through a slice goes with the
slice's chain of that number, so chains k, k + 4, k + 8 and k + 12 run
together with the slice's chain k in all four instances, and the spine's
chains are added to the least loaded group. Each simulation is given the
netlist less what its chains do not use. From the chains' flops and slice
instances and from their ``scan_out`` bits the script follows the drivers
back and keeps what it reaches. It does not follow the D input of the SDFH
flops, the enable of the clock gates, the functional inputs of the slice
instances and the A1 input of each scan mux whose A2 is ``scan_en``
inverted, and ties those inputs low. In shift mode a correct netlist ignores
them. A flop whose SE is not on ``scan_en`` loads the low D and a clock gate
whose test enable is not on ``scan_en`` stops its clock, so both still fail.
The other chains' flops, the macros and the rest of the logic are dropped (on
the placed top, 4,361 to 7,792 of 63,150 instances and 732 to 736 of each
slice's 18,757). ``SCAN_FULL=1`` simulates the whole netlist in one run
instead. A chain whose trace breaks is simulated with what the trace and its
``scan_out`` bit reach, and fails.

The cells are simulated with the platform's own models
(``platforms/asap7/verilog/stdcell``), which exist only in the RVT flavour.
The script writes a copy of them under the LVT and SLVT names that the
netlist uses, with each primitive defined once. The timing section of each
model is left out: the specify block, which Icarus ignores, and the gates of
the flops that only feed its conditions, which Icarus would evaluate on every
input change. Each delayed input of the timing checks is tied to its pin,
as Icarus does when it skips the specify block. The simulation is zero-delay.
The clock-gate cell and the macros come from ``sim/models``.

.. code-block:: sh

   tests/scan/run.sh kolda_slice build/flow/kolda_slice/results/asap7/kolda_slice/base/6_final.odb
   tests/scan/run.sh kolda_lsu TOP_ODB SLICE_ODB

``SCAN_BUILD`` names another work folder than ``build/scan/LEVEL``, so that
two runs of one level can go side by side. The simulation is stopped after
30 minutes and then fails.

The hand-made netlist in ``tests/cases/scan_tiny_lsu.v`` and
``tests/cases/scan_tiny_slice.v`` has the same port names as the two levels
and five short chains, in modules of its own (``scan_tiny_lsu`` and
``scan_tiny_slice``), which ``SCAN_MODULE`` names to the script. It covers a
chain on ``hclk``, a flop with an asynchronous reset and its scan mux, an
inverter in a chain, a clock gate in a few flops, a chain that runs through
a slice and on through two flops of the top, and a lock-up latch behind the
slice and another between the two flops, which are on different branches of
``clk``.

.. code-block:: sh

   SCAN_MODULE=scan_tiny_lsu tests/scan/run.sh kolda_lsu tests/cases/scan_tiny_lsu.v tests/cases/scan_tiny_slice.v

Both clocks run in phase in shift mode, so the simulation does not show that
no chain mixes ``clk`` and ``hclk`` flops. The stitcher groups flops by
clock, and the layout check traces each chain's clock again.

``tests/cases/scan_cut.py NETLIST OUT INSTANCE.PIN...`` copies a netlist with
the named pins tied low, which cuts a chain there. The failing cases below
were made with it. With ``INSTANCE.PIN:PIN`` it swaps two pins' connections
instead, which a correct check must accept where the pins are equivalent.

Results
-------

The signed-off slice (run ``kolda_slice_signoff_pass`` of the run table,
31 reserved tracks in every 90 and 25% growth in its floorplan) was checked
last, with the same commands:

=============================  ==================================================
Check                          Result on the signed-off slice's ``6_final.odb``
=============================  ==================================================
layout, ``--routed``           fail: ``utilization as planned`` 44.29% of
                               6,398 um2, against 46% within one point; pass:
                               961 of 2,817 M6 tracks reserved (at least 939),
                               no M6 wire in the 31 stripes, all 22,487 signal
                               nets routed, SLVT 62 of 21,686 cells (0.29%) and
                               0.31% of the area, pins, macros and chains
scan shift                     pass, 4 chains of 702 flops
four-state                     pass at both levels on the frozen RTL
=============================  ==================================================

The other runs in the table are the first routed slice, whose
``6_final.odb`` was written at 20:49, and the top placement of 19:53. The
old slice run is an earlier run that reached global routing, with its macro
rows off the core edges.

=============================  ===================================  ==================================
Run                            Input                                Result
=============================  ===================================  ==================================
layout, ``kolda_slice``        CI placement ``3_place.odb``         pass, 21 checks, utilization
                                                                    39.5% of 6,170 um2
layout, ``kolda_slice``,       old slice run's ``5_1_grt.odb``      ``utilization as planned`` 46.06%,
``--routed``                                                        SLVT 52 of 21,935 cells (0.24%)
                                                                    and 0.28% of the area, no wire in
                                                                    31 stripes; fails ``routing
                                                                    present`` (no detailed wires) and
                                                                    ``macro placement`` (old rows)
layout, ``kolda_slice``,       present slice run's ``6_final.odb``  fail: ``utilization as planned``
``--routed``                   and ``5_2_route.odb`` (core eight    47.17% of 6,170 um2, ``M6
                               rows inside the die at the bottom    reservation`` 930 of 2,817 tracks
                               and top)                             (33.0%), at least 939; pass: all
                                                                    23,606 signal nets routed, no M6
                                                                    wire in the 31 stripes, SLVT 71 of
                                                                    22,818 cells (0.31%) and 0.32% of
                                                                    the area, every placed check
layout, bad inputs on the      the five faults of the table above,  fail on each fault's own check, as
routed slice                   planted in both                      on the old run, besides the two
                                                                    misses above; the SLVT swap gives
                                                                    33.54% by count and 33.58% by area
                                                                    and the stripe wire ``first of
                                                                    _00000_ at (16.994, 90.140) um``
layout, ``kolda_lsu``          present top run's ``3_place.odb``    fail: ``M6 stripes``, each slice
                                                                    930 of 2,817 tracks reserved, not
                                                                    939; every other check passes
layout, ``kolda_lsu``,         top after clock tree synthesis       every placed check passes, chains
``--routed``                                                        16 to 19 of 3,136, 3,136, 3,135
                                                                    and 3,135 flops and chain 20 of
                                                                    66; SLVT 507 of 61,672 cells
                                                                    (0.82%) and 0.59% of the area;
                                                                    fails ``routing present``
layout, bad inputs             see the table above                  fail, each on its own check
four-state, ``kolda_slice``    ``rtl/``                             pass, ``rsp_data`` zero in all
                                                                    100 cycles after the release
four-state, ``kolda_lsu``      ``rtl/``                             pass, 410 cycles of ``clk`` and
                                                                    192 of ``hclk``, ``req_ready``
                                                                    high 130 cycles after the
                                                                    release, 4 credits
four-state, ``kolda_lsu``      copy of ``rtl/`` with the reset of   fail, ``req_ready`` unknown from
                               the request buffer's ``queued``      cycle 140 on, 271 errors, exit
                               count removed                        status 1
four-state, both levels,       ``rtl/``                             pass at both levels, the same
``closed`` gate                                                     figures as the ``open`` runs
four-state, both levels        copy of ``rtl/`` with                ``open`` runs pass; ``closed``
                               ``four_state_output_held_reset``     runs fail, ``rsp_data`` unknown
                               applied                              in 100 of 100 cycles (slice),
                                                                    ``wb_data`` unknown in 407 cycles
                                                                    (top), exit status 1
scan, ``kolda_slice``          netlist of the old slice run's       pass, 4 chains of 702 flops,
                               ``3_place.odb``                      non-inverting
scan, ``kolda_slice``          the same with the scan input of      fail, trace of chain 0 broken
                               ``u_crossbar.lane_word[148]``        after 370 flops, 15 of 40 bits
                               (flop 371 of chain 0) cut, the       wrong, chains 1 to 3 pass
                               stitcher's report given
scan, ``kolda_slice``          intact netlist, bench edited to      fail on every chain: 15, 40, 15
                               expect 701 flops on chain 0, an      and 6 of 40 bits wrong
                               inverting chain 1, 703 flops on
                               chain 2 and 706 on chain 3
scan, ``kolda_slice``          SE of flop 371 of chain 0 tied low   fail on chain 0, 15 of 40 bits
                               (the trace does not look at SE)      wrong (40 with ``SCAN_FULL``),
                                                                    trace passes
scan, ``kolda_slice``          the same and the test enable of      fail on all four chains, 40 of 40
                               ``u_align.u_output_gate`` tied low   bits wrong, with and without
                                                                    ``SCAN_FULL``
scan, ``kolda_lsu``            ``tests/cases/scan_tiny_*.v``        pass, 5 chains of 2, 3 and 5
                                                                    flops, one inverting, two lock-up
                                                                    latches in chain 1
scan, ``kolda_lsu``            the same with the scan input of      fail, chains 1 and 3 broken in
                               ``flop1b`` in the slice tied low     both slice instances, 25 of 40
                                                                    bits wrong
scan, ``kolda_lsu``            netlist of an earlier placed top     pass, chains 0 to 15 of 702 flops
                               ``3_place.odb`` with the old slice   through the slices, 16 to 19 of
                               run's netlist beside it              3,136, 3,136, 3,135 and 3,135
                                                                    flops (18 and 19 inverting), 20
                                                                    of 66 on ``hclk``, in each of the
                                                                    three ways below
scan, ``kolda_lsu``            the same with the scan input of      fail on chains 5 and 17 (15 and
                               ``u_replay_engine.replay_offset      25 of 40 bits wrong), the other
                               [16]`` (flop 100 of chain 17) and    19 pass, in each of the three ways
                               the input of the buffer on
                               ``scan_in[5]`` tied low, lengths
                               of the intact netlist as report
scan, ``kolda_lsu``            present top run's ``3_place.odb``    pass, the same 21 chains, lengths
                               with the present slice run's         equal to the stitcher's report;
                               ``5_1_grt.odb`` beside it            in each of the three ways
scan, ``kolda_lsu``            earlier placed top's netlist with    pass, 21 chains, 1 min 57 s; the
                               B1 and B2 of the scan mux of         layout check passes the present
                               ``ev_dropped_beat`` and A1 and A2    top's database with the same swap
                               of that of ``ev_hit`` swapped
scan, ``kolda_slice``          present slice run's ``6_final.odb``  pass, 4 chains of 702 flops equal
                               and ``5_2_route.odb``                to the stitcher's report, 4 s
scan, ``kolda_lsu``            present top run's ``3_place.odb``    pass, 21 chains, 2 min 7 s
                               with the slice's ``6_final.odb``
                               beside it
scan, ``kolda_lsu``            ``tests/cases/scan_tiny_lsu.v``      fail, chain 1 broken after 4
                               with the D input of                  flops, 15 of 40 bits wrong, the
                               ``scan_lockup_1_1`` tied low         other 4 pass
scan, ``kolda_lsu``            third top's ``3_3_place_gp.odb``,    pass, 21 chains equal to the
                               chains removed, stitched by          stitcher's report: 0 to 15 of
                               ``flow/kolda_lsu/scan_stitch.tcl``   1,188 or 1,189 flops (702 in the
                               and legalized, with the slice's      slice), 16 to 19 of 1,188, 20 of
                               ``6_final.odb``                      66; 198 lock-up latches; 46 s
scan, ``kolda_lsu``            the same netlist with the D input    fail on chains 13 and 2 (25 and 15
                               of ``scan_lockup_13_5`` and the      of 40 bits wrong), the other 19
                               scan input of chain 2's first spine  pass
                               flop (``cmd_fill_data[111]`` of
                               ``g_command[0].u_command``) tied
                               low
scan, ``kolda_lsu``            the intact netlist with a report     fail on the 17 chains, trace
                               that gives 701 flops for each slice  status 1
                               chain and 1,187 for chain 16
=============================  ===================================  ==================================

The earlier top's stitcher log was gone when its netlist was simulated,
because the top's flow folder was being rebuilt, so no report was compared
in its passing run. For the failing run the lengths traced on the intact
netlist were written out in the stitcher's format and named by
``SCAN_REPORT``.

The slice's detailed route ended with no violation. The flow first stopped
in filler placement (``[ERROR DPL-0050] No fillers found for SLVTN``),
because the design holds SLVT cells and only the LVT fillers were listed,
so the routed slice was first checked on ``5_2_route.odb``. With the fillers
of both flavours listed the flow wrote ``6_final.odb``, which gives the same
figures. Its 24,680 fillers and decaps (62 of them SLVT) are counted by
neither check. The top has not been routed, so no top check has run on a
routed database.

The stripe check on the routed slice decoded 5,560 M6 wire and via shapes
of signal nets, 527 of them within 0.2 um of a stripe's edge and none inside
a stripe.

Two misses show on the routed slice. The
floorplan now keeps eight rows between the core and the die at the bottom
and top, which adds 50 M6 tracks over the slice but no stripe, so the
reserved share falls from 930 of 2,767 tracks (33.6%) to 930 of 2,817
(33.0%), nine tracks short of a third. The top sees the same 930 of 2,817
over each slice. The standard cells fill 47.17% of the core less the
macros (6,170 um2), which would need about 6,330 um2 for 46%.

On one earlier top database after clock tree synthesis (the placement of
17:50, replaced since), the layout check reported ``FAIL scan chains: chain
17 breaks after 1454 flops; chain 18 breaks after 193 flops; chain 19 breaks
after 57 flops; 9325 scan flops in no chain; 81 flops without scan``, while
the same placement passed before the clock tree. The repair after the tree
had swapped the pins of three instances (``RSZ-0043``). Both scan scripts
took the chain input of a scan mux to be B1 and its select B2, as the
stitcher connects them, so a swapped B pair hid the mux from the trace. They
now take the partner of whichever pin carries ``scan_en``. With the B pins
of one scan mux and the A pins of another swapped, the earlier top's
netlist (``tests/cases/scan_cut.py``) passes the scan shift and the present
top's database passes the layout check. The previous layout check failed
that database with ``chain 19 breaks after 848 flops; 3134 scan flops in no
chain; 1 flops without scan``, the same kind of failure. That the swap was the whole cause
was not shown, because the database was rebuilt, so the chains must be
checked again on the next top database past the clock tree.

On the first routed top (run ``kolda_lsu_routed``) both scripts first read
broken chains again: the layout check broke chains 16 to 19 after 1 to 1,910
flops and the scan test's trace stopped after 561 to 1,910 flops, while the
shift simulation itself passed on every chain. The tree step now puts
``HB1xp67`` to ``HB4xp67`` delay cells on scan hops and between a scan mux
and its flop. The layout check now takes ``HB`` cells as buffers and finds a
scan mux behind repair's buffers; the scan test's trace does the latter (it
already took ``HB`` cells as buffers, but counted the mux's own output among
the loads of its net). After the change the scan test passes on the routed
top (21 chains), passes on ``tests/cases/scan_tiny_*.v`` and still fails on
that netlist with ``flop1b``'s scan input tied low (chains 1 and 3, 25 of 40
bits wrong). The layout check then fails only ``keep-outs`` (720 cells) and
one scan flop in no chain, ``u_group_store.free_flag``, whose scan mux has no
chain input since placement; that second failure is a finding of the check,
not of the trace. The stitcher now follows the buffer that placement put
between that mux and its flop (commit fd64dea).

The five faults of ``tests/cases/floorplan_faults.py`` were then planted in
the routed slice of commit 19def49 (growth 1.20, detailed wires present), and
each copy fails on its own check with exit status 1, as in the table above;
``wrong_outline`` now also prints ``FAIL macro placement`` (the taller core
leaves the upper macros flush with neither core edge). The faults were not
planted in a routed top.

Run times
---------

==================  =========================================  ==========  =======
Run                 Input                                      Time        Threads
==================  =========================================  ==========  =======
layout, slice       placed database                            5 s         1
layout, slice       ``6_final.odb``, ``--routed``              7.6 s       1
layout, top         placed database                            14 s        1
layout, top         database after the clock tree,             22 s        1
                    ``--routed``
four-state          both levels, both gate models              3.5 s       1
scan, slice         ``6_final.odb``                            4 s         4
scan, top           netlists of both levels                    1 min 42 s  4
scan, top           placed top and slice ``6_final.odb``       2 min 7 s   4
==================  =========================================  ==========  =======

The top's scan runs in the results were made in three ways: on the whole
netlist, on one pruned netlist with every chain, and in the four groups.
With the first stimulus, which shifted twice the chain length, and the whole
cell models, the slice took 34 s, and a top run was stopped after 6 minutes
of simulation without a verdict. The shorter stimulus and the untimed models
brought them to 11 s and 14 to 15 minutes on the whole netlist
(``SCAN_FULL=1``, one thread), and one pruned netlist to 7 s and 6 min 50 s.
Most of the remaining time goes to the flops' own models, clocked for the
longest chain and the window (3,176 cycles).
