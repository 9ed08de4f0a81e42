Register block
==============

``kolda_reg_block`` holds the AHB-Lite slave of Kolda-LSU and every register
of the map given in the interface specification, section "Register block".
The slave runs on ``hclk`` and serves ``STATUS`` itself. ``CONFIG``,
``OUTSTANDING`` and the eight counters live in the core domain on ``clk`` and
are reached through a four-phase request and acknowledge handshake. The block
is placed in the spine at mid-height, where the AHB wires arrive through the
channel between the slices.

Structure
---------

=======================  =====  ==================================================
Module                   Clock  Contents
=======================  =====  ==================================================
``kolda_reg_block``      both   the boundary to the spine, and the four parts below
``kolda_ahb_slave``      hclk   address decode, transfer state, ``ahb_hrdata``,
                                ``ahb_hreadyout`` and ``ahb_hresp``
``kolda_reg_status``     hclk   synchronizers of idle, fill error and core in reset
                                (``STATUS`` bits 0 to 2)
``kolda_reg_handshake``  both   payload and request on ``hclk``, request
                                synchronizer, acknowledge, read data and verdict
                                on ``clk``, and the synchronizers back to ``hclk``
``kolda_reg_core``       clk    ``CONFIG``, fill error, event registers, read select
``kolda_reg_counter``    clk    one 32-bit counter (eight instances)
=======================  =====  ==================================================

Every single-bit crossing goes through ``kolda_sync``. The synchronizers on
``hclk`` have their reset tied off, so they keep following the core while
``hresetn`` is asserted and ``STATUS`` is current in the first transfer after
it.

Ports
-----

===================  ===  =====  =========  ================================================
Port                 Dir  Width  Domain     Meaning
===================  ===  =====  =========  ================================================
``hclk``             in   1      fabric     fabric clock
``hresetn``          in   1      fabric     synchronous reset of the slave
``ahb_hsel``         in   1      fabric     AHB-Lite slave select
``ahb_haddr``        in   12     fabric     byte address in the 4 KB window
``ahb_htrans``       in   2      fabric     transfer type
``ahb_hwrite``       in   1      fabric     write
``ahb_hsize``        in   3      fabric     transfer size
``ahb_hready``       in   1      fabric     previous transfer done
``ahb_hwdata``       in   32     fabric     write data (bits [3:0] are used)
``ahb_hrdata``       out  32     fabric     read data, from a register
``ahb_hreadyout``    out  1      fabric     transfer done
``ahb_hresp``        out  1      fabric     ERROR when high
``clk``              in   1      core       core clock
``reset_n``          in   1      core       internal core reset, asserted asynchronously
``core_in_reset``    in   1      core       reset asserted or post-reset tag clear running
``scan_en``          in   1      --         not used in RTL (the block has no clock gate)
``ev_request``       in   1      core       one request accepted
``ev_line``          in   1      core       one group issued from a request
``ev_hit``           in   1      core       one group hit
``ev_miss``          in   1      core       one CAM entry allocated
``ev_merge``         in   1      core       one group merged
``ev_fill_beat``     in   1      core       one beat accepted
``ev_replay``        in   1      core       one group replayed
``ev_dropped_beat``  in   1      core       one beat dropped, also sets the fill error bit
``outstanding``      in   5      core       live CAM entries
``idle``             in   1      core       unit idle
``invalidate_busy``  in   1      core       invalidate waiting or clearing
``cfg_enable``       out  1      core       ``CONFIG`` bit 0, reset 1
``cfg_invalidate``   out  1      core       one-cycle pulse on a write of 1 to ``CONFIG`` bit 1
===================  ===  =====  =========  ================================================

Transfers
---------

The slave samples an address phase when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high in a cycle in which its own ``ahb_hreadyout`` is
high. IDLE and BUSY transfers leave it idle, so they get a zero-wait OKAY.
``ahb_hreadyout`` and ``ahb_hresp`` are decoded from the state register.

