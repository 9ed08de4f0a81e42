Flat timing
===========

Sign-off times the top against the slice's abstract Liberty views. The flat
run times the whole unit from both levels' netlists instead: the top's final
netlist, in which ``u_slice0`` to ``u_slice3`` are instances of
``kolda_slice``, with the slice's own final netlist as that module. Every path
across the slice boundary then runs through the real cells and wires on both
sides. The run reports the setup and hold slack of the unit in both modes at
the slow and fast corners, and holds every slice pin to the per-slice budgets
of the budget manual.

Inputs
------

=====================  ==========================================================
Input                  Source
=====================  ==========================================================
top netlist            ``build/flow/kolda_lsu/results/asap7/kolda_lsu/base/6_final.v``
top parasitics         ``6_final.spef`` beside it
slice netlist          ``build/flow/kolda_slice/results/asap7/kolda_slice/base/6_final.v``
slice parasitics       ``6_final.spef`` beside it, read once for each instance
constraints            ``constraints/kolda_lsu.func.sdc`` and
                       ``constraints/kolda_lsu.shift.sdc``, read as they are
slow corner            the platform's ``WC_NLDM_LIB_FILES`` (SS, 0.63 V, 100 C)
                       with ``ASAP7_USE_VT`` = LVT SLVT
fast corner            the platform's ``BC_NLDM_LIB_FILES`` (FF, 0.77 V, 25 C),
                       LVT and SLVT
macros                 ``fakeram_256x128``, ``fakeregfile_128x64`` and
                       ``fakeram7_64x256`` from the platform, typical view only
=====================  ==========================================================

The slice's SPEF is read under each instance path (``read_spef -path
u_slice0`` and so on). The instances stand in four orientations (R0, MY, MX
and R180). Mirroring and rotation change no resistance or capacitance, so one
extraction serves all four. Each instance is still checked on its own for
drivers without parasitics. ASAP7 has one set of extraction rules, so the
same SPEF serves both corners.

The macros have only a typical view, which is read at both corners. Their
delays are estimates, widened by the ±10% cell derate that the SDCs put on
them.

Each mode and corner is timed in an sta session of its own, because with
several corners loaded a clock's latency mixes them.

Running
-------

::

    scripts/flat_timing.sh
    scripts/flat_timing.sh --dev

The first form times the routed databases. ``--func-sdc``, ``--shift-sdc``,
``--top-netlist``, ``--top-spef``, ``--slice-netlist`` and ``--slice-spef``
replace one input, and ``--out`` the result folder
(``build/flat_timing/final`` by default). Two sessions run at a time. Each
session leaves ``sta.log``, ``checks.txt``, ``budget.txt`` (one line a slice
pin), ``setup.rpt``, ``hold.rpt`` and ``annotation.rpt`` in
``MODE_CORNER/``. The script prints one line a check, each with its figure,
limit and verdict, and exits non-zero on any failure.

Checks
------

=========================  ===================================================
Check                      Passes when
=========================  ===================================================
``sta_exit``               sta ends normally in each of the four sessions
``session_complete``       each session reaches the end of the script
``read_warnings``          sta gives no warning or error other than the two
                           expected ones (below)
``spef_warnings``          no warning names a SPEF (a net or pin not found)
``cells_unresolved``       every leaf instance has a Liberty cell (sta links
                           an unknown cell as an empty black box)
``u_sliceK_module``        each slice instance is bound to ``kolda_slice``
``PART_unannotated``       no driver with loads is without parasitics, counted
                           for the top and for each slice instance
``partially_unannotated``  no net is annotated in part
``PART_unclocked``         every register has a clock edge, counted for the
                           top and for each slice instance
``u_sliceK_clock_mean``    the instance has clocked registers to count from
``port_reference``         the SDC's port budgets count from the top's own
                           registers' mean (above)
``setup_wns``, ``_tns``    at least 0
``hold_wns``, ``_tns``     at least 0
``u_sliceK_input_max``     and the other three budget checks, for every pin
                           (below)
=========================  ===================================================

Two warnings are expected. Warning 1212 comes from the kit's own Liberty
(timing groups on output pins) and is printed 20 times in every session.
Warning 1521 is printed once for each clock gate in shift mode.

Slice pin budgets
-----------------

