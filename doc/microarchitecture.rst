Spine microarchitecture
=======================

The spine is the logic of ``kolda_lsu`` outside the four bank slices. It takes
warp requests into a three-entry buffer, coalesces them into line groups,
looks the groups up in the tags, sends one command a cycle to the slices and
ORs their results into the writeback register. Missed groups are merged per
line in the line CAM, held in the lane-group store and replayed through the
same read path when their line has been filled.

Every issue slot passes the stages of the plan (section "Pipeline") one a
cycle and never stalls after issue. All hazards are resolved in CO, from
registered state, and in TC, where every table is updated at the edge that
ends the stage.

Units
-----

=============================  ========  =============================================
Module                         Stage     Contents
=============================  ========  =============================================
``kolda_request_buffer``       accept    head register and two-entry queue, head's
                                         remaining lane mask, ``req_ready``
``kolda_coalescer``            CO        leader's line, line compare, end of request
``kolda_issue_arbiter``        CO        slot priority, CO output registers, tag read
``kolda_tag_stage``            TC        way compare with forwarding, pseudo-LRU,
                                         victim, tag write port
``kolda_line_cam``             TC        ``MISS_LINES`` entries, wait chains, fill
                                         beat check, closing and retry picks
``kolda_overflow_buffer``      TC, CO    two held groups
``kolda_group_store``          TC        slot free list, slot fields and links,
                                         lane-group macro port
``kolda_replay_engine``        CO        list walk, read-ahead of the next group
``kolda_miss_queue``           port      entries in the order of their pending tag
                                         writes, miss request register
``kolda_fill_buffer``          port, CO  four beats, beat check, credits
``kolda_tag_clear``            TC        tag clear after reset and for invalidate
``kolda_slice_command``        SX        one instance a slice, the command registers
``kolda_writeback``            SX to WB  group fields pipeline, writeback register
``kolda_lsu``                            the units, ``kolda_reset_sync``,
                                         ``kolda_reg_block``, two ``kolda_tag_ram``,
                                         ``kolda_group_ram``, ``u_slice0`` to
                                         ``u_slice3``
=============================  ========  =============================================

Request buffer and coalescer
----------------------------

The oldest request of the buffer sits in the head register and up to two
younger ones in a two-entry queue behind it. When the head's request ends,
the head loads the oldest queued request, or the request accepted in that
cycle if the queue is empty. Its source is chosen from registered occupancy,
so only the load enable waits for the end of the request. That enable drives
33 clock gates, one for each lane's 40 address bits and one for the other 17
bits, and never a 1,297-bit multiplexer. A queue entry is loaded from the
request port alone, behind one clock gate whose enable does not depend on
CO. The entry at the write pointer is free, so it may also load a request
that goes straight to the head. The head's remaining lane mask is a register
with reset, which the coalescer narrows every time a group leaves.
``req_ready`` is a register loaded with ``cfg_enable``, the end of the core
reset, and an occupancy below three at the end of the cycle, so a run of
one-group requests is taken at one a cycle with one entry occupied.

The coalescer reads the head and its remaining mask straight from the
registers. In the same cycle it forms:

* the leader's 33-bit line address, through a five-level tree of two-way
  selects over the lanes. Each node takes its lower half when that half holds
  an active lane, so the leader is the lowest active lane. The selects are ORs
  of mask bits and settle before the addresses reach them, and no one-hot
  leader or 32-way AND-OR is built,
* the group mask, the active lanes whose line address equals the leader's,
* the remaining mask, ``active & ~group``, written back into the head,
* the end of the request, which is found without the leader: every active
  lane is on one line exactly when each of the 33 line address bits is 1 in
  all active lanes or in none. The buffer's load enables wait on it.

