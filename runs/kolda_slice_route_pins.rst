Slice detailed route: macro pins off the M4 tracks
==================================================

The first two routing runs of the slice stopped in the first pass of
detailed routing. The clock tree, its repair and global routing were clean
in both (no overflow on M2 to M6, setup -1.8 ps and +4.2 ps at global route).

The router's own lines, from the first run::

   [ERROR DRT-0255] Maze Route cannot find path of net u_data.u_row1_high.read_data\[58\]
       in worker of routeBox ( 15960 159600 ) ( 19950 163590 ).
   Failed to find a path between pin u_data.u_row0_high.u_macro/rd_out[30] and source aps:
   ( 616 543 5 ) (Idx) / ( 19950 9292 ) (coords)
   [WARNING DRT-0419] No routing tracks pass through the center of Term
       u_data.u_row1_low.u_macro/wd_in[54]
   Error: detail_route.tcl, 54 DRT-0255

Diagnosis
---------

All 22 failing nets were read and write data of the outer macros, and every
failing worker lay in the column from x = 15.96 to 19.95 um, which holds the
2 um gap between the macro columns. There was about one failure in each
4 um worker along both rows. The macros' signal pins are 24 nm squares on
M4. Placed flush with the core's edges (y = 0.54 and 92.58 um), every pin
centre fell 12 nm off the M4 tracks (origin 0.012 um, pitch 0.048 um), which
the router reported for each pin (DRT-0419, over 1,000 times).

A second run tested the other candidate, the M5 strap pair that stood in the
gap (x = 18.06 to 18.37 um). With the straps moved out of the gap it failed
the same way on 22 nets in the same column, so that change was dropped.

Fix
---

Moving each macro row inward by the least step that puts its pins on the M4
tracks (the lower row by 36 nm to y = 0.576 um, the upper by 12 nm to
y = 92.568 um) let the third run pass this point: its pin access reported no
DRT-0419 and detailed routing found a path for every net. That move was later
taken out of the floorplan again, because the plan keeps the macros flush
with the core's edges and the floorplan check fails a row that is not. The
pins are then off the tracks once more. A core margin that is a multiple of
the M4 pitch in y (eight rows) puts both rows' pins on the tracks with the
macros flush, and is the fix still to be made.

=========================  ============  ============  ============
Figure                     First run     Strap moved   Rows moved
=========================  ============  ============  ============
hold buffers at the tree   3,483         218           214
hold buffers at global     486           1,231         976
route
setup WNS at global route  -1.8 ps       +4.2 ps       +0.3 ps
global route overflow      0             0             0
DRT-0255 nets              22            22            0
=========================  ============  ============  ============
