Top clock tree and global route
===============================

The top's first run past placement built both clock trees and stopped in
global routing, which was left after five of its thirty extra iterations
because it was not converging and the detailed route could not have ended in
the time left. The run used the placed top of the same commit, and slice
views written from the slice's globally routed database (the tree built,
wires estimated), because the routed slice was not ready.

Clock tree
----------

The SRAM clock pins (both tag macros' ``rclk`` and ``wclk``, the lane-group
macro's ``clk``) were taken off the net before the tree and joined to the
nearest register leaf after it. The builder then put 179 sinks (the four slices
and clock gates) on the macro tree and 3,075 on the register tree::

   pre_cts: 5 SRAM clock pins taken off the tree
   [INFO CTS-0011]  Clock net "clk" for macros has 179 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 3075 sinks.
   post_cts: g_tag\[0\].u_tag_ram.u_macro/wclk on delaynet_72_clk
   post_cts: u_group_ram.u_macro/clk on clknet_leaf_254_clk_regs

To balance the registers against the slices' stated insertion (203 to 307 ps
at the slow corner), the builder put twelve delay buffers ahead of the
register tree, and a register's clock arrives 570 to 650 ps after the pin at
the slow corner.

A first attempt with the slice views of the placed slice inserted more than a
hundred delay buffers in a row (2.5 ns): those views state a clock insertion
of 2,634 ps, the delay of the slice's unbuffered clock net. That run was
stopped at the tree.

=========================  ==============  ==============
Figure (slow corner)       After the tree  After repair
=========================  ==============  ==============
setup WNS                  -254.4 ps       -47.5 ps
setup endpoints failing    144             2
hold endpoints failing     10,396
hold WNS                                   -117.0 ps
hold buffers                               3,389 (+1.8% area)
=========================  ==============  ==============

The two setup misses are clock gate enables in the request buffer
(``u_request_buffer.g_queue[1].u_gate.u_cell/ENA``), whose gates sit on the
macro tree near the root while their enables come from registers at the end
of the delayed register tree. The hold misses that remain are scan shift
paths into the request buffer's head (``g_head[8].value[33]/SI``) across two
gated branches.

Global route
------------

Pin access took 7 minutes and the first pass left overflow on every layer.
The congestion report after five extra iterations lists 20,000 congested
gcells with a total overflow of 43,871 tracks:

=====================  ==========================  =================
Region                 Overflow (tracks)           Of it, zero-capacity
=====================  ==========================  =================
x 0 to 40 um           770                         770
x 40 to 80 um          14,606                      11,769
x 80 to 160 um         24,609                      2,921
x 160 um and over      3,886                       3,884
=====================  ==========================  =================

Nearly all of it lies in the lower half (y below 180 um). The zero-capacity
gcells are along the lower slices' pin edges (x near 68.6 and 158.9 um),
where the slice's abstract blocks M1 to M6, and the rest is in the spine
around the tag and lane-group macros (y 60 to 120 um).

Not done
--------

Detailed route, fill, GDS and the top's sign-off were not reached. The next
run should first rebuild the top from synthesis on the routed slice's views,
and the floorplan needs more room for the slice pin escapes and around the
spine's macros before routing is tried again.