A request with an empty mask takes one new-group slot in CO, issues no group
and leaves the buffer. The tag macros' read address is the leader's set index
(or the held group's) at the end of CO.

Issue slots
-----------

The arbiter grants one slot a cycle from flags that the units register at the
end of the previous cycle. Each flag already excludes the work granted in that
cycle, so nothing is granted twice. The order is that of the interface
specification (section "Issue priority"), and within the second class the
closing tag write comes first, then the retry of a waiting entry, then a held
group. New groups are stopped by a non-empty overflow buffer, a pending
invalidate and the tag clear.

============  ===========================  ============================  ===========================
Slot          Source in CO                 TC                            Slices
============  ===========================  ============================  ===========================
fill write    oldest checked beat of the   set and way of the entry      slice ``fill_beat`` writes
              fill buffer; marks the beat                                the sector
              written
closing       lowest entry with four       tag written valid, pending    none
              beats written; marks the     clear
              entry closed
retry         lowest entry given a way;    pending tag written, miss     none
              marks its tag written        request queued, pseudo-LRU
held group    older eligible entry of the  lookup as for a new group     read on a hit
              overflow buffer
replay        read-ahead register; frees   entry freed after its last    read
              the lane-group slot          replay
new group     coalescer                    lookup, hit or miss           read on a hit
============  ===========================  ============================  ===========================

The CO output registers hold the slot kind, the group mask and the 32 lane
offsets (address bits [6:0]), the line address, warp, register and size code,
and for the entry slots the entry, its way, the fill beat and buffer index,
and the last-replay flag. For the entry slots the line address and way are
read from the CAM in CO, so TC reads every slot's set from one register.

Tags
----

Each set is one word of each tag macro. Macro t holds ways 2t and 2t+1, way
2t+j in bits [32j+27:32j]; bits [32j+31:32j+28] are written as zero.

========  =========  ===================================================
Bits      Field      Use
========  =========  ===================================================
[27:2]    tag        line address bits [32:7] (address bits [39:14])
[1]       valid      the way holds the line
[0]       pending    the way is being filled for the line
========  =========  ===================================================

An allocation writes ``{tag, 0, 1}`` and the closing tag write ``{tag, 1,
0}``. A way hits when it is valid, not pending and its tag matches. The macro
returns the old word when a read and a write of one set meet at an edge, so
TC takes the outcome for the ways written in the previous cycle (the tag clear
included) from the written value. That value is compared on its own and
selected after the compare, so the macro's data passes no multiplexer.

The pseudo-LRU state is three bits a set in flip-flops, reset to zero by
``rst_n``. Bit 0 points to the pair (ways 0 and 1, or 2 and 3) to replace
next, bit 1 within ways 0 and 1, bit 2 within ways 2 and 3. The victim follows
the bits among the ways that no live entry holds: a pair whose two ways are
held is passed over, and a held way is replaced by its pair partner. Every
hit, every allocation with a way and every retry slot points the bits away
from its way. Fills and replays do not touch them, and the tag clear leaves
them as they are. The three bits of the set in TC are rewritten by every
group and retry slot, with the new value chosen after the lookup, so the hit
drives three data bits rather than the enables of all 128 sets.

The tag write port serves the clear or the one tag write of the slot in TC
(an allocation with a way, a retry or a closing write). The write mask and
data depend only on the way, so the outcome of the lookup drives just the two
write enables.

Line CAM
--------

Each entry is a set of flip-flops. Control bits are reset by ``rst_n`` and
cleared when the entry is freed. The line, way and slot fields are loaded into
the lowest free entry by every group in TC, whether it allocates or not, and
the beat bits are cleared then, so only the five control bits set at
allocation wait for the lookup.

================  ====  ========================================================
Field             Bits  Meaning
================  ====  ========================================================
``live``          1     entry allocated
``waiting``       1     in the wait chain of its set, without a way
``has_way``       1     ``entry_way`` is held
``tag_written``   1     pending tag written, or its retry slot issued
``requested``     1     miss request taken by the L2
``received``      4     beats accepted into the fill buffer
``written``       4     fill write slots issued
``closed``        1     closing tag write issued, no more merges
``started``       1     taken by the replay engine
``has_pred``      1     an older waiting entry of the set exists
``has_succ``      1     ``succ`` is valid
``succ``          5     next waiting entry of the set
``entry_line``    33    line address
``entry_way``     2     way
``head_slot``     6     first linked lane-group slot
``tail_slot``     6     last linked lane-group slot
================  ====  ========================================================

The states and their transitions:

==========  =========================================  ==========  ===============
State       Event                                      Next        Where
==========  =========================================  ==========  ===============
free        miss, no live entry of the line, a way     request     TC
            unheld and no waiting entry in the set
free        miss, no live entry of the line, every     wait        TC
            way held or a waiting entry in the set
wait        an entry of the set is freed and this      granted     TC of the
            entry is the oldest waiting one                        freed entry
granted     retry slot issued                          request     CO (tag and
                                                                   queue in TC)
request     ``miss_valid`` and ``miss_ready``          fill        port
fill        fourth fill write slot issued              ready       CO
ready       closing tag write issued                   replay      CO
replay      last replay in TC                          free        TC
==========  =========================================  ==========  ===============

A group that misses merges into a live entry of its line in any state before
``replay``. A merge takes a slot and links it at the entry's tail. A beat is
accepted only in ``fill`` and only once for each ``fill_beat``.

The waiting entries of a set form a chain in age order. A new waiting entry
is linked behind the chain's tail (the waiting entry of the set without a
successor) and has a predecessor exactly when the chain was not empty. When
an entry is freed, the waiting entry of its set without a predecessor takes
its way and becomes granted, and its successor loses its predecessor. An
entry is freed in the TC of its last replay, and no lookup is made in that
TC, so the victim choice never meets the freeing of a way.

