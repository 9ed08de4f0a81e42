Four-state and scan shift checks
================================

Two short simulations cover what the sign-off command does not measure: a
four-state simulation of the RTL in Icarus, which shows that no control
output is unknown after reset, and a scan shift simulation of a placed
netlist through every chain. Both scripts exit non-zero on any failure,
including a missing tool or file, a netlist or RTL that does not compile, and
a simulation that ends without a verdict.

Four-state reset check
----------------------

``tests/four_state/run.sh`` compiles the files listed under ``files`` in the
design description of each level, with the macro and clock-gate models of
``sim/models``, in Icarus (``iverilog -g2012``). Every register starts
unknown. The testbench drives both clocks at their functional periods, holds
every other input at a fixed idle value (no request, no fill, no AHB-Lite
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

Note that a clock gate whose enable is unknown gives an unknown gated clock,
and Icarus treats a change from 0 to X as a rising edge. A register behind
such a gate therefore loads in simulation although it might not in silicon.
Removing the reset of the slice's ``output_held`` flop is not found by this
check for that reason: the output register is cleared by the unknown edge
and ``rsp_data`` reads zero.

Scan shift check
----------------

``tests/scan/run.sh LEVEL ODB`` writes the netlist of a placed database with
``openroad`` (``read_db``, then ``write_verilog``), or takes a netlist
directly when the second argument ends in ``.v``. A top-level run also needs
the slice's database or netlist as a third argument, since chains 0 to 15
pass through the slice instances.

``tests/scan/scan_chains.py`` traces every chain in the netlist from
``scan_in[k]`` to ``scan_out[k]``. It follows the scan input of each SDFH
flop, the scan mux (AO22 with ``scan_en`` on B2) in front of each flop with
an asynchronous reset, buffers and inverters, and the chain pins of slice
instances. Every flop is counted as inverting, because the SDFH and
DFFASRHQN cells have only a QN output, and every inverter on the path adds
one more inversion. The trace must reach ``scan_out[k]`` along one path. The
lengths are compared with the lines that the stitcher writes to the log of
the placement step that ran it (``scan: chain 0 on clk, 702 flops``), which
the script finds beside the database, or which ``SCAN_REPORT`` names.

The testbench is generated from the netlist's ports. It sets ``test_mode``,
``scan_en``, ``rst_n`` and ``hresetn`` high and every other input low, and
runs ``clk`` and ``hclk`` at 100 MHz. Each chain k of length L receives a
pattern of 0011 repeated for L + 8 bits, then a single one, then zeros. The
bench drives ``scan_in`` at the falling edge and samples ``scan_out`` at the
falling edge. The bit sampled in cycle c must equal the bit driven in cycle
c - L, inverted when the chain inverts, for L + 24 cycles. A chain that is one
flop too long or too short, that has the wrong polarity, or that is broken
fails.

The cells are simulated with the platform's own models
(``platforms/asap7/verilog/stdcell``), which exist only in the RVT flavour.
The script writes a copy of them under the LVT and SLVT names that the
netlist uses, with each primitive defined once. Icarus ignores their specify
blocks, so the simulation is zero-delay. The clock-gate cell and the macros
come from ``sim/models``.

.. code-block:: sh

   tests/scan/run.sh kolda_slice build/flow/kolda_slice/results/asap7/kolda_slice/base/3_place.odb
   tests/scan/run.sh kolda_lsu TOP_ODB SLICE_ODB

The hand-made netlist in ``tests/cases/scan_tiny_lsu.v`` and
``tests/cases/scan_tiny_slice.v`` has the same port names as the two levels
and five short chains. It covers what the slice database does not contain:
chains through slice instances, a chain on ``hclk``, a flop with an
asynchronous reset and its scan mux, an inverter in a chain, and a clock
gate.

Both clocks run in phase in shift mode, so the simulation does not show that
no chain mixes ``clk`` and ``hclk`` flops. The stitcher groups flops by
clock, and the trace does not check it again.

Results
-------

===========================  ===================================  ==============================
Run                          Input                                Result
===========================  ===================================  ==============================
four-state, ``kolda_slice``  ``rtl/``                             pass, ``rsp_data`` zero in all
                                                                  100 cycles after the release
four-state, ``kolda_lsu``    ``rtl/``                             fail, Icarus stops at
                                                                  elaboration (see below)
four-state, ``kolda_lsu``    copy of ``rtl/``, two expressions    pass, 410 cycles of ``clk``
                             rewritten as below                   and 192 of ``hclk``,
                                                                  ``req_ready`` high 130 cycles
                                                                  after the release, 4 credits
four-state, ``kolda_lsu``    same copy, reset of the request      fail, ``req_ready`` unknown
                             buffer's ``occupancy`` removed       from cycle 140 on, 271 errors
scan, ``kolda_slice``        placed database ``3_place.odb``      pass, 4 chains of 702 flops,
                                                                  non-inverting, matching the
                                                                  stitcher's report
scan, ``kolda_slice``        its netlist with the scan input of   fail, trace of chain 0 broken
                             one flop (flop 371 of chain 0) cut   after 370 flops, 726 of 726
                                                                  bits wrong
scan, ``kolda_slice``        the same netlist and a bench edited  fail on chains 0 to 2 (356,
                             to expect 701 flops on chain 0, an   726 and 356 bits wrong),
                             inverting chain 1 and 703 flops on   pass on chain 3
                             chain 2
scan, ``kolda_lsu``          ``tests/cases/scan_tiny_*.v``        pass, 5 chains of 2 and
                                                                  3 flops, one inverting
scan, ``kolda_lsu``          the same with one scan input in the  fail, chains 1 and 3 broken
                             slice moved                          in both slice instances
scan, ``kolda_lsu``          placed top database                  not run, no top database
                                                                  exists yet
===========================  ===================================  ==============================

Icarus 13 rejects two expressions of ``rtl/spine/kolda_line_cam.sv`` with
"A reference to a net or variable (`entry') is not allowed in a constant
expression". Both are in ``always_comb`` loops and index a packed
two-dimensional array with the loop variable, then select within the
element: ``entry_line[entry][6:0]`` in the way handoff to a waiting entry and
``received[entry][check_beat]`` in the fill beat check. Written as
``7'(entry_line[entry])`` and ``~(received[entry] >> check_beat)``, which give
the same values, both are accepted. The passing run above used a copy of
``rtl/`` with exactly these two changes. The four-state check of
``kolda_lsu`` fails on ``rtl/`` until the RTL is changed. Icarus also warns
about several ``always_comb`` loops whose step is not a simple addition,
which does not stop the run.

In the passing run ``miss_addr`` and ``miss_id`` are unknown in every judged
cycle of ``clk``, and ``ahb_hrdata`` in every judged cycle of ``hclk``. This
is allowed, since no request or read was made, but a user who samples these
outputs without their valid signal will see X in simulation.