Each figure counts from the mean clock arrival at the registers inside that
slice instance: at each register the midpoint of its early and late clock
latency, as the SDC's own mean does, averaged over the instance. The slice
was closed with 70% of the period outside every signal port, a minimum
input delay of zero, and its outputs held at least 25 ps after the
reference (the budget manual, "Output hold"), so the top is held to these
limits.

==============  ===================  ===============================  ========  ========
Check           Pins                 Figure                           func      shift
==============  ===================  ===============================  ========  ========
``input_max``   ``cmd_*``,           latest arrival at the slice's    ≤ 823.2   ≤ 7000
                ``rst_n``,           loads
                ``scan_in``
``input_min``   same                 earliest arrival at the top's    ≥ 0       ≥ 0
                                     driver
``output_max``  ``rsp_data``,        setup required time at the       ≥ 352.8   ≥ 3000
                ``scan_out``         slice's driver
``output_min``  same                 hold requirement at the top's    ≤ 25      ≤ 25
                                     loads
==============  ===================  ===============================  ========  ========

Figures and limits are in ps. OpenSTA keeps no arrival time at a hierarchical
pin, so each figure is taken at the leaf pins on the side of the boundary
where it errs towards failing. The difference is the short wire between the
slice's pin and its port buffer. ``clk``, ``scan_en`` and ``test_mode`` have
no budget. ``scan_in`` and ``scan_out`` are judged in shift mode only,
because in func mode no value on a chain is captured (the budget manual,
"Slice budgets"). ``checks.txt`` gives the worst pin of each check and the
count of pins that pass, fail or have no path, and ``budget.txt`` gives every
pin.

Shift mode and clock gates
--------------------------

OpenSTA passes no clock edge through an ICG cell whose SE pin is held at 1,
so in shift mode every register behind a clock gate would stay unclocked. The
first development run showed it: only 19 of each slice's 2,812 registers were
clocked, and every response pin had no path. In shift mode the script holds
the SE pins of the 195 clock gates at 0 before it reads the SDC. The gates'
clock arcs are the same either way, and the mode's own value on ``scan_en``
still reaches every scan mux. sta reports the clash on each SE pin as
warning 1521.

Clock reference of the top's budgets
------------------------------------

The top's SDC picks the reference register of its port budgets with
``at_mean_arrival``, the register nearest the mean clock arrival over every
register it sees. Sign-off sees the top with each slice as one cell, so its
mean is over the top's own registers, and the budget manual counts the
top's port budgets from that mean. In the flat view the mean would take in
the slices' 11,248 registers as well: on the release 1.0 databases it lay
11.5 ps earlier at the fast corner (348.6 against 360.1 ps), and four hold
checks on request inputs failed by up to 6.5 ps from that alone.

The run therefore replaces ``at_mean_arrival`` as soon as the SDC has
defined it (a Tcl trace on ``proc``) by one that names the top's register
nearest the mean over the top's own registers, with the same latencies
(``::clock_arrival::latencies``, the midpoint of early and late at each
register). Check ``port_reference`` fails when the SDC never defined
``at_mean_arrival``, so that no budget was set from the top's mean;
``clk_port_reference`` and ``hclk_port_reference`` give the mean, the count
of registers and the chosen register. ``top_clock_mean`` and
``flat_clock_mean`` are still printed, over the top's own registers and over
every register.

Development mode
----------------