The fill buffer's beat check reads the entry named by ``fill_id`` in the
cycle after the beat arrives. Ids at or above ``MISS_LINES`` are dropped.

Lane groups and replays
-----------------------

A lane-group slot holds the group's mask and lane offsets in the
``kolda_group_ram`` macro (mask in bits [31:0], lane i's offset in bits
[32+7i+6:32+7i]) and its warp, register, size code and link in flip-flops
behind two clock gates a slot. The free slot of lowest index is taken by every
merge and allocation in TC, which also writes the macro. The slot's fields are
written by every group in TC, and the link of a matching entry's tail slot by
every group that finds the entry, because neither is read unless the group is
linked. The lowest free slot is a register, loaded at every edge with the
pick for the outcome of the lookup. Both picks are formed beforehand from the
free bits and the slot that a replay releases, so only the free bits, this
register, the macro enables and the free flag wait for the lookup. The
macro's port belongs to the group in TC in every cycle that holds one, and
its address is then that group's slot whether or not the group misses.

The replay engine takes the lowest closed entry that it has not started, walks
its list from ``head_slot`` to ``tail_slot`` and reads each slot in a cycle
when the port is free. The macro's read data is the first of two buffers; it
is moved into the read-ahead register when that register is empty or is
replayed in the same cycle. Because a group write changes the macro's output,
a read whose data could not be moved before the next write is read again.
With the port free the engine delivers one group a cycle. A slot is freed
when its replay issues.

Overflow buffer
---------------

A new group that misses when no CAM entry (if it needs one) or no slot is
free is written into the overflow buffer, and from the next cycle no new
group issues until the buffer is empty. Two entries cover the group in TC and
the one issued beside it, so the entry that a push would take is always free.
Its fields are loaded by every new group in TC, and only the valid bit waits
for the lookup. A held group retries when at least one entry and one
slot are free. It stays in its entry while it retries; if it fails again it
stays and becomes the younger of the two, otherwise its entry is freed in TC.

Miss requests, fills and credits
--------------------------------

An entry is pushed into the miss queue in the TC that writes its pending tag,
which is when it takes its way, so miss requests leave in that order. The
queue slot at the tail is written in every cycle that the queue is not full
and counts only on a push. The queue feeds the ``miss_valid``, ``miss_addr``
and ``miss_id`` registers, which hold until ``miss_ready`` and are reset to
zero.