A transfer that fails the decode of the interface specification (size not a
word, address not aligned, no register, write of a read-only register) gets
the two-cycle ERROR response at once, and no request is launched. A read of
``STATUS`` is a zero-wait OKAY. Its data are the three synchronized bits
taken at the address phase.

A core-domain transfer runs as follows, with cycle 0 the address phase.

#. In cycle 1, the first data cycle, the slave holds ``ahb_hreadyout`` low.
   When the handshake is free (acknowledge low, and the settle wait after
   ``hresetn`` over), it loads the payload (register index, direction,
   ``ahb_hwdata[3:0]``) and raises the request at the end of the cycle.
#. The request passes the two flops of ``kolda_sync`` on ``clk``. In the clock
   after its rising edge appears there, the core acts once: it loads the
   read data with the addressed register and the verdict with
   ``core_in_reset``, performs a write if the verdict is clear, and raises
   the acknowledge. This is 2 or 3 ``clk`` cycles (2.4 to 3.5 ns) after the
   request rose.
#. The acknowledge passes two flops on ``hclk``. In the cycle after it
   appears, the slave loads ``ahb_hrdata`` from the read data, lowers the
   request and ends the wait with OKAY, or with ERROR when the verdict is set.
#. The core lowers the acknowledge when it sees the request low. The next
   transfer launches only once the acknowledge is seen low.

An isolated transfer therefore has 4 or 5 wait states at 850 MHz and
400 MHz. A transfer that follows within a few cycles waits in cycle 1 until
the previous acknowledge has fallen. The testbench measured 4 to 6.

Core registers
--------------

A write to ``CONFIG`` loads bit 0 into ``cfg_enable``. Bit 1 gives a
one-cycle ``cfg_invalidate`` pulse in the next cycle and sets a pending bit,
which clears once ``invalidate_busy`` is seen high, so the bit reads 1 from
the write until ``invalidate_busy`` falls. Bit 2 gives a clear pulse to the
counters in the next cycle. Bit 3 clears the fill error bit. Bits 2 and 3
read 0.

The event inputs are registered before they count, so a counter follows its
event by one cycle. An event in the cycle of the counter clear is lost. A
dropped beat in the cycle in which bit 3 is written leaves the fill error bit
set. The slave launches writes to ``CONFIG`` only, so the core treats every
write it receives as one.

Resets
------

``hresetn`` is used as a synchronous reset of the slave's state, the request
and the settle counter. From the first ``hclk`` edge at which it is sampled
low, ``ahb_hreadyout`` is high and ``ahb_hresp`` low. ``reset_n`` clears the
core-side registers asynchronously, and ``CONFIG`` returns to 1. The payload
on ``hclk``, and the read data and verdict on ``clk``, have no reset and change
only when a transfer starts, so neither reset can change what the other side
reads. The launch is also gated with ``hresetn``, so the payload does not
change in a cycle in which the reset is asserted.

Fabric reset during a transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let H0 be the first ``hclk`` edge at which ``hresetn`` is sampled low. The
request, if high, falls at H0.

=================================  ==============================================
Phase at H0                        Outcome in the core
=================================  ==============================================
address phase, or cycle 1 before   nothing is launched and the payload keeps its
the request rose                   value
request high, core not yet acted   the request was high for at least one
                                   ``hclk`` cycle (2.5 ns, more than one ``clk``
                                   period). The core either acts once on its
                                   rising edge with the held payload, or never
                                   sees it.
core acted, acknowledge not yet    the write has been done once. The core lowers
seen                               the acknowledge when the request falls.
after the acknowledge was seen     the transfer has completed
=================================  ==============================================

In every case the core loads exactly the written value into ``CONFIG``, or
does nothing. No other register is touched, and no reset value is loaded.

