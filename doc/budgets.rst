Budgets and pin order
=====================

Kolda-LSU is timed at two boundaries. At the top's pins the specification
gives the port budgets. Inside the unit, the top and the four ``kolda_slice``
instances share each period of ``clk`` across the slice boundary by the
per-slice budgets below. Every budget of either kind counts from the mean
clock arrival at the registers of its own level. The port budgets therefore
hold in the chip when its clock tree brings each clock to the unit's pin
earlier than to its own registers by the unit's insertion, which "Clock
insertion" below gives. Figures are in ps.

Top port budgets
----------------

The port budgets are the specification's I/O budgets, with the scan ports
given 4 ns in shift mode. ``constraints/kolda_lsu.sdc`` sets them, and
sign-off holds the SDC to at least these figures (the ``[[timing.port]]``
entries of ``signoff/kolda_lsu.limits.toml`` for the functional mode and the
scan ports in shift mode, and of ``signoff/kolda_lsu.toml`` for the rest).

==============================================  ====  =====  =========  ==========  ===
Ports                                           Dir   Clock  Max, func  Max, shift  Min
==============================================  ====  =====  =========  ==========  ===
``req_valid``, ``req_addr``, ``req_mask``,      in    clk    530        530         0
``req_warp``, ``req_reg``, ``req_size``
``req_ready``                                   out   clk    530        530         0
``wb_valid``, ``wb_data``, ``wb_mask``,         out   clk    590        590         0
``wb_warp``, ``wb_reg``
``miss_ready``, ``fill_valid``, ``fill_id``,    in    clk    640        640         0
``fill_beat``, ``fill_data``
``miss_valid``, ``miss_addr``, ``miss_id``,     out   clk    640        640         0
``fill_credit``
``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``,    in    hclk   1100       1100        0
``ahb_hwrite``, ``ahb_hsize``, ``ahb_hready``,
``ahb_hwdata``, ``hresetn``
``ahb_hrdata``, ``ahb_hreadyout``,              out   hclk   1100       1100        0
``ahb_hresp``
``scan_in[0:19]``, ``scan_out[0:19]``           both  clk    470.4      4000        0
``scan_in[20]``, ``scan_out[20]``               both  hclk   470.4      4000        0
==============================================  ====  =====  =========  ==========  ===

Each input, the clock pins included, is driven by a ``BUFx2_ASAP7_75t_L``, and
each output drives 3 fF. The functional ports keep their budgets in shift
mode. ``hresetn`` is synchronous to ``hclk`` and has the AHB-Lite port's
budget. In the functional mode the scan ports keep 40% of the core period, the
share that 4 ns is of the 10 ns shift period, on either clock.

Some pins have no port budget:

* ``clk`` and ``hclk`` are the clocks.
* ``rst_n`` is asserted asynchronously and reaches only the reset
  synchronizer (and the core registers through its bypass in test mode). A
  ``set_max_delay`` of one core period without clock latency bounds its wire,
  and hold is not checked against it.
* ``scan_en`` and ``test_mode`` are static in each mode and are held by case
  analysis. Read without a mode, as the flow reads it, the SDC gives both a
  delay of zero, so that their trees are built against the whole period.

``clk`` and ``hclk`` are asynchronous. Every path between them is bounded by
the shorter period with ``set_max_delay -ignore_clock_latency``, and hold is
not checked between them.

The reference of every budget is the mean clock arrival over the top's own
registers of its clock, each register counted at the midpoint of its early
and late arrival, as the sign-off command computes it. Its figures are in
"Clock insertion". Sign-off also holds every register on a port path within
5% of the period of that mean. On the release 1.0 run every one of the
6,210 ``clk`` port registers lies within 44.0 ps of it at the slow corner,
against 58.8 ps (worst ``u_request_buffer.g_queue[0].fields[505]`` at
617.2 ps against 573.2 ps), and every ``hclk`` port register within 0.6 ps
(sign-off check ``clocks``, ``runs/release_1_0.rst``).

Slice budgets
-------------

The top takes 70% of the period on each side of the slice boundary, and the
slice keeps the rest: 30% from a command pin to the slice's first register,
and 30% from the slice's output register to a response pin.
``constraints/kolda_slice.sdc`` sets the budgets, and the ``[[timing.port]]``
entry of ``signoff/kolda_slice.toml`` holds the slice's sign-off to them,
with a ``BUFx2_ASAP7_75t_L`` on every input and 3 fF on every output.

===================================  =====  =========  =========  =================
Slice ports                          Mode   Max delay  Min delay  Left to the slice
===================================  =====  =========  =========  =================
``cmd_*``, ``rst_n``                 func   823.2      0          352.8
``rsp_data``                         func   823.2      -25        352.8
``scan_in``, ``scan_out``            func   none       none       (823.2, 0 in SDC)
every signal port                    shift  7000       0 (-25)    3000
===================================  =====  =========  =========  =================