A beat is written straight from the port into the fill buffer entry at the
write pointer; the L2's credits guarantee that it is free. The beat is
checked in the next cycle. Beats leave in arrival order: a checked beat that
was accepted is granted a fill write slot, and a dropped beat leaves without
one. The buffer owes a credit for every beat whose entry is freed, which is
in the TC of its fill write or when a dropped beat leaves, and returns owed
credits on ``fill_credit`` one a cycle. It owes four after reset and returns
them once the tag clear has ended.

Slice commands and writeback
----------------------------

Each slice has its own command registers in ``kolda_slice_command``, loaded
at the end of TC and connected to the slice pins without logic. A read sets
``cmd_valid`` in every slice that serves at least one lane of the group, with
``cmd_mask`` the group's lanes whose offset bits [6:5] equal the slice's
sector. The lane mask, offsets, set and size code are loaded in every cycle,
because the slice takes them with reads only, so only ``cmd_valid`` and
``cmd_way`` wait for the lookup. A fill write goes to slice ``fill_beat``
only; its 256-bit data register is behind a clock gate.

The group's mask, warp and register follow the command through five
registers to WB. At the end of WB the writeback register is loaded with the
OR of the four ``rsp_data`` buses and, while a group arrives, its fields, and
otherwise zeros. The register's clock gate opens while a group arrives, for
one cycle after it, and during the tag clear, so that the outputs are zero
whenever ``wb_valid`` is low, outside the cycles after ``rst_n`` is asserted
(the last decision below). A hit accepted in cycle 0 is written back with
``wb_valid`` in cycle 8.

Ordering cases
--------------

==================================  ============================================
Case                                How it is met
==================================  ============================================
two warps miss on one line          The first allocates in TC and updates the
                                    CAM at the edge. The second reads the
                                    pending tag (forwarded if written in the
                                    previous cycle), finds the entry and is
                                    linked behind the first, so the replays run
                                    in issue order.
hit beside a fill of its set        A victim is never a way held by a live
                                    entry, a fill writes only its entry's way,
                                    and a pending way never hits.
merge beside the closing tag write  The closing slot marks the entry closed in
                                    CO. The group in TC in that cycle was issued
                                    before it and merges; every later group
                                    reads the valid tag through forwarding and
                                    hits. The fill data is written two cycles
                                    before any such hit reads it.
replay beside a new request         A replay has the higher priority once
                                    its lane-group slot has been read.
new miss in a set with a waiting    The new entry joins the chain's tail even
entry                               when a way is free.
invalidate under traffic            See below.
==================================  ============================================

Reset
-----

``rst_n`` clears the control registers of every unit through
``kolda_reset_sync``. The slices take their synchronous reset from one
register, cleared with the internal reset and set one cycle after its
release. The tag clear starts in its reset state: from
the release of the internal reset it writes zero into all four ways of one set
a cycle for 128 cycles, with issue held, and ``core_in_reset`` stays high
until the last set is written. ``req_ready`` rises in the cycle after
``core_in_reset`` falls, and is high from the 131st rising edge of ``clk``
after ``rst_n`` is released, in simulation. The four credits follow, one a
cycle. The writeback register loads the slices' zero output during the clear.

Invalidate
----------

``cfg_invalidate`` sets ``invalidate_pending`` at the edge, so new groups stop
from the next cycle while requests are still accepted. Fill writes, closing
writes, retries, held groups and replays go on. The clear starts when no CAM
entry is live, the overflow buffer is empty and TC holds no slot. Then no slot
can be granted, and the clear owns the tag write port for 128 cycles with
issue held. ``invalidate_pending`` and ``CONFIG`` bit 1 fall with the last
set, and new groups issue from the next cycle.

Timing
------

In CO the path starts at the head register. The remaining mask drives the
select tree of the leader's line, whose selects settle while the addresses
pass the first levels. The leader's line then fans out to the 32 lane
compares, each a 33-bit XOR and reduction, and the group mask enters the
source multiplexer of ``co_mask`` and the head's mask register. The end of the
request runs beside it as the bit-column test and reaches the head's 33 clock
gates and the queue pointers. No head pointer or one-hot leader is on the
path.

