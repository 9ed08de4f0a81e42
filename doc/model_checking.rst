Model checking of the miss path
===============================

The ordering and replay rules of the miss path are checked in two Murphi
models in ``model/``, run by the explicit-state checker Rumur. The message
model follows a line from its miss request to the freeing of its entry across
the miss and fill link, with the L2 end and ``rst_n``. The pipeline model
follows the issue arbiter and the TC stage cycle by cycle, with the tags, the
line CAM, the lane-group slots, the overflow buffer and the fill buffer. Both
run at the smallest size at which requests collide.

``make model`` (or ``make -C model``) generates each checker, compiles it with
``cc -O2 -mcx16`` on two threads and runs it. The design models must report
no error. Each variant is the design model with one rule of the plan removed,
and must fail with its expected message. Logs are written to
``build/model/``.

Message model
-------------

``model/messages.m`` holds the unit's CAM entries with their linked groups,
the miss request queue, the fill buffer and its credits, and the L2 end with
its accepted misses, unsent beats and credit count. Each rule is one message
or one internal step, in any interleaving. A group to a line without a live
entry allocates the lowest free id and queues a miss request. A group to a
line whose entry has not closed is merged. The L2 takes miss requests in
order and sends the beats of any accepted miss in any order while it holds a
credit. The unit writes the oldest beat of its fill buffer, or drops it if the
entry does not await that beat, and returns a credit either way. After the
fourth beat the closing tag write makes the line valid, the groups are
replayed in link order and the entry is freed after the last one. A valid
line that no entry holds can be evicted at any time. ``rst_n`` can occur in
any state, and the L2 end is reset with it.

=================  =====  ==================================================
Size               Value  Meaning
=================  =====  ==================================================
``ENTRIES``        2      CAM entries and miss ids
``LINES``          2      line addresses
``GROUPS``         3      groups that can be live at once
``BEATS``          4      beats a line
``BUFFER``         2      fill buffer entries and credits
``L2_SLOTS``       4      misses the L2 end can hold
=================  =====  ==================================================

The model checks the following. A message that the receiving state does not
expect fails an assertion.

* Every beat that is written is written to the line of its entry, and never
  comes from a miss taken before the last ``rst_n``.
* Every beat in the fill buffer or still unsent at the L2 names a filling
  entry that has not received it, so no beat can be written after its entry
  is freed or its id reused, and no beat is dropped.
* Every group is replayed exactly once, after all four beats of its line are
  written, and reads its own line's data.
* One live entry holds a line, and every linked group is listed by its entry.
* Credits held by the L2, credits owed by the unit and beats in the fill
  buffer together never exceed the buffer size.
* From every reachable state, with no further groups or resets, the system
  can reach a state with every entry free, every group replayed and nothing
  left at the L2 (liveness, given an L2 that keeps sending). This also
  stands in for the checker's deadlock check, which is off for this model
  because the drained state has no further rule to fire.

The model leaves out hits, the tags and ways (pipeline model), duplicate
beats from the L2, the fabric reset and the counters. Ids are allocated
lowest first, which reuses an id as early as possible.

Pipeline model
--------------