``--dev`` runs before the routed databases exist. It writes netlists with
OpenROAD's ``write_verilog`` into ``build/flat_timing/dev/`` from the top's
clock-tree database (``4_cts.odb``) and from the slice's tree database (the
build's by default; the figures below were taken on an earlier slice run's),
with the slice's committed slow view, leaving out
the physical-only cells as the flow does for ``6_final.v``. Parasitics are
estimated from placement (``estimate_parasitics -placement``, with the
platform's wire RC and the clock wires on M5). The netlists are written
again whenever a database is newer than them. The results below come from the
top's tree database of its previous placement run, which the present run has
since replaced. The run reports itself as incomplete and always fails.

The first development run took the slice's placed database (``3_place.odb``),
which has no clock tree. ``clk`` then reached the slice's registers between
316.6 and 5,088.3 ps, and the run gave a setup WNS of -3,543.2 ps and a hold
WNS of -4,509.2 ps at the slow corner in func mode, figures of the missing
tree only. The tree database of the same run is used since.

Development results
-------------------

From ``scripts/flat_timing.sh --dev``: 159,376 leaf cells, 86 to 124 s a
session with two sessions at a time on a loaded machine (67 to 95 s on a
quieter one), about 4 minutes for all four. These come from placed databases
with estimated wires and an older slice, so they show what the checks find,
not the unit's timing.

=============  =========  ===========  =========  =============
Mode, corner   Setup WNS  Setup TNS    Hold WNS   Hold TNS
=============  =========  ===========  =========  =============
func, slow     -19.7      -24.7        -116.4     -47,933.4
func, fast     204.0      0            -84.4      -51,232.4
shift, slow    5,413.8    0            -116.4     -48,604.7
shift, fast    5,539.6    0            -84.4      -52,339.8
=============  =========  ===========  =========  =============

The setup misses are the paths from ``req_valid`` to the request buffer's
clock gates. The worst hold misses are scan hops in the top, from
``u_request_buffer.g_queue`` into ``u_request_buffer.g_head[8]``, whose
clock comes about 200 ps after the launch's.

Slice budgets in func mode at the slow corner (figures in ps from each
slice's mean clock arrival, with the count of failing pins):

==========  ==========  ==============  ==============  ==============  ==============
Instance    Mean clock  ``input_max``   ``input_min``   ``output_max``  ``output_min``
==========  ==========  ==============  ==============  ==============  ==============
u_slice0    550.4       882.2 (1 pin)   60.3            330.1 (1 pin)   8.0 (62 pins)
u_slice1    520.6       858.5 (1 pin)   28.6            422.0           53.2 (881 pins)
u_slice2    509.8       794.8           65.3            543.1           37.6 (43 pins)
u_slice3    498.3       740.0           93.1            629.3           58.1 (237 pins)
==========  ==========  ==============  ==============  ==============  ==============

The command and response pins meet their setup budgets with room: the worst
command pin arrives 523.2 to 564.7 ps after the mean, and the least required
time of a response pin is 754.3 ps. Three findings stand out.

* The top's capture registers of the responses are clocked later than the
  slices' mean (the top's own mean is 575.3 ps), so the top asks the slices
  to hold ``rsp_data`` up to 62 ps past the mean at the fast corner, against
  the slice's minimum output delay of zero.
* In func mode the top's ``scan_in`` ports have 470.4 ps from outside and
  lead straight to the slices' chains, which the slice expects 823.2 ps
  after its mean. ``scan_in[0]`` misses by up to 59 ps at the slow corner,
  and ``scan_out[3]`` of ``u_slice0`` by 22.7 ps. The two budgets do not add
  up across a wire with no register.
* In shift mode every budget holds except ``output_min``, as above.

Development run with the routed slice
-------------------------------------

The slice's routed netlist and SPEF came out while the top was still being
placed. A snapshot of both, taken into ``build/flat_timing/slice_6_final/``,
was timed with the top's development netlist::

    scripts/flat_timing.sh --dev --slice-netlist build/flat_timing/slice_6_final/6_final.v \
        --slice-spef build/flat_timing/slice_6_final/6_final.spef --out build/flat_timing/dev_routed_slice

The slice's extracted SPEF was read under all four paths with no warning and
no driver left without parasitics. The run has 166,880 leaf cells and took
108 to 137 s a session. It still fails as a development run, with 29
failures.

==========  ==========  =============  ==============  ==============  =================
Instance    Mean clock  ``input_max``  ``output_max``  ``output_min``  ``output_min``
            slow        slow           slow            slow            fast
==========  ==========  =============  ==============  ==============  =================
u_slice0    581.7       826.0 (1 pin)  292.5 (3 pins)  -23.4           6.2 (16 pins)
u_slice1    552.5       795.9          376.8           21.2 (130)      40.3 (379)
u_slice2    541.4       732.4          492.6           6.1 (19)        0.5 (2)
u_slice3    530.0       686.4          599.6           26.2 (171)      14.2 (120)
==========  ==========  =============  ==============  ==============  =================

The clock reaches the routed slice's registers about 31 ps later than the
old slice's, against the same top. The input and setup misses are
again only ``scan_in`` and ``scan_out``. The worst command pin arrives 496.3 to
537.8 ps after the slice's mean and the least required time of a response
pin is 721.7 ps. The hold side of the response budget misses by up to
40.3 ps, less than before. Setup WNS at func, slow is -36.5 ps on the same
``req_valid`` paths as before. That is 16.8 ps worse, because the later
slices move the flat mean that the top's port budgets count from (564.0
against 549.1 ps).

