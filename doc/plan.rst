Kolda-LSU implementation plan
=============================

Kolda-LSU is the load unit and 64 KB L1 data cache of one shader core. It
accepts one warp load a cycle, coalesces the 32 lane addresses into 128-byte
lines, serves one line a cycle from four bank slices and merges the slices'
results onto the register file's writeback port. Misses to one line are
merged and sent to the L2 once. The unit is implemented in ASAP7 at 850 MHz
as the top level ``kolda_lsu``, which holds the spine logic, and four
instances of the hardened partition ``kolda_slice``.

What is seen at the ports and registers is specified in the interface
specification. The spine's units and their tables are described in the
microarchitecture manual, the slice in the slice manual, and the floorplan,
power grid and clock trees of both levels in the physical design manual.

Pipeline
--------

Every issue slot passes the same stages, one a cycle, and never stalls after
issue. All hazards are resolved at issue.

=====  =======  ===============  =================================================
Cycle  Stage    Place            Work
=====  =======  ===============  =================================================
0      accept   spine, bottom    request written into the three-entry buffer
1      CO       spine, bottom    issue arbiter; leader pick, line compare and
                                 mask update; tag read address
2      TC       spine, bottom    tag compare with the previous tag write
                                 forwarded, pseudo-LRU, CAM search, allocation,
                                 every tag write
3      SX       spine to slices  command travels to the slices' input registers
4      DA       slice            data macro address and enables
5      WS       slice            macro data out, row select, lane crossbar
6      AL       slice            align, sign extension, zero unserved lanes,
                                 output register
7      WB       spine, bottom    the four slices ORed into the writeback register
8      port                      ``wb_valid`` high
=====  =======  ===============  =================================================

A hit therefore reaches the writeback port 8 cycles after acceptance from
every slice, one cycle inside the specification's limit of 9. The spare cycle
is kept for the return path from the upper slices and is not used on the
present budgets. A warp whose lanes share one line takes one issue slot, so a
run of such warps gives one line a cycle: 128 bytes at 850 MHz, 108.8 GB/s.

Memories
--------

=====================  =====  ==================================================
Macro                  Count  Use
=====================  =====  ==================================================
fakeram_256x128        16     data, four a slice; a row pair holds a 256-bit
                              sector of two ways at address {set, way[0]}
fakeregfile_128x64     2      tags, macro t holds ways 2t and 2t+1 of a set as
                              26-bit tag, valid and pending (28 bits a way)
fakeram7_64x256        1      lane groups, 32-bit mask and 32 offsets of 7 bits
=====================  =====  ==================================================

Pseudo-LRU state (3 bits a set), the line CAM, the fill buffer and each lane
group's link, warp, register and size code are flip-flops. Every macro, clock
gate and synchronizer is reached through a wrapper, and the project has its
own simulation models of the three macros, because the kit's models are stubs,
OR their writes or have other ports.

Main sizes
----------

================================  ============================================
Quantity                          Derivation
================================  ============================================
data capacity                     4 slices x 4 macros x 256 x 128 bits = 64 KB
tag word                          26 + 1 + 1 = 28 bits a way, 2 ways a macro
lane-group word                   32 + 32 x 7 = 256 bits, the macro's width
slice command                     1 + 1 + 7 + 2 + 32 + 160 + 3 + 256 = 462 pins
slice response                    32 lanes x 32 bits = 1,024 pins
bottom edge of the top            1,331 request + 1,071 writeback + clk and
                                  rst_n = 2,404 pins
writeback port                    1,024 + 32 + 6 + 8 = 1,070 bits and valid
================================  ============================================

``MISS_LINES`` sets the line CAM, and so the lines outstanding and the size of
the spine. The plan asked for it to be chosen at the first synthesis, within
8 to 24, to bring the placed cells of both levels nearest the planned total
of about 94,000.

==========================  =========  =================================
Count                       Cells      Source
==========================  =========  =================================
slice, first synthesis      16,529     slice flow, four macros included
top, first synthesis        42,973     top flow, spine's first RTL
top, synthesis as placed    48,068     top flow, after the CO and TC
                                       rework
spine, ``MISS_LINES`` = 8   35,689     spine synthesis script, flat
spine, ``MISS_LINES`` = 16  39,642     same
spine, ``MISS_LINES`` = 24  43,391     same
slice, placed               18,771     1,640 taps included
top, placed                 63,150     5,207 taps and the seven macro
                                       and slice instances included
both levels, placed         138,234    top and four slices
==========================  =========  =================================

