Top global-route probes: pin room and layer adjustment
=======================================================

Two changes were tried against the first routed top's global route (451
tracks of overflow, runs ``kolda_lsu_routed``), on the signed-off slice's
views, from synthesis through the tree and global routing, 4 threads, in a
scratch work folder with the stitcher fix of commit fd64dea.

Cause read from the first top's congestion report: 266 of the 451 tracks lay
within 20 um of the lane-group macro's pin edge (x = 100 to 120 um, y = 120
to 140 um), where about 770 pins reach a 46.8 um edge on M4, and
``group_ram_read_data`` and ``rsp_data`` were named in 746 and 356 of the
report's entries. Of the 7,277 detailed-routing violations, 2,304 were on M2
and 3,089 on M3, in the lower spine, while global routing used M7 to 24%.

=========================================  ===========  ================  ==========
Probe                                      Overflow     Worst layer       Hold after
                                                                          the tree
=========================================  ===========  ================  ==========
first routed top (4 um soft blockage)      451          M4 113            -28.5 ps
10 um soft blockage at the lane-group      616          M4 156, M6 155    -2.9 ps
macro
same, with M2 and M3 adjusted to 0.5 and   7,518        M4 4,484          -2.9 ps
0.4 (0.25 elsewhere)
=========================================  ===========  ================  ==========

Neither change helped, so neither was kept. With less of M2 and M3 given to
global routing, the wires moved to M4, which the macro's pins already crowd,
and the overflow spread over the whole lower spine (``rsp_data`` named 9,554
times). With 10 um of room the overflow stayed at the macro's lower left
corner (249 tracks within 10 um of x = 110, y = 120 um): the lane-group
read data turn down there toward the replay and writeback logic at the
bottom, across the upper slices' responses. The tree step's hold came out
better in both probes (4,593 repair cells and 626 scan-input cells, against
6,434 and 979), which follows the new placement rather than the blockage.

A hard placement blockage was tried first and stopped detailed placement
(``DPL-0004``, 425 cells not in rows): the tap step puts an endcap at the
end of each row 2 um from a macro, inside the blockage.
