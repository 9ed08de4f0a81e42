Bank slice
==========

``kolda_slice`` is the hardened bank slice. Four instances hold the four
32-byte sectors of every line, and slice k holds sector k. A slice takes one
command a cycle from the spine, either a fill write of one sector or a read of
one sector for up to 32 lanes, and returns 32 lanes of 32 bits. The slice has
no parameters.

Every input is registered in ``u_input`` next to its pin, and ``rsp_data``
comes straight from the output register in ``u_align``. The only other output,
``scan_out``, is tied low in the RTL because scan is inserted by the flow.

Pipeline
--------

A command at the pins in cycle N gives ``rsp_data`` in cycle N+4.

=====  ======  ===================  ==============================================
Cycle  Stage   Unit                 Work
=====  ======  ===================  ==============================================
N      input   ``u_input``          command captured by the input registers
N+1    DA      ``u_data``           macro address, enables and fill data driven
                                    from the input registers, lane fields moved
                                    to the address stage register
N+2    WS      ``u_data``,          macro read data, row select by the registered
               ``u_crossbar``       ``way[1]``, word select of each lane into the
                                    lane register
N+3    AL      ``u_align``          byte and halfword alignment, sign extension,
                                    masking, into the output register
N+4    out                          ``rsp_data`` valid
=====  ======  ===================  ==============================================