Runs on bad inputs
------------------

Each run below fails, as it must. The development run is the reference.

::

    scripts/flat_timing.sh --dev
    scripts/flat_timing.sh --dev --func-sdc tests/cases/flat_timing/kolda_lsu.func_slow_cells.sdc
    scripts/flat_timing.sh --dev --top-spef tests/cases/flat_timing/unmatched.spef
    scripts/flat_timing.sh --dev --slice-netlist tests/cases/flat_timing/kolda_slice_unknown_cell.v
    scripts/flat_timing.sh --dev --slice-spef build/flat_timing/none.spef
    TOP_VARIANT=base scripts/flat_timing.sh --func-sdc tests/cases/flat_timing/kolda_lsu.func_no_reference.sdc

====================================  ==============================================
Bad input                             Result
====================================  ==============================================
none (reference)                      30 failures, exit 1 (the tables above)
``kolda_lsu.func_slow_cells.sdc``     setup WNS -334.4 ps at func, slow;
                                      ``input_max`` of u_slice0 981.4 ps (4 pins
                                      fail, all ``scan_in``), of u_slice2 880.9
                                      and of u_slice3 825.2, which pass in the
                                      reference at 794.8 and 740.0; 36 failures,
                                      exit 1
``unmatched.spef``                    3 SPEF warnings a session (1650, net
                                      ``no_such_net`` not found, and 1648 twice,
                                      instance not found); 75,142 loaded top
                                      drivers without parasitics and 5,558 nets
                                      annotated in part; setup WNS +169.3 ps,
                                      which only the missing wires make good;
                                      41 failures, exit 1
``kolda_slice_unknown_cell.v``        4 unresolved cells (warning 198, a black box
                                      in each instance), 383,140 SPEF warnings
                                      (the slice's nets are not there), no
                                      clocked register in any slice and so no
                                      budget checked; 43 failures, exit 1
a missing slice SPEF                  did not run, exit 1
``kolda_lsu.func_no_reference.sdc``   ``port_reference`` fails in both func
                                      sessions, which then stop where the run
                                      reads the clock latencies (the SDC never
                                      loaded sign-off's clock arrival helpers);
                                      21 failures, exit 1 (run on the top's
                                      routed database before the ECO, variant
                                      ``base``, of run ``kolda_lsu_balance``)
func, slow session killed             ``sta_exit`` 137 after 44 s, session not
                                      complete, setup and hold not reported;
                                      26 failures, exit 1
====================================  ==============================================

The killed session is a development run whose func, slow sta process was
ended with ``kill -9`` while it read the design, as a crash would end it.

The reference case gives the two clocks and no port budget, so the SDC
never defines ``at_mean_arrival``. Its shift sessions read the real shift
constraints and pass ``port_reference``.

The SDC case sources the functional constraints and slows every cell by 30%
on late paths. The SPEF case is a parasitics file whose one net is not in the
design, given in place of the top's. The netlist case is a slice with the
right ports and one cell that no Liberty defines. Its first run passed
``cells_unresolved``, because sta had linked the cell as a black box with a
cell of its own, and the check now asks for a Liberty cell at every leaf
instance.

Open items
----------

* The lower slices' ``output_min`` missed the bar of zero on every routed
  top: by up to +48.1 ps on release 1.0 and +20.4 ps on runs
  ``kolda_lsu_balance`` and ``kolda_lsu_balance_c``. The bar is now the
  slice's output hold of 25 ps (the budget manual, "Output hold"), which
  the release's databases still miss.
* The reference change has not been run on the release's databases; the
  four hold failures it clears are those of ``runs/release_1_0.rst``, judged
  from the 11.5 ps between the two means, and on run ``kolda_lsu_balance``
  no hold check fails with it.
* How much worse hold inside a slice is in the flat view than in the slice's
  own sign-off has not been compared.
