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

Top clock structure
-------------------

The top's clock distribution (the regional trunk, clones of the clock gates,
express feeds, balancing at the branch roots and the slices fed from the
trunk, in ``flow/kolda_lsu/clock_trunk.tcl`` and ``post_cts.tcl``) was
reviewed on the tree step of a trial run. Figures come from OpenSTA on that
step's database, one corner at a time, with placement parasitics, M5 clock
wires, the slice's abstract with its stated insertion (273.5 ps slow, 165.0 ps
fast) and 5% OCV. A slice's reference is its clock pin's arrival plus the
stated insertion, and ``input_min`` and ``output_min`` are figured as the flat
timing run figures them.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13
     - All four slices are fed from the trunk's last repeater below the
       centre, and only a slice that leads the spine's mean gets pads. The
       references of ``u_slice0`` (R0), ``u_slice1`` (MY), ``u_slice2`` (MX)
       and ``u_slice3`` (R180) stand at 475.8, 500.9, 513.1 and 512.4 ps
       against the spine's mean of 495.3 ps at the slow corner, and at 291.7,
       306.2, 327.2 and 326.6 ps against 303.7 ps at the fast one. The slice
       budgets then fail on both sides. ``output_min`` of ``u_slice0`` is
       39.9 ps (734 of 1,024 ``rsp_data`` pins over 0) at slow and 29.9 ps at
       fast, of ``u_slice1`` 11.6 and 12.2 ps. ``input_min`` of ``u_slice2``
       is -4.5 ps (54 of 462 command pins) and of ``u_slice3`` -9.9 ps (100)
       at fast. At fast, ``u_writeback.wb_data[6]`` is clocked at 328.3 ps
       (late) while ``u_slice0/clk`` sees the edge at 119.1 ps (early), so
       ``rsp_data[6]`` arrives at 341.5 ps against a hold requirement of
       335.5 ps. These 6.0 ps are the least hold slack of the top, and 17 of
       its 85 endpoints under the 10 ps hold margin are ``u_slice0``
       responses. ``u_slice3/cmd_fill_data[53]`` reaches the pin at 317.7 ps,
       8.9 ps before that slice's reference of 326.6 ps.
     - high
     - The balancing target is the latest slice's registers where those
       trail the spine, and the leading slices get pads up to the spine
       (commit ecf431d). On the tree step the slices then lie within 6 ps of
       the spine before the flow's repair and within 20.8 ps after it.
     - ``runs/kolda_lsu_clock_trunk.rst`` (tree step); flat timing of the
       routed top after the ECO (``runs/kolda_lsu_eco_4.rst``): hold passes at
       both corners (+5.3 ps fast), and the lower slices' ``output_min``
       budgets still fail, by up to 48.9 ps (156.6 ps on the third top)
   * - R14
     - A gate is clocked ahead of its own registers by the gate and its
       subtree, and the register that launches its enable shares no clock
       path with it below the centre. ``u_group_store.g_slot[43].u_link_gate``
       (7 registers, on the 0_2 gates tap of the upper half node, two pads) is
       clocked at 390.3 ps (early, slow corner), while its registers average
       492.2 ps and ``u_issue_arbiter.co_line[2]`` launches the enable at
       524.8 ps (late) through the TC allocation logic. Setup at ``ENA`` fails
       by 0.4 ps after the tree step's repair, and four more link gates are
       within 2.2 ps. The worst express-fed gate (``u_fill_buffer.g_entry[2]``,
       enable from ``fill_valid``) keeps 3.7 ps, and the worst clone
       (``u_request_buffer.g_queue[1]`` clone ``r1_0``, from ``req_valid``)
       16.8 ps.
     - medium
     - Closed by the ECO's repair, not in the tree. After the repair on the global route three gate enables still
       fail, by up to 5.8 ps (``fill_valid`` into ``u_fill_buffer.g_entry[3]``);
       on the routed fourth top the head-group gates' enables fail by up to
       86.6 ps. The ECO stage's setup repair (buffering of the enables'
       30-load nets, sizing, threshold swaps) takes that to -22.3 ps in its
       first round, -9.6 ps in its second and +6.1 ps in its third, which
       sign-off passes. The cause, gates clocked ahead of their registers,
       stays in the tree. On the global route of run ``kolda_lsu_settle_1``
       56 enables fail by up to 25.4 ps at the slow corner after the
       balance's second pass (R17).
     - ``runs/kolda_lsu_clock_trunk.rst`` (global route);
       ``runs/kolda_lsu_eco_4.rst`` (the routed top and both ECO rounds)
   * - R15
     - The stitcher runs after global placement and counts a gate's flops, or
       a region of a 60 by 92 um grid from the flops' own lower left corner,
       as one branch, with no latch inside it. The tree step then adds 36
       clones of gates by the trunk's regions (60.0 by 92.5 um from the
       spine's edge) and hangs the free flops on taps of that grid. In the
       trial run 257 latch-free hops join two clock branches (211 between a
       gate and its clone, 42 between two taps, 4 others), with up to 46.5 ps
       between launch and capture clock at the fast corner
       (``g_command[1].cmd_fill_data[247]`` into ``[241]``, original gate
       against clone ``r1_1``). Repair gave 156 of them 161 delay cells and
       left 10.3 ps or more of hold in shift mode.
     - low
     - Once the clones and taps stand, before the tree builder runs,
       ``flow/kolda_lsu/scan_lockup.tcl`` puts a lock-up latch on each hop
       between two of the tree's branches, clocked from the launching
       branch, and repair copies no gate. On the placement of run
       ``kolda_lsu_settle_1`` it added 260 latches (221 between a gate and
       its clone, 39 between two taps).
     - ``tests/scan/lockup_check.tcl`` on the global route of run
       ``kolda_lsu_settle_1`` (0 hops between branches without a latch, 441
       through one; 1 after ``tests/cases/lockup_bypass.tcl`` took one out);
       the scan shift check on a tree step with the latches (all 21 chains)
   * - R16
     - Balancing only adds delay, so a branch that ends above the target
       keeps its excess. The step's log ends round 2 with branch means of
       486.1 to 506.2 ps against a target of 492.1 ps. After repair and
       legalization they span 486.3 to 514.8 ps at the slow corner
       (``u_request_buffer.g_head[15]`` clone ``r0_1``, 8 registers, 22.7 ps
       above the target), 28.5 ps against the 12 ps window, and 22.9 ps at
       the fast corner.
     - low
     - None: the bar is a spread of the branch means of at most 30 ps, and
       that holds at every corner (23.7, 20.9 and 23.9 ps on the
       tree step of commit ecf431d).
     - ``runs/kolda_lsu_clock_trunk.rst``

