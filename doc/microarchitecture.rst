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
``kolda_request_buffer``       accept    three request entries, remaining lane masks,
                                         head and tail pointers, ``req_ready``
``kolda_coalescer``            CO        head read, leader pick, line compare, end of
                                         request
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

A request is written into the entry at the tail pointer in the cycle it is
accepted. The address, warp, register and size code of an entry sit behind a
clock gate that opens only for that write. Each entry also holds its remaining
lane mask, which the coalescer narrows every time a group leaves the head.
``req_ready`` is a register loaded with ``cfg_enable``, the end of the core
reset, and an occupancy below three at the end of the cycle, so a run of
one-group requests is taken at one a cycle with one entry occupied.

The coalescer reads the head entry through AND-OR multiplexers selected by a
one-hot head pointer. The pointer is kept in eight identical copies, each
driving the multiplexers of four lanes, and the copies carry a ``keep``
attribute. In the same cycle it forms:

* the leader, ``active & ~(prefix_or(active) << 1)``, with the prefix OR built
  as a five-level tree,
* the leader's 33-bit line address, through a 32-way AND-OR multiplexer,
* the group mask, the active lanes whose line address equals the leader's,
* the remaining mask, ``active & ~group``, written back into the head entry,
* the end of the request, which is found without the leader: every active
  lane is on one line exactly when each of the 33 line address bits is 1 in
  all active lanes or in none. The head pointer advances on it.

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
TC replaces the ways written in the previous cycle (the tag clear included)
with the written value before it compares.

The pseudo-LRU state is three bits a set in flip-flops, reset to zero by
``rst_n``. Bit 0 points to the pair (ways 0 and 1, or 2 and 3) to replace
next, bit 1 within ways 0 and 1, bit 2 within ways 2 and 3. The victim follows
the bits among the ways that no live entry holds: a pair whose two ways are
held is passed over, and a held way is replaced by its pair partner. Every
hit, every allocation with a way and every retry slot points the bits away
from its way. Fills and replays do not touch them, and the tag clear leaves
them as they are.

The tag write port serves the clear or the one tag write of the slot in TC
(an allocation with a way, a retry or a closing write). The write mask and
data depend only on the way, so the outcome of the lookup drives just the two
write enables.

Line CAM
--------

Each entry is a set of flip-flops. Control bits are reset by ``rst_n`` and
cleared when the entry is freed, the rest is loaded at allocation.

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
merge and allocation in TC, which also writes the macro. The macro's port
belongs to the group in TC in every cycle that holds one, and its address is
then that group's slot whether or not the group misses.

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
free is written into the overflow buffer, and from the next cycle no new group
issues until the buffer is empty. Two entries cover the group in TC and the
one issued beside it. A held group retries when at least one entry and one
slot are free. It stays in its entry while it retries; if it fails again it
stays and becomes the younger of the two, otherwise its entry is freed in TC.

Miss requests, fills and credits
--------------------------------

An entry is pushed into the miss queue in the TC that writes its pending tag,
which is when it takes its way, so miss requests leave in that order. The
queue feeds the ``miss_valid``, ``miss_addr`` and ``miss_id`` registers,
which hold until ``miss_ready`` and are reset to zero.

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
sector. A fill write goes to slice ``fill_beat`` only; its 256-bit data
register is behind a clock gate.

The group's mask, warp and register follow the command through five
registers to WB. At the end of WB the writeback register is loaded with the
OR of the four ``rsp_data`` buses and, while a group arrives, its fields, and
otherwise zeros. The register's clock gate opens while a group arrives, for
one cycle after it, and during the tag clear, so that the outputs are zero
whenever ``wb_valid`` is low. A hit accepted in cycle 0 is written back with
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
replay beside a new request         The replay has the higher priority.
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
``core_in_reset`` falls, 132 cycles after ``rst_n`` is released in
simulation, and the four credits follow, one a cycle. The writeback register
loads the slices' zero output during the clear.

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