The WS stage holds the longest logic: the macro clock-to-output (218 ps in the
kit's view, 240 ps with the 10% derating), the 2:1 row multiplexer, the fanout
of each sector bit to 32 lanes and the 8:1 word multiplexer. The row select and
the word offsets come from registers, so their buffer trees settle while the
macro is still reading.

Data macros
-----------

The four ``fakeram_256x128`` macros stand in two rows of two. Both macros of a
row take the same address, ``{set, way[0]}``, and ``way[1]`` picks the row.

===============================  ====  ======  =========================
Instance                         Row   Ways    Sector bits
===============================  ====  ======  =========================
``u_data/u_row0_low/u_macro``    0     0, 1    [127:0]
``u_data/u_row0_high/u_macro``   0     0, 1    [255:128]
``u_data/u_row1_low/u_macro``    1     2, 3    [127:0]
``u_data/u_row1_high/u_macro``   1     2, 3    [255:128]
===============================  ====  ======  =========================

A valid command enables both macros of its row and no others. A fill write
(``cmd_write`` high) writes ``cmd_fill_data[127:0]`` into the low macro and
``cmd_fill_data[255:128]`` into the high macro of the row, and returns zero on
``rsp_data``. The idle row keeps its last read data, which is why the row is
selected by the registered ``way[1]`` and never by an OR of the rows.

A fill write in cycle N is written at the end of N+1, and a read in cycle N+1
of the same set and way reads it at the end of N+2, so a read directly after a
fill sees the new data.

Lane crossbar and alignment
---------------------------

Lane i takes its offset from ``cmd_offset[5i+4:5i]``, which is address bits
[4:0] within the sector. ``u_crossbar`` selects the 32-bit word at offset bits
[4:2] from the 256-bit sector of the selected row and keeps offset bits [1:0]
beside it. ``u_align`` then applies the size and sign code of the interface
specification (section Addresses and access codes).

==============  ===============================================================
``size[1:0]``   Lane result
==============  ===============================================================
0               byte at offset bits [1:0] of the word, in bits [7:0]
1               halfword at offset bit 1 of the word, in bits [15:0]
2, 3            the word
==============  ===============================================================

Bytes are little-endian. With ``size[2]`` set, a byte or halfword is
sign-extended from its top bit, otherwise it is zero-extended. A lane whose
``cmd_mask`` bit is clear returns zero. ``rsp_data`` is also zero after a fill
write, in every cycle that follows no read and after reset, so the spine can
OR the four slices.

Clock gates
-----------

The wide registers are behind ``kolda_clock_gate`` instances, with their test
enable on ``scan_en``. The valid bits, the set and way registers and the row
select are clocked every cycle.

====================================  =====  =============================  =========================
Instance                              Bits   Registers                      Enable
====================================  =====  =============================  =========================
``u_input/g_group[g]/u_read_gate``    24     mask and offsets of lanes      read command at the pins
                                             4g to 4g+3, size in group 0
``u_input/g_group[g]/u_fill_gate``    32     fill data of lanes 4g to       fill command at the pins
                                             4g+3
``u_crossbar/u_address_gate``         195    address stage lane fields      read in the input stage
``u_crossbar/u_select_gate``          1123   lane words, byte offsets,      read in the address
                                             mask, size                     stage
``u_align/u_output_gate``             1024   ``rsp_data``                   read in the lane stage,
                                                                            or ``rsp_data`` not yet
                                                                            cleared
====================================  =====  =============================  =========================

The eight read gates and eight fill gates (``g`` from 0 to 7) share their
enables.

The output register loads the zeros of an idle cycle once after each read, so
it holds zero without being clocked while the slice is idle.

The input stage's gates take their enables straight from the command pins,
whose budget counts from the mean clock arrival at the registers. A gate's
clock pin stands above its subtree, ahead of that mean, so each gate serves
only a group of four lanes: with one gate for the whole bank its enable
missed setup by 13 ps at sign-off.

Reset
-----

``rst_n`` is synchronous and comes registered from the spine. It clears the
read and write valid bits of the input, address and lane stages, and sets
``output_held`` so that the output register is cleared by the next clock
edge. Datapath registers and the macros are not reset. A read whose valid bit
is cleared returns zero. A read already in the lane register when reset is
asserted still reaches ``rsp_data``, because the output register samples the
lane register's valid bit from before the edge. ``rsp_data`` is zero from the
second clock edge of reset on.

Pins
----

All signal pins are on the spine-facing edge.

=================  ===  =====  ==================================================
Pin                Dir  Width  Meaning
=================  ===  =====  ==================================================
``clk``            in   1      core clock
``rst_n``          in   1      synchronous reset, active low
``scan_en``        in   1      scan shift enable, test enable of the clock gates
``test_mode``      in   1      test mode, not used inside the slice
``scan_in``        in   4      chain inputs
``scan_out``       out  4      chain outputs, tied low in the RTL
``cmd_valid``      in   1      command present
``cmd_write``      in   1      fill write when high, read when low
``cmd_set``        in   7      set index
``cmd_way``        in   2      way, bit 1 picks the macro row
``cmd_mask``       in   32     lanes served by a read
``cmd_offset``     in   160    lane i at [5i+4:5i], address bits [4:0]
``cmd_size``       in   3      size and sign code
``cmd_fill_data``  in   256    sector written by a fill
``rsp_data``       out  1024   lane i at [32i+31:32i]
=================  ===  =====  ==================================================

Size
----

The slice was synthesized once with yosys 0.69 (``read_slang``, ``synth
-flatten``, ``abc`` against the ASAP7 LVT SS Liberty, the data macros as
black boxes from their Liberty). This is a sizing run outside the flow, before
placement and buffering.

=======================  ==========  ==========
Figure                   Estimate    Measured
=======================  ==========  ==========
standard cells           19,000      17,920
flip-flops                           2,808
clock gates                          5
standard-cell area                   2,539 um2
=======================  ==========  ==========

In the same netlist, timed in OpenSTA without wires against 1.176 ns less
35 ps of uncertainty, the path from a macro's ``rd_out`` through the row and
word multiplexers arrives at 500 ps (634 ps of slack). Inputs arriving 823 ps
into the cycle reach the clock-gate enables 29 ps later (248 ps of slack). The
one long path starts at the unbuffered ``row_select`` register, which drives
the 256 row multiplexers with a fanout of 321, and the inverted select with
245 more. The flow's buffering must split it, and it then settles well before
the macro data arrive. These figures rest on the kit's typical-only
SRAM view and on an unplaced netlist, so they are estimates.

Verification
------------

``tests/slice/run.sh`` builds the testbench ``kolda_slice_tb`` with the
project's macro and clock-gate models and runs it in Verilator and in Icarus.
The testbench fills the four ways of 49 sets, including sets 0 and 127, with
about one cycle in ten left idle, and then reads only lines it has filled. It
issues about 800 reads with every size and sign code, six offset patterns
(all zero, lane i at byte i, the reverse, one common offset, one byte in each
word, random) and five mask patterns (all, none, alternate lanes, the two end
lanes, random). Fill writes and idle cycles are mixed in, half of the fills
are followed directly by a read of the same line, and ``rst_n`` is asserted for two cycles
in mid-traffic. Idle cycles drive random values on every command field.
Every cycle's ``rsp_data`` is compared with a reference computed from the
sector bytes directly, and the run passes when its last line is
``BENCH PASS``. Verilator starts every variable random and Icarus starts it
unknown, so the clearing of ``rsp_data`` by reset is checked in both. The two
simulators together take about 12 s.

The check was seen to fail on broken copies of the RTL, made under the build
directory and run with ``SLICE_RTL=<copy> tests/slice/run.sh``:

===========================================================  ==================
Change in the copy                                           Result
===========================================================  ==================
halfword sign taken from bit 7 in ``kolda_slice_align``      55 mismatches
row chosen by the unregistered ``way[1]``                    325 mismatches
``output_held`` reset to zero                                206 mismatches
address stage valid bit stuck at one                         128 mismatches
===========================================================  ==================

Two changes passed, as expected: swapping the set and way bits of the macro
address is invisible at the pins, and loading the read fields on every valid
command changes only power.