These cases were worked on the same database and showed no fault:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Figures
   * - Setup across the slice boundary, all four orientations
     - Responses into ``u_writeback`` keep at least 463.1 ps (``u_slice3``,
       slow) and commands at least 571.8 ps. With the abstract, hold at the
       command pins keeps at least 26.3 ps (``u_slice3``, fast).
   * - Corner tracking of the slice feeds against the spine
     - Slice reference minus the spine's mean is -19.5, 5.5, 17.8 and 17.0 ps
       at slow and -12.0, 2.5, 23.4 and 22.8 ps at fast. The spread of branch
       means is 28.5 ps at slow and 22.9 ps at fast.
   * - Scan hops in shift mode (hold at fast, setup at slow)
     - Flop into lock-up latch at least 10.1 ps, and all 181 spine latches
       are on their launching flop's clock branch. Latch into the next flop at
       least 4,839 ps. Slice ``scan_out`` into its latch 200.5 ps of hold and
       4,736 ps of setup. Last flop into ``scan_out`` 69.4 ps of hold and
       5,346 ps of setup, ``scan_in`` into the first flop 33.9 ps of hold.
       Of 12,149 hops inside a branch, 308 took repair cells (309).
   * - ``hclk`` and its crossings
     - The 66 registers lie within 156.5 to 157.7 ps at slow. Every path
       between ``clk`` and ``hclk`` is timed by the 1,176 ps
       ``set_max_delay``, with 845.2 ps (``clk`` to ``hclk``) and 619.3 ps
       (``hclk`` to ``clk``) of slack at slow, and hold between the two is
       false as written.
   * - Port registers against the mean
     - The 6,197 port registers lie within 32.4 ps of the mean at slow
       (limit 58.8 ps) and 18.7 ps at fast.
   * - Load of the region taps
     - Each ``BUFx10`` tap drives one tree buffer, at most 14.0 ps of slew at
       slow.