An output's minimum delay of -25 ps holds the slice's new value off its pin
until 25 ps after the reference; in shift mode ``scan_out`` takes the same.
The flow and sign-off's modes hold the slice to it (see "Output hold"
below).

The scan ports have no budget in func mode. There ``scan_en`` is held low,
every scan mux selects its functional input, and a value on a chain is never
captured, so no timing of a scan hop in func mode reaches a register. The
slice's SDC still gives them the functional figures, which the slice meets,
but the top does not honour them: its lock-up latch after each slice's
``scan_out`` closes half a period after its clock, and the top's ``scan_in``
ports have 470.4 ps from outside on a wire with no register to the first
slice's chain. The flat timing run judges the scan ports in shift mode only.

For an input, the top brings a new value to the slice's pin no earlier than
the reference and no later than 823.2 ps after it. For an output, the slice
brings a new value to its pin no earlier than 25 ps after the reference and
no later than 352.8 ps after it (3 ns in shift mode), and the top has the
other 823.2 ps to its capture register, whose hold requirement must not reach
past 25 ps after the reference. From the 352.8 ps, 35 ps of setup uncertainty comes off, which
leaves 317.8 ps for an input's wire, buffer and first register's setup, or for
an output register's clock-to-output, wire and buffer. Every slice input is
registered a few cells from its pin and every output comes from a register, so
these paths are short by design. ``rst_n`` of the slice is a registered copy
from the spine and is timed as a synchronous input. ``clk``, ``scan_en`` and
``test_mode`` have no budget, and ``test_mode`` has no load in the slice.

The reference of the slice budgets is the mean clock arrival at the slice's
own registers. The slice was closed against the arrivals below, counted from
its ``clk`` pin driven by a ``BUFx2_ASAP7_75t_L``. In the top, each
instance's reference is the arrival at its ``clk`` pin (see "Clock
insertion") plus its own insertion, and the flat timing run measures it
for each instance.

================================================  =====  =====  =====
Slice of run ``kolda_slice_growth_signoff``       SS     TT     FF
================================================  =====  =====  =====
mean clock arrival at the slice's registers       296.3  219.4  175.5
port registers' largest distance from the mean    26.1   19.1   17.2
================================================  =====  =====  =====

These come from the slice's sign-off, which passed on flow commit 19def49
(figures ``clock_arrival_clk_func_*`` and the ``port_skew`` items of check
``clocks``). It closed against these budgets with +6.9 ps of setup at the slow
corner and +7.1 ps of hold at the fast one
(``runs/kolda_slice_growth_signoff.rst``).

The top is held to them by the flat timing run (``scripts/flat_timing.sh``,
whose checks the flat timing manual describes).

Output hold
-----------

The slice holds each output at least 25 ps after its reference
(``output_hold`` in ``constraints/kolda_slice.sdc``, a minimum output delay
of -25 ps), and the top's hold requirement at its loads of a slice's outputs
may reach 25 ps past that reference and no further. A bar of zero would ask
the capture register's clock, plus its hold time and the top's 8 ps of hold
uncertainty, to come before the slice's reference. The clock structure's own
bars (``doc/physical.rst``, "Clocking") allow the spine's mean 15 ps either
side of the slices' and the branch means a 30 ps spread, so a capture branch
may stand 20 ps or more after a slice's reference on a top that meets them.

The slice meets the 25 ps by its structure: each ``rsp_data`` bit leaves a
register through an inverter and an output buffer. The flow's mode and
sign-off's modes (func and shift) hold the slice to the same 25 ps, so the
slice's flow repairs towards it with its 10 ps hold margin.

The top's hold repair reads the slice's real clock-to-output from its views,
which is later than 25 ps, so it does not hold the top's side to the budget.
The ECO's closing step does (``doc/physical.rst``, "ECO closing step"): a
top-side load whose hold requirement lies more than 20 ps after the slice's
reference gets delay cells. Flat timing judges both sides at every slice
instance (``output_min``, the flat timing manual, "Slice pin budgets").

Clock insertion
---------------

The insertion is the delay from the top's clock pin to its registers, with
the pin driven by a ``BUFx2_ASAP7_75t_L``. The chip's tree must balance the
unit's ``clk`` and ``hclk`` pins to the mean rows of this table, because the
port budgets count from them. The four slices take ``clk`` from the same pin
and add their own insertion (see "Slice budgets").

