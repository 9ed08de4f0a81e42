Interface specification
=======================

Kolda-LSU accepts one warp load a cycle on its request port, serves one
128-byte line a cycle from the L1 data banks and returns the loaded words on
the writeback port. Misses leave on the miss request port, and the lines come
back as four beats on the fill port. Configuration, status and counters are
reached from the fabric through an AHB-Lite slave. This page states what is
seen at every port and register, fully enough to verify the unit from it.

The unit is built as the top level ``kolda_lsu``, which contains the spine
logic and four instances ``u_slice0`` to ``u_slice3`` of the hardened bank
slice ``kolda_slice``. Slice k holds sector k (bytes 32k to 32k+31) of every
line.

Parameters
----------

=================  =======  ===================================================
Name               Value    Meaning
=================  =======  ===================================================
``MISS_LINES``     16       line CAM entries, lines outstanding at the L2
                            (accepted range 8 to 24)
lane-group slots   64       missed groups held for replay
fill buffer        4        entries, and so credits of the fill link
request buffer     3        entries
overflow buffer    2        missed groups waiting for a CAM entry or a slot
=================  =======  ===================================================

Clocks and resets
-----------------

===========  =========  ======================================================
Signal       Domain     Behaviour
===========  =========  ======================================================
``clk``      core       850 MHz (1.176 ns); every port but the AHB-Lite port
``rst_n``    core       active low, asserted asynchronously, released through
                        a two-flop synchronizer
``hclk``     fabric     400 MHz (2.5 ns), asynchronous to ``clk``
``hresetn``  fabric     active low, synchronous to ``hclk`` (AHB-Lite)
===========  =========  ======================================================

``rst_n`` is held low for at least one ``clk`` period. The core domain needs
neither ``hclk`` nor ``hresetn``: ``hclk`` may be stopped, or start after the
core, while no transfer is under way.

In scan shift mode (``test_mode`` and ``scan_en`` high) both clocks run at
100 MHz. ``test_mode`` bypasses the reset synchronizer, so that ``rst_n``
reaches the core registers directly. Both test inputs are held low in
functional operation.

Addresses and access codes
--------------------------

A lane address is a 40-bit physical byte address.

==========  ==============================================
Bits        Use
==========  ==============================================
[39:14]     tag (26 bits)
[13:7]      set index (128 sets, 4 ways)
[6:5]       sector, so the slice that holds the bytes
[4:2]       word in the sector
[1:0]       byte in the word
[39:7]      line address (33 bits)
==========  ==============================================

The size and sign code ``req_size[2:0]`` holds the log2 of the access size in
bits [1:0] and sign extension in bit 2.

=================  ========  ===============================================
``req_size[1:0]``  Access    Data returned in the lane
=================  ========  ===============================================
0                  byte      byte at address bits [4:0] of the sector
1                  halfword  halfword at bits [4:1], address bit 0 ignored
2                  word      word at bits [4:2], address bits [1:0] ignored
3                  word      reserved code, served as 2
=================  ========  ===============================================

Bytes are little-endian: byte b of a line is bits [8b+7:8b] of the line, and
of a sector bits [8(b mod 32)+7:8(b mod 32)]. A byte or halfword is placed in
the low bits of the lane and is zero-extended, or sign-extended from its top
bit when ``req_size[2]`` is set.

Top-level ports
---------------

===================  ===  =========  ===========================================
Port                 Dir  Width      Meaning
===================  ===  =========  ===========================================
``clk``              in   1          core clock
``rst_n``            in   1          core reset
``req_valid``        in   1          request offered
``req_ready``        out  1          request taken when both are high
``req_addr``         in   1280       lane i at bits [40i+39:40i]
``req_mask``         in   32         active lanes
``req_warp``         in   6          warp ID
``req_reg``          in   8          destination register
``req_size``         in   3          size and sign code
``wb_valid``         out  1          one group's data is on the port
``wb_data``          out  1024       lane i at bits [32i+31:32i], zero where
                                     ``wb_mask`` is clear