``model/pipeline.m`` fires one rule per clock edge. The core may offer a
group at any time, the L2 may return a beat for any entry that has sent its
miss, and ``CONFIG`` bit 1 may be written at any time. In each cycle, CO picks
one slot by the priority of the interface specification (section "Issue
priority") from the registered state, and TC resolves the slot issued in the
previous cycle. TC reads the tags as the macro returned them for the CO read,
with the previous edge's tag write forwarded, and makes at most one tag write.
The CAM, the entries, the wait queue, the slots and the overflow buffer are
flip-flops, which TC updates at the edge and the next TC reads directly.

==================  =====  ==================================================
Size                Value  Meaning
==================  =====  ==================================================
``WAYS``            2      ways of the one set that every line maps to
``LINES``           3      line addresses, so three lines collide in two ways
``ENTRIES``         3      CAM entries
``SLOTS``           3      lane-group slots
``GROUPS``          5      groups that can be live at once
``HOLD``            2      overflow buffer entries
``BEATS``           2      beats a line
``FILL_DEPTH``      1      fill buffer entries
==================  =====  ==================================================

The model checks the following.

* Ownership: no two live entries hold one way, a victim is chosen only among
  the ways that no live entry holds, and one live entry holds a line.
* Tags: the way of a filling entry is tagged pending with its line, and the
  way of a replaying entry valid with its line.
* Data: a hit is never decided on a way that is being filled, and every hit
  and replay reads its own line in every sector. Every group is written back
  exactly once.
* Order: replays of an entry follow link order. A group merged beside the
  last fill write of its entry is replayed, and a group issued after the
  closing tag write hits (both reached, see the cover counts).
* Overflow: a group is pushed into the overflow buffer only when it has room.
* Invalidate: after the clear no live entry was allocated before it.
* Progress: from every reachable state the unit can write back every group
  that it holds (liveness, given an L2 that returns beats), and no state is
  left without a rule to fire.

The data macros are accessed in TC order, because every slot reaches the
slices in issue order without a stall, so the order of fill writes and reads
is the same as in the DA stage. The model leaves out the request buffer and
the coalescer (one offered group stands for them), the lane-group macro's
single port and the replay read-ahead register, the second set, ``rst_n``, the
counters and the writeback path.

Runs
----

Measured with two threads in one ``make -C model`` run (324 s in total).
Every run that fails stops at its first error, except the R4 variant, which
collects every error so that the one that writes another line's data is
shown. The counts of the failing runs depend on the order in which the two
threads meet the states and change a little from run to run.

===================================  ==========  ===========  ======  =========
Run                                  States      Rules fired  Time    Result
===================================  ==========  ===========  ======  =========
messages                             46,334      166,635      2.5 s   no error
messages, L2 end not reset           30          85           0.0 s   fails (1)
messages, L2 restarts credits only   28,326      89,604       0.5 s   fails (2)
pipeline                             3,708,563   10,889,244   190 s   no error
pipeline, way woken at fill          1,481,067   4,269,009    86 s    fails (3)
pipeline, entries reserved at issue  597,845     2,257,374    15 s    fails (4)
pipeline, no tag write forwarding    618         1,984        0.0 s   fails (5)
pipeline, invalidate waits for CAM   17          86           0.0 s   fails (6)
===================================  ==========  ===========  ======  =========

About two thirds of the pipeline run is the liveness proof that follows the
search. The design runs reach every cover: a hit while every CAM entry is
live, a full overflow buffer, an entry waiting with every way held, a merge
beside a fill write of its entry and a hit one cycle after the closing tag
write.

Findings
--------

1. Without the link rule (R4), a fill for a miss taken before ``rst_n`` is
   written into the line that took its id after the reset. The L2 end must
   be reset with ``rst_n`` and discard every accepted miss and unsent beat.
2. If the L2 end keeps its credits across ``rst_n``, the four credits
   returned after the tag clear raise its count above the fill buffer size.
   Its credit count must restart at zero.
3. If a waiting entry is only retried when an entry of its set completes its
   fill (R1), it is never woken once the last completing entry is freed. The
   way freed with an entry must go to the oldest waiting entry of the set.
4. If the issue gate reserves a CAM entry and a slot for each group in flight
   (R7), no hit issues while every entry is live. With the overflow buffer,
   hits issue with every entry live, and two overflow entries are enough.
5. The forwarding of the previous edge's tag write into TC is required.
   Without it, a group issued in the slot after a closing tag write reads the
   tag still pending, finds the entry closed to merges and allocates a second
   entry for the same line.
6. If the invalidate clear starts when no CAM entry is live but a group is
   still in TC, the group allocates an entry in the cycle of the clear, and
   its pending tag write is lost to the clear. The clear must also wait for
   CO, TC and the overflow buffer to be empty.
7. A group cannot issue in the slot directly before an entry's closing tag
   write, because the closing write outranks new and held groups and becomes
   eligible in the cycle after the entry's last fill write issues. The case
   "merge beside the closing tag write" of the interface specification is
   therefore a group merged two slots before it, beside the last fill write.

Rules fixed by the models
-------------------------

Where the plan left a choice, the models take the one below, and the RTL must
follow it for the results to hold.

1. TC compares against the tag macro's read data for the CO read with the
   previous edge's tag write forwarded, including the write of the
   invalidate clear. One tag write is made a cycle.
2. CO decides from the state registered at the start of the cycle. A fill
   write marks its beat written when it issues, a closing tag write marks
   the entry closing when it issues, and the entry stops taking merges when
   the closing write reaches TC.
3. Within the second priority level the order is the closing tag write, then
   the retry of a waiting entry that has been given a way, then a held group.
4. A held group is issued only when at least one CAM entry and one
   lane-group slot are free. It leaves the overflow buffer when it issues,
   and re-enters at the tail if it fails again in TC. The alternative, a held
   group retried every cycle ahead of replays, was not modelled.
5. New groups are stopped only by a non-empty overflow buffer (as registered
   at the start of the cycle) and by a pending invalidate, never by a count
   of free entries.
6. An entry is freed in the TC of its last replay. In that cycle its way is
   given to the oldest waiting entry of the set, whose retry slot then
   writes the pending tag and queues its miss request. A new miss in a set
   with a waiting entry joins the wait queue even when a way is free.
7. Replays of an entry issue in link order, and a lane-group slot is freed
   when its replay issues.
8. The clear of an invalidate starts when TC holds no group, the overflow
   buffer is empty and no CAM entry is live. Issue is held in the clear
   cycles and the clear owns the tag write port.
9. A beat is checked against its entry when it is written from the fill
   buffer, and a credit is returned for every beat, written or dropped. With
   an L2 that follows the link rule no beat is ever dropped, so a non-zero
   ``DROPPED_BEATS`` in a bench run with a conforming L2 is an error.

Bench scenarios
---------------

Each counterexample is given as a test at full size. Four ways take the place
of the model's two, so five lines in one set take the place of three.

1. Link reset (finding 1). Send groups to lines X and Y so that they take
   ids 0 and 1, and let the L2 take both miss requests with no beat returned.
   Assert ``rst_n``. After the tag clear, send a group to line Y, which takes
   id 0. The L2 model discards its pre-reset misses. Check that Y's data is
   written back and ``DROPPED_BEATS`` stays 0.
2. Credits across reset (finding 2). Let the four credits return, then
   assert ``rst_n`` with beats outstanding. Check, in the L2 model, that the
   credits it holds plus the beats in flight never exceed four after the
   credits are returned again.
3. Set with every way held (finding 3). Miss four lines of one set with
   several groups merged into each, so that their replays last. Return the
   four lines' fills back to back. While they replay, send a group to a
   fifth line of the set. Check that the fifth line is requested once an
   entry of the set is freed, and that every group is written back. Repeat
   with the fifth line sent before the first fill returns.
4. Hits with every entry outstanding (finding 4). Miss ``MISS_LINES`` lines
   and withhold their fills. Send groups that hit other lines and check one
   writeback a cycle. Then send two groups to new lines back to back and
   check that both are held, that new issue stops, and that both are written
   back once fills return.
5. Hit after the closing tag write (finding 5). Miss line X, return its
   four beats, and offer a group to X so that it issues in the slot after the
   closing tag write. Check that it hits, that no second miss request for X
   leaves and that ``MISSES`` counts 1.
6. Invalidate beside a missing group (finding 6). On an idle unit, send a
   group that misses and write ``CONFIG`` bit 1 so that the write reaches the
   core in each cycle from one before to four after the group's issue. Check
   that the group is written back with the line's data, that every line is
   invalid after the clear (a later group to X misses) and that ``CONFIG``
   bit 1 reads 0 afterwards.
7. Merge beside the last fill write (finding 7). Miss line X, and offer
   groups to X in every cycle while its four beats are written. Check that
   each group is written back exactly once, by replay before the closing
   write and by hit after it, and that ``LINES`` equals ``HITS`` + ``MISSES``
   + ``MERGES`` when the unit is idle.