The table holds the figures of one run and is replaced whole by the next.
The release 1.0 run's sign-off gives the means of the final top (variant
``eco_b``): ``clk`` 573.2, 438.3 and 360.1 ps, ``hclk`` 157.0, 112.9 and
89.3 ps (SS, TT, FF). The flow of this commit balances the clock branches
after global routing and in the ECO (``doc/physical.rst``, "Clocking"),
which puts the insertion later: the sign-off of run ``kolda_lsu_balance_c``
(variant ``eco_c``) gives ``clk`` 619.9, 470.8 and 384.2 ps and ``hclk``
157.3, 113.1 and 89.4 ps, and the chip's tree must balance to these for a
top built by this flow. The ECO's two rounds resized two clock buffers, and the
project's clock report has not been run on that database, so the table
below stays that of run ``kolda_lsu_eco_4``.

Run ``kolda_lsu_eco_4``: the database of the ECO's second round on the
fourth routed top (flow of commit ecf431d and the ECO of commit dc6521d;
slice of run ``kolda_slice_growth_signoff``), functional mode; the third
round changed 119 nets and no clock buffer. Shift mode
gives the same arrivals. Each register counts at the midpoint of its early
and late arrival, with 5% on-chip variation.

===========================================  ======  ======  ======  ======
Figure                                       SS      TT      FF      Source
===========================================  ======  ======  ======  ======
``clk``, mean over the top's 12,741 clock    574.8   439.5   361.0   1
sinks (12,544 flops, 197 lock-up latches)
``clk``, mean over the 12,544 flops          574.6   439.4   361.0   3
``clk``, earliest top flop                   523.9   400.0   327.8   3
``clk``, latest top flop                     670.8   516.8   426.6   3
``clk`` at ``u_slice0/clk``                  264.7   201.4   165.6   3
``clk`` at ``u_slice1/clk``                  262.3   199.0   163.3   3
``clk`` at ``u_slice2/clk``                  247.2   196.1   167.8   3
``clk`` at ``u_slice3/clk``                  254.3   199.4   168.6   3
``hclk``, mean over the top's 66 registers   157.0   112.9   89.3    1
``hclk``, earliest top register              156.5   112.4   88.7    2
``hclk``, latest top register                157.6   113.4   89.8    2
===========================================  ======  ======  ======  ======

Sources:

1. The run's sign-off, figures ``clock_arrival_clk_func_SS_ns`` and so on
   (``build/signoff/kolda_lsu/report.json``).