In TC the tag macro's data (240 ps with derating) passes the way compare and
only then the forwarding select. The CAM search by line and by set runs
beside it from the CO output registers, and so do the free entry and the
lowest free slot, which are registers. The outcome of the lookup drives only
enables and a few control bits: ``cmd_valid`` and ``cmd_way``, the tag write
enables, the lane-group macro enables, the CAM control bits, the free slot
bits, the three pseudo-LRU bits of the set, the overflow valid bits and the
miss queue's tail and count. ``OUTSTANDING`` and the register block's events
are taken a cycle later.

The placed figures come from the top's placement database at the slow corner
(SS LVT and SLVT Liberty, the slice's abstract, ``estimate_parasitics
-placement``) after global placement and the resizer's design repair, before
any setup repair. Each unit's endpoints are its flip-flop data pins, clock
gate enables and macro input pins, and the table gives how many of them have
negative slack and the worst slack among them.

==========================  =================  =================
Unit                        Before             After
==========================  =================  =================
issue arbiter (``co_*``)    56 at -398 ps      0, +134 ps
request buffer              127 at -374 ps     0, +126 ps
slice command registers     133 at -194 ps     0, +180 ps
line CAM                    700 at -193 ps     0, +65 ps
tag stage                   393 at -180 ps     0, +71 ps
lane-group store            55 at -168 ps      0, +72 ps
tag macro pins              186 at -150 ps     0, +36 ps
overflow buffer             0, +0 ps           0, +89 ps
replay engine               0, +18 ps          0, +187 ps
writeback                   1 at -66 ps        0, +274 ps
miss queue                  90 at -95 ps       0, +95 ps
fill buffer                 0, +19 ps          0, +134 ps
whole design                WNS -398 ps,       no negative slack
                            TNS -230,557 ps
==========================  =================  =================

An intermediate run, without the registered slot pick and with the head
select mapped to two cells a bit, ended at -5 ps (52 pseudo-LRU endpoints).
The worst paths that remain start at the CO output registers. The set index
passes the pseudo-LRU read and the victim choice to the tag macros' write
mask and data, which are buffered to 128 pins (+36 ps). The line passes the
CAM's 33-bit compare, which synthesis builds as three five-input AND gates in
series, and the merge and allocation decision into the CAM control bits and
the pseudo-LRU bits (+65 ps). About 150 ps of the latter is fan-out buffering
and wire after the line register, and the tag macros' data reaches the
compare through a long wire (a 128 ps buffer in the "before" path). These are
placement, not logic depth.

