Top floorplan judged at global route
====================================

The top's first run past placement (``runs/kolda_lsu_route.rst``) stopped in
global routing with 43,871 tracks of overflow, nearly all in the lower half
of a 90.3 um spine. The floorplan was changed in two steps and each step
judged by a global route of the placed top (no clock tree, ten extra
iterations, the flow's layer adjustments, 4 to 6 threads), which takes about
13 minutes.

Cause
-----

A count of the placed top's nets that cross a horizontal line gives at least
3,613 at y = 100 um, beside the lane-group macro, which takes M3 from a third
of the spine's width. The derated vertical tracks there were about 3,300. At
y = 180 um, with no macro, 3,161 nets crossed about 4,000 tracks and global
routing had no overflow there.

After the spine was widened, the overflow lay in the lower spine and was
horizontal: over a macro only M6 runs horizontally, and a third of M6 is
reserved. The lower slices' responses cross the spine to their lanes'
writeback bits at the bottom edge, and with the lane-group macro just above
the tags, at y = 64 to 111 um, those wires had too few tracks to cross. The
nets named most in the congestion report were ``rsp_data`` (3,255 entries),
``wb_data`` (500) and ``group_ram_read_data`` (488).

Steps
-----

=======================================  ==========  ===================
Floorplan                                Overflow    Where
=======================================  ==========  ===================
spine 90.3 um, density 0.60 (first run,  43,871      lower spine and the
after the tree, five extra iterations)               lower slices' edges
spine 120 um, density 0.45               3,888       y 30 to 90 um,
                                                     horizontal
lane-group macro high in the lower half  300         around the lane-group
                                                     macro's pin edge
=======================================  ==========  ===================

The last step's overflow is at the lane-group macro's pin edge, where its
256-bit read and write buses leave. The floorplan then gained a soft
placement blockage 4 um wide along each spine macro's pin edge. The run that
followed went through the clock tree and routing and is recorded in the run
table.