2. The same run's sign-off, the smallest and largest register arrival in its
   list of clock sinks (``build/signoff/kolda_lsu/timing/func/*/sta.tsv``).
3. The project's clock report (``make -f flow/Makefile lsu-clock-report``
   with ``CLOCK_DB`` the final database and ``CLOCK_SPEF_DIR`` the sign-off's
   parasitics), one session a corner: flop arrivals, and each slice's clock
   pin as the midpoint of its early and late arrival.

The slices' own insertion (273.5, 204.4 and 165.0 ps in their views) puts
their registers at 520.7 to 538.2 ps at the slow corner, 44.0 ps ahead of
the spine's flops on average (36.0 ps typical, 29.7 ps fast). At the tree
step of commit ecf431d the difference was +10.0 ps; it grew on the way to the
final database, where the spine's branch means spread over 82.7 ps at the
slow corner (23.7 ps at the tree step). The slice budgets below were derived
for the earlier structure and have not been rederived for these arrivals.

Slice pin order
---------------

Every signal pin of the slice is on its spine-facing edge: the east edge of
the slice as drawn (R0, ``u_slice0``). The 1,498 pins are spread evenly along
the edge at a pitch of 0.1176 um, counted upward from 0.5 um above the lower
die corner. Pins in odd places stand on M6 where a track is free of the
reserved stripes and the straps, and every other pin stands on M4, at least
two tracks from its neighbour on the same layer.

From the bottom of the edge upward:

=========  =====  ============================================================
Place      Pins   Content
=========  =====  ============================================================
lanes      736    lanes 0 to 15 in order, 46 pins each
0 to 15
control    26     ``scan_in[0:3]``, ``scan_out[0:3]``, ``scan_en``,
                  ``test_mode``, ``rst_n``, ``cmd_valid``, ``clk``,
                  ``cmd_write``, ``cmd_way[0:1]``, ``cmd_set[0:6]``,
                  ``cmd_size[0:2]``
lanes      736    lanes 16 to 31 in order, 46 pins each
16 to 31
=========  =====  ============================================================

Within lane i the pins run upward as ``rsp_data[32i]`` to
``rsp_data[32i+31]``, ``cmd_mask[i]``, ``cmd_offset[5i]`` to
``cmd_offset[5i+4]`` and ``cmd_fill_data[8i]`` to ``cmd_fill_data[8i+7]``.
The control pins sit at the middle of the edge, beside the channel that
holds the data macros' address and enable pins.

In the top, ``u_slice1`` (MY) keeps this order on its west edge, and
``u_slice2`` (MX) and ``u_slice3`` (R180) run it downward from their top
edge, so lane 0 of the upper slices is at the top of the unit. The lower
slices stand on a 192 nm grid and the upper ones 24 nm off it, which puts the
M4 and M6 pins of all four slices on the top's tracks.

Pin order
---------

The pin order of both levels is generated from their routed databases into
``pins/kolda_slice.pins`` and ``pins/kolda_lsu.pins``, one line a signal pin
in order along each edge, with its bus and bit, its layer and the offset of
its centre along the edge from the die's lower left corner. The files are
written by

::

    openroad -python -exit scripts/pin_order.py LEVEL DATABASE

and the layout check in its ``--routed`` mode (``scripts/check_floorplan.py``)
fails when a routed database has a pin on another edge, layer or offset than
the file, or a pin that the file does not list. A floorplan that moves pins
therefore comes with the files generated again. The tables give the groups
along each edge as ``scripts/pin_order.py LEVEL DATABASE --summary`` reports
them on the routed slice and the third routed top (``kolda_lsu_routed_3``),
with i the lane. A range such as ``cmd_set[0:6]`` runs from bit 0 upward
along the edge, which is upward on the east and west edges and to the right
on the south and north edges.

``kolda_slice``, as drawn (R0):

====  =================  ==============================================  ======
Edge  Offset (um)        Pins in order                                   Layers
====  =================  ==============================================  ======
east  0.540 to 88.588    lanes 0 to 15 (736), each ``rsp_data[32i]`` to  M4, M6
                         ``[32i+31]``, ``cmd_mask[i]``,
                         ``cmd_offset[5i]`` to ``[5i+4]``,
                         ``cmd_fill_data[8i]`` to ``[8i+7]``
east  88.668 to 91.660   ``scan_in[0:3]``, ``scan_out[0:3]``,            M4, M6
                         ``scan_en``, ``test_mode``, ``rst_n``,
                         ``cmd_valid``, ``clk``, ``cmd_write``,
                         ``cmd_way[0:1]``, ``cmd_set[0:6]``,
                         ``cmd_size[0:2]`` (26)
east  91.788 to 179.820  lanes 16 to 31 (736), as lanes 0 to 15          M4, M6
====  =================  ==============================================  ======

``kolda_lsu``:

=====  ==================  ====================================================  ==========
Edge   Offset (um)         Pins in order                                         Layers
=====  ==================  ====================================================  ==========
south  69.584 to 127.485   lanes 0 to 15 (1,184), each ``req_addr[40i]``         M3, M5, M7
                           to ``[40i+39]``, ``req_mask[i]``,
                           ``wb_data[32i]`` to ``[32i+31]``, ``wb_mask[i]``
south  127.568 to 129.232  ``req_valid``, ``req_ready``, ``req_warp[0:5]``,      M3, M5, M7
                           ``req_reg[0:7]``, ``req_size[0:2]``, ``clk``,
                           ``rst_n``, ``wb_valid``, ``wb_warp[0:5]``,
                           ``wb_reg[0:7]`` (36)
south  129.324 to 187.605  lanes 16 to 31 (1,184), as lanes 0 to 15              M3, M5, M7
north  69.708 to 82.860    ``miss_valid``, ``miss_ready``,                       M5, M7
                           ``miss_addr[0:32]``, ``miss_id[0:4]`` (40)
north  83.148 to 172.240   ``fill_valid``, ``fill_credit``, ``fill_id[0:4]``,    M5, M7
                           ``fill_beat[0:1]``, ``fill_data[0:255]`` (265)
north  172.524 to 187.500  ``scan_en``, ``test_mode``, ``scan_in[0:20]``,        M5, M7
                           ``scan_out[0:20]`` (44)
west   181.260 to 188.748  ``hclk``, ``hresetn``, ``ahb_hsel``, ``ahb_hwrite``,  M4, M6
                           ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``,
                           ``ahb_htrans[0:1]``, ``ahb_hsize[0:2]``,
                           ``ahb_haddr[0:11]``, ``ahb_hwdata[0:31]``,
                           ``ahb_hrdata[0:31]`` (88)
=====  ==================  ====================================================  ==========

The pitch between neighbouring pins on one layer:

===========  =====  =====  ===========  ===========
Level, edge  Layer  Pins   Least (um)   Median (um)
===========  =====  =====  ===========  ===========
slice east   M4     1,193  0.096        0.144
slice east   M6     305    0.192        0.256
top south    M3     1,141  0.072        0.072
top south    M5     695    0.096        0.096
top south    M7     568    0.128        0.128
top north    M5     195    0.288        0.480
top north    M7     154    0.256        0.512
top west     M4     52     0.096        0.096
top west     M6     36     0.128        0.128
===========  =====  =====  ===========  ===========

On the top's west edge ``ahb_hready`` (M4) and ``ahb_hreadyout`` (M6) stand
at the same offset, one above the other.