``tests/spine/synth.sh`` synthesizes the top with the slices and macros as
black boxes (LVT cells, SS corner, the flow's list of cells not to use),
buffers it in OpenROAD with every cell at one point and times it without
wires. With the cells stacked, the resizer builds chains of slew buffers where
a placed design has a tree of two or three buffers, so the slack is given
with those chains taken out. The figures are estimates with no placement, no
wire, no SLVT and no timing repair, and the mapping of the flat design moves
them by up to about 200 ps between runs of the same netlist size, so only
large changes are meaningful.

==========================  =============  =============
Endpoint group              Before (ps)    After (ps)
==========================  =============  =============
``co_mask``                 +139           +937
issue arbiter               +160           +215
request buffer              +355           +260
slice command registers     +425           +176
line CAM                    +266           +386
lane-group store            +63            +27
overflow buffer             -65            +157
replay engine               +284           +247
writeback                   +443           +422
miss queue                  +241           +165
tag macro write pins        +142           +77
lane-group macro pins       +113           +183
==========================  =============  =============

Size
----

Cell counts from ``tests/spine/synth.sh``, flattened, LVT, before buffering.
The counts include the register block, which takes about 2,200 cells and 370
flip-flops.

==============  ======  ===========
``MISS_LINES``  Cells   Flip-flops
==============  ======  ===========
8               35,689  12,011
16              39,642  12,610
24              43,391  13,224
==============  ======  ===========

With the hierarchy kept, the units at ``MISS_LINES`` = 16 come to:

==========================  ======  ===========  ====================================
Unit                        Cells   Flip-flops   Main storage
==========================  ======  ===========  ====================================
request buffer              8,216   3,994        3 x 1,329 request bits
line CAM                    6,874   1,096        16 x 68 bits
coalescer                   5,433   0            compare and bit-column test
lane-group store            4,928   1,600        64 x 23 bits, free list, pick
slice commands (four)       4,018   1,848        4 x 462 bits
writeback                   3,641   1,306        1,071-bit register, 5 x 47 bits
tag stage                   2,163   424          384 pseudo-LRU bits
fill buffer                 2,503   1,077        4 x 263 bits
issue arbiter               2,250   326          CO output registers
overflow buffer             1,269   619          2 x 306 bits
replay engine               940     309          read-ahead register
miss queue                  921     133
==========================  ======  ===========  ====================================

The storage that the plan fixes comes to about 12,600 flip-flops before any
logic, so the spine is about twice the planned 18,000 cells. Every flip-flop
with an enable and no clock gate adds a multiplexer, and the flow's list of
cells not to use leaves only flip-flops with an inverted output, which adds
inverters. ``MISS_LINES`` moves the size by about 480 cells an entry.

The timing changes above left the size about where it was: 38,810 cells
before them and 39,642 after in the flat count at ``MISS_LINES`` = 16, and
45,866 and 45,428 with the hierarchy kept. The head's source select costs one
AND-OR cell a bit, about what the coalescer's three-way head multiplexer
cost before, and the registered slot pick adds about 500 cells to the
lane-group store.

Decisions beyond the interface specification
--------------------------------------------

The following choices are made in the RTL and are not stated in the
interface specification.

#. The victim is chosen by tree pseudo-LRU among the unheld ways only, with no
   preference for invalid ways. The bits reset to zero, are kept by the
   invalidate clear, and are updated by hits, allocations with a way and
   retry slots only.
#. An entry takes its way when its pending tag is written, in the TC of its
   allocation or of its retry slot, and miss requests leave in that order.
#. The lowest free CAM entry and the lowest free slot are allocated. Among
   entries ready for their closing write or given a way, the lowest index
   goes first, and the replay engine takes the lowest closed entry.
#. A request with an empty mask takes one new-group slot and no tag read.
#. A held group retries only when an entry and a slot are both free, keeps
   its overflow entry while it retries, and goes behind the other held group
   if it fails again. New groups stay stopped until both are resolved.
#. A fill beat is checked in the cycle after it arrives. A dropped beat
   leaves the fill buffer when it reaches the head, and its credit is
   returned in a later cycle, after the credits owed before it.
#. ``fill_credit`` for a written beat is high two cycles after the beat's
   fill write reaches TC at the earliest, at most one credit a cycle.
#. New groups stop from the cycle after ``cfg_invalidate``. The clear waits
   until TC holds no slot of any kind.
#. ``LINES`` counts new groups with a non-empty mask in TC. ``HITS`` counts
   new and held groups that hit, and a replay is not a hit. ``MISSES``
   counts every allocation, waiting ones included.
#. ``STATUS`` idle also requires the writeback pipeline, the miss queue, the
   replay engine and every fill buffer entry, dropped beats included, to be
   empty.
#. ``OUTSTANDING`` is loaded from the entries' live bits, so it follows an
   allocation or a release one cycle after the CAM does.
#. ``miss_addr`` and ``miss_id`` reset to zero and hold the last request while
   ``miss_valid`` is low.
#. As ``rst_n`` is asserted, ``wb_valid`` falls at once, while ``wb_mask``,
   ``wb_warp`` and ``wb_reg``, which have no reset, keep their value (any
   value at power-up) until the first ``clk`` edge after the assertion,
   which loads them with zeros. ``wb_data`` follows the slices' output
   registers, which are not reset directly, until the fourth ``clk`` edge of
   ``rst_n``.