The CO stage is the critical path. From the head pointer copy it passes the
mask multiplexer, the leader prefix tree, the leader's line multiplexer, the
33-bit compares and the source multiplexer of ``co_mask``. The head pointer
itself waits only for the bit-column test, which runs beside the leader pick.
The slot grants are a few gates from registered flags and are settled before
the compare ends.

In TC the tag macro's data (240 ps with derating) passes the forwarding
multiplexer and the tag compare, and the CAM search and free picks run beside
it from registered CO outputs. The outcome drives only enables: the tag write
enables, the lane-group macro enables, the CAM and slot updates and the
overflow push.

``tests/spine/synth.sh`` synthesizes the top with the slices and macros as
black boxes (LVT cells, SS corner, the flow's list of cells not to use),
buffers it in OpenROAD with every cell at one point and times it without
wires. With the cells stacked, the resizer builds chains of slew buffers where
a placed design has a tree of two or three buffers, so the slack is given
with those chains taken out. The figures are estimates: there is no placement,
no wire, no SLVT and no timing repair, and the mapping of the flat design
moves the CO figure by about 300 ps between runs of the same netlist size.

==========================  ==========================================
Endpoint group              Slack (ps), ``MISS_LINES`` = 8 / 16 / 24
==========================  ==========================================
head pointer copies         +410 / +318 / +465
``co_mask``                 -67 / -66 / +280
CAM entries                 +450 / +137 / +174
lane-group store            +285 / +127 / +205
replay engine               +340 / +39 / +97
slice command registers     +486 / +405 / +212
overflow buffer             +111 / -70 / +88
miss queue                  +362 / +204 / +106
tag macro write pins        +181 / +24 / +119
lane-group macro pins       +274 / +122 / +147
writeback register          +511 / +438 / +340
==========================  ==========================================

The CO stage does not close on LVT cells alone in these runs, as the design
review expected, and is left to the flow's timing repair with SLVT cells on
that path.

Size
----

Cell counts from ``tests/spine/synth.sh``, flattened, LVT, before buffering.
The counts include the register block, which takes about 2,200 cells and 370
flip-flops.

==============  ======  ===========
``MISS_LINES``  Cells   Flip-flops
==============  ======  ===========
8               34,726  11,974
16              38,586  12,573
24              42,535  13,187
==============  ======  ===========

With the hierarchy kept, the units at ``MISS_LINES`` = 16 come to:

==========================  ======  ===========  ====================================
Unit                        Cells   Flip-flops   Main storage
==========================  ======  ===========  ====================================
request buffer              8,496   4,019        3 x 1,329 request bits
line CAM                    6,599   1,096        16 x 68 bits
coalescer                   5,988   0            compare and bit-column test
lane-group store            4,398   1,537        64 x 23 bits, free list
slice commands (four)       4,073   1,848        4 x 462 bits
writeback                   3,641   1,306        1,071-bit register, 5 x 47 bits
tag stage                   2,610   424          384 pseudo-LRU bits
fill buffer                 2,495   1,077        4 x 263 bits
issue arbiter               2,247   326          CO output registers
overflow buffer             1,269   619          2 x 306 bits
replay engine               951     309          read-ahead register
miss queue                  898     133
==========================  ======  ===========  ====================================

The storage that the plan fixes comes to about 12,600 flip-flops before any
logic, so the spine is about twice the planned 18,000 cells. Every flip-flop
with an enable and no clock gate adds a multiplexer, and the flow's list of
cells not to use leaves only flip-flops with an inverted output, which adds
inverters. ``MISS_LINES`` moves the size by about 490 cells an entry.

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
#. ``miss_addr`` and ``miss_id`` reset to zero and hold the last request while
   ``miss_valid`` is low.
#. The writeback outputs are zero from the fourth ``clk`` edge of ``rst_n``.
   Before that they follow the slices' output registers, which are not reset
   directly.