``wb_mask``          out  32         lanes written by this group
``wb_warp``          out  6          warp ID of the request
``wb_reg``           out  8          destination register of the request
``miss_valid``       out  1          miss request offered
``miss_ready``       in   1          miss request taken when both are high
``miss_addr``        out  33         line address
``miss_id``          out  5          CAM entry, below ``MISS_LINES``
``fill_valid``       in   1          fill beat present (one a credit)
``fill_id``          in   5          CAM entry named by the miss request
``fill_beat``        in   2          sector of the line carried
``fill_data``        in   256        the sector, little-endian
``fill_credit``      out  1          one credit returned in this cycle
``hclk``             in   1          fabric clock
``hresetn``          in   1          fabric reset
``ahb_hsel``         in   1          AHB-Lite slave select
``ahb_haddr``        in   12         byte address in the 4 KB window
``ahb_htrans``       in   2          transfer type
``ahb_hwrite``       in   1          write
``ahb_hsize``        in   3          transfer size, word (2) only
``ahb_hready``       in   1          previous transfer done
``ahb_hwdata``       in   32         write data
``ahb_hrdata``       out  32         read data
``ahb_hreadyout``    out  1          transfer done
``ahb_hresp``        out  1          ERROR when high
``scan_en``          in   1          scan shift enable
``test_mode``        in   1          test mode
``scan_in``          in   21         chain inputs
``scan_out``         out  21         chain outputs
===================  ===  =========  ===========================================

The scan chains are numbered as follows: chains 0 to 15 are the slices'
(chain 4k+j is chain j of ``u_slice``\ k), chains 16 to 19 are the spine's
``clk`` chains and chain 20 is the ``hclk`` chain.

Load requests
-------------

A request is accepted in the cycle in which ``req_valid`` and ``req_ready``
are both high. ``req_ready`` comes from a register and depends only on the
occupancy of the three-entry request buffer, the enable bit of ``CONFIG`` and
reset, never on ``req_valid`` in the same cycle. It is high in a cycle when
fewer than three entries were occupied at the end of the previous cycle, so a
run of requests that each take one group is accepted at one a cycle. Until
it is taken, a request may be withdrawn or changed.

The coalescer takes the oldest request. Each cycle it picks the lowest active
lane as the leader, serves every active lane whose line address equals the
leader's as one group, and clears those lanes from the remaining mask. A
request whose lanes touch n lines therefore issues n groups in n issue slots,
lowest leader first. A request with an empty mask is accepted and takes one
issue slot, but reads no tag and gives no writeback.

Each group is written back exactly once, for every lane of its mask, by one
``wb_valid`` cycle. On an idle unit, the first group of a request that hits
is written back 8 cycles after the request is accepted, whichever slice holds
its data: ``wb_valid`` is high in cycle 8 when the request was accepted in
cycle 0. A later group of the same request follows one cycle after the
previous one. The order of writebacks within a
request, and between requests, is free. The core must not issue a request
whose warp and destination register have a load outstanding.

Writeback
---------

``wb_valid`` is high for one cycle per group and has no back-pressure. In that
cycle ``wb_mask`` is the group's lane mask, and ``wb_data`` holds, in each lane
of the mask, the value loaded by that lane's address and the request's size
code. Lanes outside ``wb_mask`` are zero. ``wb_warp`` and ``wb_reg`` are those
of the request. When ``wb_valid`` is low, the other writeback outputs are
zero, except in the first three cycles after ``rst_n`` is asserted, when
they can still carry the last group's fields and the slices' last output,
or any value at power-up.

Misses, merges and fills
------------------------

A group misses when no way of its set holds its tag as valid and not pending.
A missed group is looked up in the line CAM.

* If a live entry holds the line and has not yet written its closing tag,
  the group is merged: it takes a lane-group slot linked to that entry.
* Otherwise it allocates a CAM entry and a slot. The entry takes a victim way
  by pseudo-LRU among the ways of the set that no live entry holds, writes
  the tag as pending, and sends one miss request. The lowest free entry and
  the lowest free slot are taken.
* If every way of the set is held by live entries, the new entry waits
  without a way. When an entry of that set is freed, its way goes to the
  oldest waiting entry of the set, which then writes its pending tag and
  sends its miss request. A new miss in a set that has a waiting entry waits
  behind it.
* A group that finds no free CAM entry (when it needs one) or no free slot
  goes to the two-entry overflow buffer. From the next cycle no new group is
  issued until the buffer is empty. Held groups retry ahead of new groups as
  entries and slots free, and are then resolved as above.

Hits keep issuing at one line a cycle while every CAM entry is outstanding.

