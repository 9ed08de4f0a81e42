Top clock tree: the slices off the builder's tree
=================================================

The top's tree was built twice on the placed top of commit a565357 (the
first routed slice's views). Both runs are the flow's tree step with its
repair, on 8 threads.

First structure
---------------

With the slices' clock pins on the net, the builder put the four slices and
all 175 clock gates on one macro tree and fed the registers through a delay
chain balanced to the slices' insertion::

   [INFO CTS-0011]  Clock net "clk" for macros has 179 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 3075 sinks.
   post_cts: g_tag\[0\].u_tag_ram.u_macro/wclk on delaynet_88_clk

Every clock gate was clocked some 300 ps before the registers that drive its
enable, and a tag macro, joined to the nearest register's net, landed on the
delay chain. Repair started from -182 ps on the tag macro's write pins and
the gates' enables and was stopped while still at -63 ps.

Second structure
----------------

The slice and SRAM clock pins are taken off the net before the tree. The
builder then serves the spine's registers and gates alone; each SRAM joins
the nearest leaf of the register tree, and each slice gets a buffer of its
own from the clock port::

   pre_cts: 5 SRAM and 4 slice clock pins taken off the tree
   [INFO CTS-0011]  Clock net "clk" for macros has 175 sinks.
   post_cts: spine registers at 503.1 ps, slice registers at 458.2 ps
   post_cts: 0 root delay buffers, spine registers -44.8 ps before the slices' registers

A tag macro joined straight to a leaf slowed that leaf's buffer to 134 ps
and left its registers 121 ps short of hold, so each macro's clock pins now
hang behind a buffer of their own. Smaller leaf clusters (20 registers within
20 um) were tried and gave more hold misses, and repair stopped at its buffer
limit (RSZ-0060), so the builder's own clustering stays.

==========================  ===============  ==============  ==============
Figure (slow corner setup,  First            Second          Second, SRAM
fast corner hold)                                            buffers
==========================  ===============  ==============  ==============
setup WNS before repair     -182.3 ps        -118.4 ps       -118.4 ps
setup WNS after repair      stopped          +0.2 ps         +0.2 ps
hold endpoints failing      10,396 (earlier  11,120          11,157
                            run)
hold buffers                3,389 (earlier   12,497          13,434
                            run)
hold WNS after repair                        -120.9 ps       -106.7 ps
==========================  ===============  ==============  ==============

Nearly every scan shift path needs a hold buffer: a direct hop from one
register's output to the next one's scan input has only the flop's
clock-to-output against the skew, the 8 ps uncertainty, the 10 ps margin and
the 5% OCV on some 500 ps of insertion. The hold that repair could not reach
is on scan hops into the writeback register and on the request buffer's
heads. The tree's insertion (about 500 ps at the slow corner, with 75 ps of
repeaters on the root's long run to the slices) is what makes the OCV term
large; a shallower tree is the next step.

On the signed-off slice
-----------------------

The top was then rebuilt from synthesis on the signed-off slice's views
(commit 2d0821a). The slices' stated insertion is now 282.6 ps::

   post_cts: spine registers at 519.6 ps, slice registers at 479.4 ps
   [INFO RSZ-0046] Found 10618 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 13484 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Hold repair reached the resizer's buffer limit with -129.1 ps left (a scan
hop into ``u_writeback.stage_mask[153]``), and the tree step stopped, so the
top's flow does not get past its tree on the present commit. The hold that
the tree leaves on the scan hops, not the floorplan, is now what stops the
top.

Delay cells and scan inputs
---------------------------

On the same placed top (stages 1 to 3 of commit 2d0821a, which commit
bd088f1 leaves unchanged), the tree step was run again in a scratch work
folder with three changes tried one at a time, 4 threads each, and then in
the build with the chosen ones (commit bd088f1, 8 threads).

The builder's tree itself is the hold problem. Measured on the placed top
before repair (fast corner, placement parasitics, M5 clock wires), a scan hop
from the first request queue entry's gated branch into the writeback's free
registers reads::

   u_request_buffer.g_queue[0].fields[1002] CLK at 264.9 ps (gate, then five levels)
   u_writeback.stage_mask[153]             CLK at 401.6 ps (eight delay buffers,
                                                              seven levels, a leaf of 82.6 ps)
   slack -113.3 ps

The builder's own latency balancing put 68 delay buffers on the free tree and
on the small gated branches, and its dummy loads (a CKINVDCx5p33 on one leaf)
slowed some leaves to over 80 ps. The registers' mean arrival on each of the
176 branches (one free tree, 175 clock gates) spread from 469 to 574 ps at the
slow corner.

==============================  =============  ===============  ===============
Tree step                       hold buffers   hold WNS after   setup WNS after
==============================  =============  ===============  ===============
buffers only (before)           13,484, then   stopped          --
                                RSZ-0060
delay cells free (HB1 to HB4)   6,434          -77.2 ps         +0.5 ps
delay cells, no dummy loads     8,125          -69.7 ps         +0.1 ps
delay cells, then scan inputs   6,434 + 979    -28.5 ps         +0.5 ps
(chosen)
==============================  =============  ===============  ===============

After repair with the delay cells, 491 endpoints still missed hold, 466 of them
scan inputs: where a register's output feeds both the next register's scan
input and functional logic, repair buffers the driver's net and stops once the
functional load would lose its setup slack (the hold cell on
``stage_mask[153]``'s scan input also drove a functional pin). The flow now
gives every scan input (a scan flop's SI, or the B1 input of the scan mux in
front of a flop with an asynchronous reset) that is left within the 10 ps hold
margin delay cells of its own, placed beside it: 979 cells on 774 scan inputs.
The 40 endpoints left within the margin are functional D pins, the worst
``u_request_buffer.head_mask[24]`` (-28.5 ps), between a gated branch and the
free tree.

A measured balancing of the branches was tried as well: the builder's delay
buffers taken out and each branch delayed at its gate's clock pin to the
latest branch's mean. It needed 1,746 buffers, and every branch then came
later (610 to 659 ps at the slow corner, against the slices' 479 ps), so
functional hold from the slices into the writeback register failed by up to
176 ps. It was not kept.
