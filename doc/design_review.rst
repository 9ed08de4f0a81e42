Design review
=============

The plan was reviewed against the requirements before design work began, and
again later from the plan alone. Each finding below is a concrete case that
breaks the plan as it then stood, the fix that was taken, and the test or run
that covers it. Bench runs are named by their plusargs (``+test=NAME``) and
are described in the verification manual.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Five lines miss in one set. Every way is then held by a live entry, so
       the fifth entry waits. If it retries only when a fill of the set
       completes, every retry fails, because the completing entries hold
       their ways until their replays end. After the last fill nothing wakes
       it and the warp never completes.
     - high
     - A way freed when its entry is freed passes to the oldest waiting entry
       of that set. A new miss in that set waits behind it.
     - bench ``set_full``; Murphi pipeline model
   * - R2
     - A lane group holds 32 offsets of 7 bits, the lane mask, the warp, the
       register and the size code, 273 bits. The lane-group macro word is 256
       bits and has no write mask.
     - high
     - The macro holds the mask and the offsets, exactly 256 bits. Warp,
       register and size code of each slot are flip-flops.
     - bench ``misses`` (merged byte loads of 32 lanes, data checked per lane)
   * - R3
     - The first AHB transfer after ``hresetn`` was accepted while the
       slave's registers were still held by a reset synchronizer, and was
       lost with an OKAY response.
     - high
     - ``hresetn`` is synchronous to ``hclk``, as AHB-Lite requires, and
       resets the slave's registers directly.
     - bench ``fabric_reset``
   * - R4
     - After ``rst_n`` alone, the L2 returned a fill for a miss accepted
       before the reset. Its id had since been taken by a new line, whose
       data was overwritten.
     - high
     - Link rule: the L2 end is reset with ``rst_n`` and discards accepted
       misses and unsent beats. A duplicate beat is dropped while its entry
       does not await it.
     - bench ``core_reset``; Murphi message model
   * - R5
     - A fabric reset during a configuration write cleared the payload while
       the core's synchronizer had already seen the request, so the core
       loaded reset values. After either reset alone the two domains' copies
       of the configuration disagreed.
     - high
     - The configuration lives only in the core domain and is reached by the
       handshake. The payload is held in flip-flops without reset.
     - bench ``fabric_reset`` and ``reset_phases``
   * - R6
     - The outstanding-lines count crossed to ``hclk`` as separately
       synchronized bits, so a read could see 0 or 31 while it changed from
       15 to 16.
     - medium
     - Multi-bit status is read through the handshake. Only single bits are
       synchronized.
     - sign-off crossings check; bench ``registers`` reads the count under
       traffic
   * - R7
     - The issue gate reserved a CAM entry for each group in flight, so with
       15 or 16 lines outstanding no hit could issue.
     - medium
     - A missed group that finds no entry or slot goes to a two-entry
       overflow buffer, which stops new issue until it drains. Hits run at
       full rate with every entry outstanding.
     - bench ``outstanding``
   * - R8
     - A two-entry request buffer either lost throughput (ready from
       occupancy gives two warps in three cycles) or put the head's departure
       on the coalescer's critical path.
     - medium
     - Three-entry buffer, ready registered from occupancy alone.
     - bench ``workload`` (``FIGURE lines_per_cycle``); placed timing of the
       CO stage
   * - R9
     - The plan routed the outer data macros' pins across the inner macros on
       M5 and M6. M5 is vertical, so only M6 can carry them, and it is
       narrowed by the reserved third.
     - low
     - At least 128 free M6 tracks over each macro's ``rd_out`` and ``wd_in``
       spans after the stripes and straps.
     - slice global route congestion map; floorplan check of the M6 stripes

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R10
     - The top-level IR analysis is given power only for the spine's three
       macros (7 mW). The four slices draw 16 mW each in their data macros
       alone, and each slice's own analysis starts from its M6 supply pins.
       Both levels can pass while the top grid is far too weak for the sum.
     - high
     - Each ``kolda_slice`` instance counts in the top's analysis with the
       power of its own level's run (four macros at 4 mW plus its measured
       logic and clock power), spread over its M6 supply pins, and the top
       grid is sized for that load.
     - top ``ir`` check of the sign-off run (the slice's power is taken from
       its own run); not yet run
   * - R11
     - Software writes invalidate while warps keep missing (a miss every 50
       cycles, L2 latency 200). The invalidate waited until no line was
       outstanding while issue went on, so it never started. If traffic
       paused, a group issued in the last cycle before the clear reached TC
       in the clear's first cycle and wrote its pending tag through the same
       write port, so either that tag or the clear of one set was lost.
     - high
     - An invalidate stops new groups at once. Fills, closing tag writes,
       retries and replays finish. The clear starts only when CO, TC, the
       overflow buffer and the CAM are empty, and holds issue.
     - bench ``invalidate``; Murphi pipeline model
   * - R12
     - A register write launches its request, address and data. The core
       loads the register two to three core cycles later, but ``hresetn``
       at the next ``hclk`` edge clears the slave's address and direction,
       so the core can write another register. In the other direction,
       ``rst_n`` cleared the core's read data after the acknowledge had
       crossed, and the slave returned cleared data with OKAY.
     - high
     - The whole payload (address, direction, write data and read data) is
       held in flip-flops without reset that change only when a new transfer
       starts. A four-phase handshake lets a fabric reset end a transfer
       cleanly.
     - bench ``reset_phases``