The pseudo-LRU state is a 3-bit tree a set. Bit 0 points at the half (ways 0
and 1, or 2 and 3) to take next, and bits 1 and 2 at the way within each
half. The victim follows the bits among the ways that no live entry holds.
Where the half pointed at is fully held, the other half is taken, and where
the way pointed at is held, its neighbour. Valid bits play no part, so an
invalid way is not preferred. A hit, an allocation that takes a way and a
retry that takes a way point the tree away from that way. The bits are
cleared by ``rst_n`` and kept by an invalidate.

The miss request port is valid/ready. ``miss_addr`` and ``miss_id`` are
stable while ``miss_valid`` is high and ``miss_ready`` is low, and hold their
last value while ``miss_valid`` is low. Miss requests
leave in the order in which their entries took a way. ``miss_id`` is the
entry's index, below ``MISS_LINES``, and an index is not reused until its
entry is freed.

The fill link is credit-based. After ``rst_n`` is released and the tag clear
has ended, ``fill_credit`` is high for one cycle for each of the four fill
buffer entries, one a cycle, and afterwards for one cycle each time an entry
is freed. The L2 sends a beat only while it holds a credit and sends each
beat once. A line comes back as four beats, one for each value of
``fill_beat``, in any order and interleaved with other lines. Beat k carries
sector k of the line and is written into slice k.

A beat is accepted when its ``fill_id`` names a live entry whose miss request
has been taken and that has not yet received beat ``fill_beat``. Any other
beat is dropped: it writes nothing, increments ``DROPPED_BEATS``, sets the
fill error bit of ``STATUS``, and its credit is returned. A beat may arrive
from the cycle in which its miss request is taken.

After the fourth beat of an entry, one issue slot writes its tag valid with
pending clear. From that slot on, the entry accepts no merges and a group to
the line hits. The entry's groups are then replayed one slot each, in the
order in which they were linked, and each is written back as above. The entry
and its way become free after its last replay issues.

Issue priority
--------------

One slot is issued a cycle. Its kind is chosen in this order:

1. a fill beat write (oldest beat in the fill buffer),
2. a closing tag write of an entry that has all four beats, then the retry of
   a waiting entry that has been given a way, then a group held in the
   overflow buffer (issued only when a CAM entry and a slot are free),
3. a replay,
4. a new group from the request buffer.

Where two requests meet on one address or resource, the outcome is:

================================  ==============================================
Case                              Outcome
================================  ==============================================
two warps miss on one line        the first allocates the entry, the second is
                                  merged, both are replayed in issue order
hit beside a fill of its set      the hit reads its own way, which no fill
                                  writes; the fill writes only its pending way
merge beside the closing tag      the closing write outranks new groups, so a
write                             group issued beside the last fill write is
                                  merged and replayed, and one issued after the
                                  closing write hits
replay beside a new request       a replay goes first once its lane-group
                                  slot has been read, so new and held groups
                                  issue between an entry's replays; writeback
                                  order free
group to a line beside the        the group hits until the waiting entry's
release of its way to a waiting   retry writes its pending tag, and misses
entry                             after it; the order against the entry's
                                  replays is free
new miss in a set with a          the new entry waits behind the waiting one
waiting entry
invalidate under traffic          see ``CONFIG``; groups issued before the
                                  clear starts complete with the old data
register access beside a core     ERROR if the core is in reset or enters it
reset                             before the access completes
================================  ==============================================

Resets
------

``rst_n`` alone resets the core domain. The request buffer, every group in
flight, the line CAM, the slots, the overflow and fill buffers, the miss
request and the counters are cleared, and ``CONFIG`` returns to its reset
value. No writeback, miss request or credit is produced for work in flight.
After the release, the tags of all 128 sets are cleared, one set a cycle.
While ``rst_n`` is asserted, and until that clear ends, ``req_ready``,
``miss_valid``, ``fill_credit`` and ``wb_valid`` are low. Then ``req_ready``
rises and the four credits are returned: ``req_ready`` is high from the
131st rising edge of ``clk`` after the release, in simulation. The L2 end of
the miss and fill link is reset with ``rst_n``: it discards every miss
request taken from the unit and every beat not yet sent, and its credit count
restarts at zero.

``hresetn`` alone resets the AHB-Lite slave. While it is asserted
``ahb_hreadyout`` is high and ``ahb_hresp`` low. The core's configuration and
traffic are untouched. A write under way when ``hresetn`` is asserted is
performed by the core exactly once with its own address and data, or not at
all, and never changes another register. The first transfer after the
release is served.

Register block
--------------

