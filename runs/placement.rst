Placement of both levels
========================

Both levels were placed on their designed floorplans at the slow corner
(SS, 0.63 V, 100 C), with placement parasitics, ideal clocks, the scan flops
and clock gates in, 5% OCV and the constraints' uncertainty. The reports are
``placed_<mode>.rpt`` of ``make -f flow/Makefile slice-report`` and
``lsu-report``.

The first placement of the top, on the spine's first RTL, missed the period
by 398 ps with 1,728 failing endpoints::

   u_request_buffer.g_head[1].head_copy[0]/QN   DFFASRHQNx1   85.7
   place33191 .. place33187                     buffers       316.1
   _54066_ .. _54091_                           OA222, OA22,  425.2
                                                OA211 chain
   _56353_ .. _56359_                           XOR, OR4,     474.6
                                                OR5, OR5, OR3
   u_issue_arbiter.co_mask[13]/D                arrival       1501.6
   slack (VIOLATED)                                           -397.7

The CO stage read the oldest request through a three-way select driven by
the request buffer's head pointer, whose eight copies reached the 1,331-bit
select through five buffers before the leader pick, line compare and mask
update. In TC, the tag macros' read data (240 ps with the typical-only
derate) passed the compare and then gated the slice commands' lane masks,
128 bits, and the CAM allocation.

The RTL was changed at the cause. The request buffer keeps the oldest
request in a head register, so the coalescer reads it with no select, and
only the head's clock gates take the late load enable. In TC, everything
that does not need the lookup result is loaded unconditionally, and only the
command's valid and way, the allocation and the pseudo-LRU bits wait for it.

=====================  ==========  =========  ========  ==========
Run                    WNS         TNS        Cells     SLVT cells
=====================  ==========  =========  ========  ==========
slice, placed          +168.0 ps   0          18,771    0
top, first RTL         -397.7 ps   -157 ns    62,016
top, reworked RTL      +52.9 ps    0          63,150    3
=====================  ==========  =========  ========  ==========

The slice's worst paths are its port paths (the last flop of scan chain 3 to
``scan_out[3]``, +168.0 ps). The top's worst path runs from the CO register
``co_line[0]`` through the forwarded tag compare to the tag macros' write
data (+52.9 ps). The top sees each slice through an abstract made from the
placed slice with ideal clocks, so its figures across the slice boundary are
estimates. Neither level has a clock tree or routing in these figures.
