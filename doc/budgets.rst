Budgets and pin order
=====================

The top and the four slices share each period of ``clk`` across the slice
boundary. The top takes 70% of the period on each side of it, so the slice is
given the rest: 30% from a command pin to the slice's first register, and 30%
from the slice's output register to a response pin. Both counts start at the
mean clock arrival at the slice's registers, as the specification's own port
budgets do, so that the two levels meet when the top balances its tree to the
slice's insertion delay.

Slice budgets
-------------

The slice's constraints (``constraints/kolda_slice.sdc``) give every signal
port a delay of 70% of the period against the mean arrival of ``clk``, and a
minimum delay of zero.

=========================  ======  ===========  ===========  ==================
Ports                      Mode    Max delay    Min delay    Left to the slice
=========================  ======  ===========  ===========  ==================
``cmd_*``, ``rst_n``       func    823.2 ps     0            352.8 ps
``rsp_data``               func    823.2 ps     0            352.8 ps
``scan_in``, ``scan_out``  func    823.2 ps     0            352.8 ps
every signal port          shift   7000 ps      0            3000 ps
=========================  ======  ===========  ===========  ==================

From the 352.8 ps left to the slice, 35 ps of setup uncertainty comes off,
which leaves 317.8 ps for an input's wire, buffer and the first register's
setup, or for an output register's clock-to-output, wire and buffer. Every
slice input is registered a few cells from its pin and every output comes
from a register, so these paths are short by design. ``rst_n`` of the slice is
a registered copy from the spine and is timed as a synchronous input.

The top sees the slice through the abstract's timing model and has the other
823.2 ps: from its SX register (the command) or to its WB register (the
response), across the spine and into the slice's pin, less its own
uncertainty. ``scan_en`` is held by case analysis in both modes and has no
budget there, and ``test_mode`` has no load in the slice. Read without a mode,
as the flow reads it, the SDC gives both a delay of zero, so that the flow
builds the ``scan_en`` tree against the whole period.

In shift mode the top's scan ports are given 4 ns from outside, and the
slices' chains pass straight from the top's pins to the slices' pins, so the
top's wire to a slice pin has 3 ns of the slice's 7 ns.

Top budgets
-----------

These are the specification's figures, as ``constraints/kolda_lsu.sdc`` sets
them. Every delay counts from the mean clock arrival at the port registers,
with a minimum of zero, a ``BUFx2_ASAP7_75t_L`` driver on every input and
3 fF on every output.

====================================  =====  ===============================
Ports                                 Clock  Max delay
====================================  =====  ===============================
``req_*`` in, ``req_ready`` out       clk    530 ps
``wb_*``                              clk    590 ps
``miss_*``, ``fill_*``                clk    640 ps
``ahb_*``, ``hresetn``                hclk   1100 ps
``scan_in``, ``scan_out`` 0 to 19     clk    4000 ps in shift mode, 470.4 ps
                                             (40% of the core period) in
                                             func mode
``scan_in[20]``, ``scan_out[20]``     hclk   as above
``rst_n``                             none   one core period, no hold check
====================================  =====  ===============================

The functional ports keep these figures in shift mode. ``hresetn`` is
synchronous to ``hclk`` and has the AHB-Lite port's budget.

``rst_n`` is asserted asynchronously and reaches only the reset synchronizer,
so it has no port budget. A ``set_max_delay`` of one core period, without
clock latency, keeps its wire bounded, and hold is not checked against it.
The two clocks are asynchronous. Every path between them is bounded by the
shorter period with ``set_max_delay -ignore_clock_latency``, and hold is not
checked between them.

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