Registers are 32 bits wide and word access only. The AHB-Lite slave decodes
``ahb_haddr`` within a 4 KB window and answers IDLE and BUSY transfers with a
zero-wait OKAY. Registers of the core domain are reached through a request
and acknowledge handshake, during which ``ahb_hreadyout`` is low.

==========  ===============  ======  =====  ======================================
Offset      Name             Access  Side   Fields
==========  ===============  ======  =====  ======================================
0x000       CONFIG           RW      core   [0] enable, reset 1
                                            [1] invalidate all, write 1 to start,
                                            reads 1 until the clear has ended
                                            [2] clear counters, write 1, reads 0
                                            [3] clear fill error, write 1, reads 0
0x004       STATUS           RO      hclk   [0] idle, [1] fill error,
                                            [2] core in reset
0x008       OUTSTANDING      RO      core   [4:0] live CAM entries
0x010       REQUESTS         RO      core   requests accepted
0x014       LINES            RO      core   groups issued from requests
0x018       HITS             RO      core   groups that hit
0x01C       MISSES           RO      core   CAM entries allocated
0x020       MERGES           RO      core   groups merged into an entry
0x024       FILL_BEATS       RO      core   beats accepted
0x028       REPLAYS          RO      core   groups replayed
0x02C       DROPPED_BEATS    RO      core   beats dropped
==========  ===============  ======  =====  ======================================

Unused bits read as zero and are ignored on writes. Counters are 32 bits,
wrap, and are cleared by ``rst_n`` and by ``CONFIG`` bit 2. A counter counts
an event one cycle after it, and an event in the cycle that a clear takes
effect is lost. ``LINES`` counts new groups of a non-empty mask, ``HITS`` new
and held groups that hit (a replay is not a hit), and ``MISSES`` every
allocation, waiting entries included. A held group counts once, when it is
resolved, so that ``LINES`` equals ``HITS`` + ``MISSES`` + ``MERGES`` once the
unit is idle.

When ``enable`` is cleared, ``req_ready`` falls in the next cycle and work
already accepted completes. ``STATUS`` bits are single bits synchronized into ``hclk``: idle
is high when the request buffer, the pipeline, the CAM and the fill and
overflow buffers, the writeback pipeline, the miss queue and the replay
engine are empty and no tag clear is running. Fill error is sticky
until ``CONFIG`` bit 3 is written or ``rst_n``. Core in reset is high while
the core's internal reset is asserted and while the tag clear that follows it
runs. Idle is low while core in reset is high, except that idle can fall one
``hclk`` cycle after core in reset rises as ``rst_n`` is asserted, since each
bit crosses on its own. Each bit reaches ``STATUS`` two or three ``hclk``
cycles after it changes in the core, and is valid from the fourth ``hclk`` cycle after
``hresetn`` is released.

An invalidate stops new groups from the request buffer from the cycle after
the core takes the write, while
requests are still accepted into the buffer. Fills, closing tag writes,
retries and replays go on. When no group is in CO or TC, the overflow buffer
is empty and no CAM entry is live, the valid bits of all 128 sets are cleared,
one set a cycle, with issue held. New groups then resume and the bit reads 0.
A write of 1 while an invalidate is pending or clearing may be served by that
clear.

A transfer completes with an ERROR response (two cycles, ``ahb_hresp`` high
and ``ahb_hreadyout`` low then high) when:

* ``ahb_hsize`` is not a word or ``ahb_haddr[1:0]`` is not zero,
* the address names no register,
* it writes a read-only register,
* it reaches a core-domain register while the core is in reset, or the core
  enters reset before the access completes.

Otherwise it completes with OKAY. ``STATUS`` is read with no wait state. An
access to a core-domain register takes four or five wait states when the
handshake is idle. One that starts within 20 ``hclk`` cycles of the end of
another core-domain access first waits for the previous handshake to end,
which adds up to three wait states, because the acknowledge must fall through the ``clk`` and
``hclk`` synchronizers. The first core-domain access after ``hresetn`` is
released takes up to nine more wait states than an idle one (14 in all),
whether or not the reset cut a transfer, while the slave makes sure that the
core has finished with any transfer that the reset cut. The three-cycle
allowance above does not add to it. This holds when the access's address
phase is sampled at the second ``hclk`` edge after the release or later, as a
master reset with ``hresetn`` gives it; one sampled at the first edge takes
one more. The handshake holds the address,
direction, write data and read data in flip-flops without reset, which change
only when a new transfer starts, so that neither reset alone can corrupt a
transfer.