The spine is about twice the estimate of 18,000 cells because of the storage
that the plan fixes in flip-flops: the three request buffer entries (3 x
1,329 bits), the writeback register (1,070), the fill buffer (4 x 263), the
lane-group slot fields and links (64 x 28), the overflow buffer and the
slice command registers, about 12,600 flip-flops before any logic. Each CAM
entry costs about 490 cells, so the accepted range of ``MISS_LINES`` moves
the total by about 4,000 cells either way, 3% of it. The rule would pick 8,
which still leaves the total near 134,000. ``MISS_LINES`` is kept at 16,
because the specification's throughput requirement is stated with 16 misses
outstanding and 8 would halve the misses that the L2 can overlap for a gain
of 3%.

Floorplan
---------

Each slice is a rectangle whose four data macros stand in two rows of two
against its outer edge, flush with the core edges, with their pins facing
the spine. Every signal pin is on the spine-facing edge. The lane crossbar and
the pipeline registers fill the band between the inner macros and the pin
edge. The macros' pins on their M4 edge leave only M5 (vertical) and M6
(horizontal) above them, so the outer macros' buses reach the band on M6.
The top keeps a third of the M6 tracks over the slices for the core's
texture-to-register-file buses, in stripes that the slice's abstract leaves
open. The slice's size is set by the specification's utilization of 46%
(standard cells with taps, buffers and clock tree, over the core less the
macros).

The top is a rectangle with the spine down the middle and two slices on each
side: ``u_slice0`` lower left (R0), ``u_slice1`` lower right (MY),
``u_slice2`` upper left (MX) and ``u_slice3`` upper right (R180). The spine's
width, 120 um, is set by the vertical wiring beside the lane-group macro,
which a spine as narrow as the 2,404 bottom pins allow (90.3 um) could not
route. The only
plain channel, between the upper and lower slices, is at most 10 um wide and
carries the AHB-Lite wires to the register block at mid-height. Request,
writeback, coalescer, tags, CAM and writeback register sit at the bottom of
the spine, the lane-group macro high in its lower half, where the lower
slices' responses can cross the spine beneath it, and the fill buffer and
miss queue at the top.

Clocking and resets
-------------------

``clk`` (1.176 ns) clocks the spine and the slices, and ``hclk`` (2.5 ns) the
AHB-Lite slave and the fabric side of the register handshake. They are
asynchronous. Only single bits cross, through two-flop synchronizers, and
multi-bit values cross as data held stable under a four-phase request and
acknowledge. ``rst_n`` is asserted asynchronously and released through a
two-flop synchronizer, and each slice receives a registered copy as a
synchronous reset. ``hresetn`` is synchronous to ``hclk`` and resets the
slave's registers directly.

At the top one clock tree runs from the ``clk`` pin to the spine's
registers, the tag and lane-group macros and the four slices' clock pins,
balanced against the slices' own insertion delay. The ``hclk`` tree serves
the register block.

Full scan covers every register except the reset synchronizers. Each clock
has its own chains, four in each slice, four ``clk`` chains and one ``hclk``
chain in the spine. Clock gates are integrated clock-gating cells with their
test enable on ``scan_en``. Scan flops are swapped in by the project's own
script before placement and stitched by location.

Budgets
-------

The specification's port budgets count from the mean clock arrival at the
port registers: request 530 ps, writeback 590 ps, miss and fill 640 ps,
AHB-Lite 1.1 ns of ``hclk``, scan 4 ns in shift mode. At the slice boundary
the top takes 70% of the period on each side, so a slice input has 353 ps
from its pin to its first register and an output 353 ps from its register
to its pin. The per-slice budgets and the slice pin order are written in the
budget manual and held by the flat timing run.

Static IR drop is held to 2.5% of the supply in total, 1.0% within the slice
and 1.5% at the top. Each slice counts in the top's analysis with the power of
its own run, including its four macros at 4 mW each. SLVT is used on
critical paths only, at most 25% of the cells at each level.

RTL freeze
----------

The RTL is frozen at commit f03d1f3. Its change to the slice's input stage
(one clock gate for each group of four lanes, since the bank's single gate
missed setup at the slice's sign-off) was the last that the first pass of
both levels through routing and sign-off called for. From then on the RTL changes only for a
reason from a report, a review finding or a failing test, which the commit
names. A change asked for as an ECO leaves the frozen RTL and scripts as they
are: the ECO is a script on the routed database, with its RTL or test change
as a patch in ``eco/``, and has its own sign-off configuration with the same
limits and a ``[frozen]`` table. Each level's routed outline is recorded in
the run records and joins the limits at the freeze.
