Model checking of the miss path
===============================

The ordering and replay rules of the miss path are checked in two Murphi
models in ``model/``, run by the explicit-state checker Rumur. The message
model follows a line from the miss request to the freeing of its entry across
the miss and fill link, with the L2 end and rst_n. The pipeline model follows
the issue arbiter and the TC stage cycle by cycle, with the tags, the line CAM,
the lane-group slots, the overflow buffer and the fill buffer. Both run at the
smallest size at which requests collide.

Results below are preliminary and will be completed by the remaining runs.

Results so far
--------------

==================================  ==========  ==============  ========  ======
Run                                 States      Rules fired     Time      Result
==================================  ==========  ==============  ========  ======
messages                            46,334      166,635         3.3 s     pass
messages, L2 end not reset          30          85              0.0 s     fails
messages, L2 restarts credits only  32,297      88,999          0.6 s     fails
pipeline                            3,708,563   10,889,244      204 s     pass
==================================  ==========  ==============  ========  ======

The pipeline model with the plan's rules finds no error. Hits issue while
every CAM entry is live, the overflow buffer fills to both entries and never
overflows, and every group is written back from every reachable state.

Without the link rule of the interface specification (section "Resets"), a
fill for a miss taken before rst_n is written into the line that took its id
after the reset (finding R4). If the L2 end is not reset at all, its credits
exceed the fill buffer after the four credits are returned again.

A group cannot be issued in the slot directly before an entry's closing tag
write, because the closing write outranks new and held groups and becomes
eligible in the cycle after the last fill write issues. The nearest merge is
therefore issued beside the entry's last fill write, and it is replayed.