After the release the slave must not launch a request until it is sure that
the core has finished with the old one, because a stale low acknowledge would
let a new payload change under the core's action, or let the core take two
requests as one. A request cut at H0 falls at H0. If the core acts on it, its
first synchronizer flop took it by H0, the core raises the acknowledge by
H0 + 2 ``clk`` periods and lowers it by H0 + 3 periods (3.5 ns), before H2.
The acknowledge is therefore out of its synchronizer by H2 and seen by the
slave at H3 at the latest. The settle counter is loaded with 8 at every edge
at which ``hresetn`` is low, counts down at each later edge with the
acknowledge seen low, and is loaded again while it is seen high. It is still
at least 5 at H3, so a late acknowledge is always caught. The counter stays
at 0 until the next ``hresetn``, so it costs nothing in normal operation.

The reload sets the wait of the first transfer after the release. With
``hresetn`` low for one cycle (H1 is the first edge at which it is sampled
high), an acknowledge seen high at H2 or H3 loads the counter again, and it
reaches 0 at H11 at the latest. A master reset with ``hresetn`` gives its
first address phase at H2 at the earliest. That transfer is accepted in its
first cycle, and its request rises at H12, nine edges later than for an
isolated transfer whose address phase is at H2. The first core-domain
transfer after the release therefore has up to 9 more wait states than an
idle one, 14 in all, whether or not the reset cut a transfer. Without an
acknowledge seen after H0 the counter reaches 0 at H8, and the transfer has
10 or 11. A longer ``hresetn`` gives no more. A master that is not reset
with ``hresetn`` can give the address phase at H1; the request still rises
at H12 in the worst case, ten edges after that of an isolated transfer with
its address phase at H1, and the transfer has up to 15 wait states.

Core reset during a transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slave learns that the core is held in reset from ``core_running``, a flop
cleared by ``reset_n`` and set in the next clock, synchronized into
``hclk``. It falls with ``reset_n`` and rises one ``clk`` cycle after the
release, and the slave sees each change two or three ``hclk`` cycles later.

==========================================  ======================================
Case                                        Outcome
==========================================  ======================================
core held in reset at cycle 1               no request, ERROR
``reset_n`` asserted after the request      the request synchronizer and the
rose, before the core acted                 acknowledge are cleared. The slave
                                            sees the core held within three
                                            cycles, lowers the request and ends
                                            with ERROR.
request seen during the tag clear           the core acknowledges with the verdict
(``reset_n`` high, ``core_in_reset`` high)  set and does nothing. ERROR.
core acted, then ``reset_n`` before the     the acknowledge may be cleared before
acknowledge was seen                        it crosses. The slave ends with ERROR,
                                            or with OKAY if it saw the
                                            acknowledge. A write done in this way
                                            is undone by the reset.
acknowledge seen, then ``reset_n``          the read data and verdict have no
                                            reset, so the transfer ends with OKAY
                                            and the value read
==========================================  ======================================

Because the core gives the verdict itself at the moment it acts, a transfer
in the first ``hclk`` cycle after ``core_in_reset`` falls is served with OKAY,
and a transfer can never be reported as ERROR after the core has performed it
outside reset. The synchronized ``core_in_reset`` is used for ``STATUS``
only, because its fall reaches ``hclk`` two or three cycles late.

Crossings
---------

=============================================  ==========  ====================================================
Signal                                         Direction   Scheme
=============================================  ==========  ====================================================
``request``                                    hclk > clk  synchronizer ``u_handshake.u_request_sync``
``acknowledge``                                clk > hclk  synchronizer ``u_handshake.u_acknowledge_sync``
``core_running``                               clk > hclk  synchronizer ``u_handshake.u_running_sync``
``idle``                                       clk > hclk  synchronizer ``u_status.u_idle_sync``
``fill_error``                                 clk > hclk  synchronizer ``u_status.u_fill_error_sync``
``core_in_reset``                              clk > hclk  synchronizer ``u_status.u_core_in_reset_sync``
``payload_index``, ``payload_write``,          hclk > clk  data, loaded only at the launch, taken by the core
``payload_data``                                           in the cycle of the request's rising edge out of
                                                           ``u_request_sync``