Clock settled in the tree
-------------------------

The lock-up latches of ``flow/kolda_lsu/scan_lockup.tcl`` and the balance at
both corners with its second pass at the global route stage's end
(``grt_balance.tcl``, ``post_grt.tcl``) were reviewed on the global route of
run ``kolda_lsu_settle_1``, in OpenSTA sessions at the slow and fast corners
in each mode with the global route's parasitics and the slice's views.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17
     - The balance's second pass runs after the stage's repair, and nothing
       repairs after it. It pads ``u_issue_arbiter.co_line[1]`` twice and
       the link gates whose enables it drives once, so at the slow corner 56
       of 213 enables fail by up to 25.4 ps (``u_group_store.g_slot[26]``:
       gate at 500.9 ps, registers 571.4 ps, launch 580.7 ps), and hold from
       the request ports fails at 252 endpoints by up to 12.0 ps at the fast
       corner. The repair had left +0.4 ps of setup and +0.02 ps of hold.
     - medium
     - ``post_grt.tcl`` repairs setup and hold once more after the second
       pass, within an incremental route, and reads the branches again. Not
       yet run.
     - open
   * - R18
     - On the same database 40 register clock pins are over 60 ps of slew at
       the slow corner and 11 at the fast one, the worst 151.4 ps at
       ``g_command[2].u_command.cmd_fill_data[33]`` on the leaf net
       ``clk_leaf_split_222201``; the tree step's lock-up latches reach
       66.0 ps. Sign-off's bar is 60 ps at the typical corner, which this
       review did not measure.
     - low
     - None yet. The clock report on the routed top gives the typical
       corner.
     - open

These cases were worked on the same database and showed no fault:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Figures
   * - Setup and hold across the slice boundary, all four orientations
     - Commands keep at least 525.7 ps of setup (``u_slice1``, slow) and
       36.4 ps of hold (``u_slice2``, fast). Responses keep at least 474.3 ps
       of setup (``u_slice3``, slow) and 11.2 ps of hold (``u_slice0``,
       fast).
   * - Corner tracking of the slices against the spine
     - Slice reference minus the spine's mean is -3.3 to 0.6 ps at slow and
       0.6 to 9.7 ps at fast. The spread of branch means is 21.2 ps at slow
       and 15.2 ps at fast.
   * - Scan hops in shift mode (hold at fast, setup at slow)
     - No hop between branches without a latch, 441 through one, none on a
       latch clocked from another branch. Flop into a tree step latch holds
       at least 17.7 ps, the latch into the next scan input at least
       4,990 ps, with 4,708 ps or more of setup. Hops inside a branch hold at
       least 8.7 ps. The figures cover the ``SI`` pins and the 449 latches
       that stayed ``DLLx1``, not the scan mux inputs ahead of reset flops
       nor the 8 latches that repair resized.
   * - The lock-up latches in the functional mode
     - Their ``D`` pins keep at least 11.6 ps of hold (fast) and 163.6 ps of
       setup (slow). No tree step latch stands on a chain into or out of a
       slice.
   * - ``hclk`` and its crossings
     - The 66 registers lie within 155.3 to 160.2 ps at slow. The crossings'
       ``set_max_delay`` keeps 895.3 ps (``clk`` to ``hclk``) and 531.4 ps
       (``hclk`` to ``clk``) at slow.