``read_data``, ``refused``                     clk > hclk  data, loaded only at the core's action, taken by
                                                           the slave while the acknowledge out of
                                                           ``u_acknowledge_sync`` is high
=============================================  ==========  ====================================================

``reset_n`` reaches the core-side registers and the reset pin of
``u_request_sync`` only.

Directed test
-------------

``tests/regs/run.sh`` builds ``tests/regs/kolda_reg_block_tb.sv`` with
Verilator (``--binary --timing``) into ``build/regs/`` and runs it five times
with different ``clk`` periods and phases against ``hclk`` at 2.5 ns. A run
passes when it prints ``BENCH PASS`` and the script exits non-zero on any
other result. The bench models the core's reset synchronizer, the 128-cycle
tag clear and the spine's answer to an invalidate. It drives the AHB inputs
200 ps after the clock edge, because Verilator gave the design the new value
of a signal written at the edge itself.

===========================  ===================================================
Part                         Checks
===========================  ===================================================
register map                 write and read back of ``CONFIG``, ``STATUS`` with
                             each bit, ``OUTSTANDING``, all eight counters after
                             known events, invalidate answered at once and 60
                             cycles late, clear counters, clear fill error, a
                             pipelined sequence with IDLE and BUSY transfers
ERROR cases                  every non-word size, every misalignment, seven
                             unmapped addresses, writes of every read-only
                             register, core held in reset, core in its tag clear
core reset sweep             48 reads and 48 writes with ``rst_n`` asserted at
                             steps of 0.7 ns through the transfer. Each ends
                             with ERROR or with OKAY and the right data, and
                             the first transfer after the tag clear is served.
fabric reset sweep           96 writes of ``CONFIG`` with ``hresetn`` at 0 to 11
                             cycles into the data phase, for one or two cycles.
                             ``CONFIG`` holds the old or the new value, the
                             counters are cleared only with the new value, the
                             invalidate pulse comes once or not at all, and the
                             first transfer after the release is served.
fabric reset during reads    16 reads cut by ``hresetn``, each followed at once
                             by a read of another register
monitors                     idle outputs under ``hresetn``, the two-cycle
                             ERROR shape, one-cycle ``cfg_invalidate``
===========================  ===================================================

===============================  ==========  ==================================
Run                              Result      Sweep outcomes
===============================  ==========  ==================================
clk 1.176 ns, phase 0            BENCH PASS  writes 87 done, 9 not; reads 68
                                             OKAY, 28 ERROR
clk 1.176 ns, phase 0.411 ns     BENCH PASS  87 and 9; 66 and 30
clk 1.176 ns, phase 1.003 ns     BENCH PASS  88 and 8; 65 and 31
clk 1.0 ns, phase 0.077 ns       BENCH PASS  88 and 8; 67 and 29
clk 1.3 ns, phase 0.25 ns        BENCH PASS  88 and 8; 65 and 31
===============================  ==========  ==================================

The test was seen to fail on three deliberately broken copies of the RTL,
made under ``build/regs/broken/`` and not committed, by running
``tests/regs/run.sh build/regs/broken/NAME``.

=================  ===============================================  ==============================
Copy               Change                                           Failure
=================  ===============================================  ==============================
``payload_reset``  write data cleared by ``hresetn``                counters not cleared although
                                                                    ``CONFIG`` changed, lost
                                                                    invalidate (every run)
``no_settle``      settle wait removed                              wrong data in the first read
                                                                    after ``hresetn`` (every run)
``read_reset``     read data and verdict cleared by ``reset_n``     OKAY with 0 in the core reset
                                                                    sweep (every run)
=================  ===============================================  ==============================

The bench has no metastability model, so a synchronizer always resolves at
the edge at which its input is sampled. Counter wrap at 2^32 is not tested.
