Verification
============

The unit is verified at its ports by one self-checking testbench,
``kolda_tb`` in ``tb/kolda_tb.sv``. It holds one instance ``dut`` of
``kolda_lsu`` with the default ``MISS_LINES`` and judges every output against
the interface specification. The bench never looks inside the design, so it
runs unchanged on the RTL and on netlists. The bank slice ``kolda_slice`` is
tested where it stands (instances ``dut.u_slice0`` to ``dut.u_slice3``), and
every run sends traffic to all four sectors of a line.

Structure
---------

The bench is one module with an initial block that runs the chosen scenario,
one task that is called at every falling edge of ``clk`` for the core side,
and tasks on ``hclk`` for the fabric side.

==============  ==============================================================
Part            Behaviour
==============  ==============================================================
clocks          ``clk`` has the period given by ``+period_ns`` (1.176 ns by
                default). ``hclk`` has a period of 2.5 ns and starts 0.73 ns
                late, so its edges drift across those of ``clk``.
request driver  Offers the requests of a queue on the request port. Once
                ``req_valid`` is raised it is held with the same request
                until accepted. While it is low the other request inputs
                carry random values.
L2 model        Takes miss requests, returns each line as four beats on the
                fill link, and checks the miss and credit protocol.
AHB master      Performs single transfers (address phase, then data phase
                until ``ahb_hreadyout``), and gives up a transfer when
                ``hresetn`` is asserted under it.
scoreboard      Holds every accepted request until each active lane has been
                written back, and checks every ``wb_valid`` cycle.
monitors        Check the reset behaviour of the outputs, the stability of
                registered outputs within a cycle, and the AHB-Lite slave
                while ``hresetn`` is asserted.
==============  ==============================================================

Every input of the unit is driven at a falling edge of its clock, and every
output is sampled at the falling edge of its clock, half a period away from
the edges at which the design acts. ``rst_n`` is asserted at a time at least
60 ps from any edge of either clock and released at a falling edge of
``clk``. ``hresetn`` is asserted and released at falling edges of ``hclk``.
Every bench variable is set before the first clock edge, and no output is
judged until ``rst_n`` and ``hresetn`` have been asserted for 24 cycles of
``clk``. The stimulus comes from the bench's own xorshift generator, seeded by
``+seed``, so that a run sees the same traffic whatever the simulator's
random state.

Memory content
--------------

The L2 model and the scoreboard share one rule for the memory content, which
the Python reference model uses as well. The byte at the 40-bit physical
address ``a`` is

   (a[7:0] + 7 a[15:8] + 13 a[23:16] + 29 a[31:24] + 31 a[39:32] + 0x5A) mod 256

where a[15:8] is bits 15 to 8 of ``a``, and so on. Memory is never written,
so every load of an address returns the same data, and a beat written to the
wrong line or sector shows up as wrong data in a later writeback.

Models
------

Request driver
   Requests carry warp and register pairs from a running count, so that no
   request is offered while another with the same warp and register is
   outstanding. The per-cycle gap percentage makes the driver leave
   ``req_valid`` low between requests in some runs.

L2 model
   A miss request is taken when ``miss_valid`` and ``miss_ready`` are both
   high. ``miss_ready`` is low at random in a set percentage of cycles. Each
   taken line becomes due after a latency drawn from a configured range. The
   model counts credits from ``fill_credit`` pulses, and a credit seen in one
   cycle can be spent from the next. While it holds a credit it sends at
   most one beat a cycle, either in random order and interleaved between
   lines, or line after line with beats 0 to 3 back to back. It can hold
   every beat back or those of chosen sets (letting one line of them
   through), refuse miss requests, and send
   a beat with wrong data and a chosen id, an id that names no entry
   (id 31), or a second copy of a beat already sent for a line that still
   has beats to come. When ``rst_n`` is asserted it discards
   every taken miss and every unsent beat, and its credit count restarts at
   zero.

AHB-Lite master
   ``ahb_hready`` is connected to ``ahb_hreadyout``, as for a single slave.
   A transfer takes its address phase in one ``hclk`` cycle and completes in
   the first later cycle with ``ahb_hreadyout`` high. The read data and
   ``ahb_hresp`` are taken in that cycle.

Scoreboard
   A request with an empty mask is counted and expects no writeback. Every
   other request is held under its warp and register until all its active
   lanes are written. For each lane the expected value is computed from the
   memory rule, the lane address and the size and sign code.

Checks
------

These checks are made in every run, in every cycle.

======================  ======================================================
Port                    Check
======================  ======================================================
writeback               ``wb_warp`` and ``wb_reg`` name an outstanding
                        request, ``wb_mask`` is not empty, no lane is written
                        twice, every lane of the mask holds the expected
                        value, lanes outside the mask are zero, and the mask
                        is exactly the request's active lanes on the line of
                        its lowest lane. While ``wb_valid`` is low, the other
                        writeback outputs are zero, except ``wb_data`` in the
                        first three cycles after ``rst_n`` is asserted.
miss request            ``miss_id`` is below ``MISS_LINES``, neither the id
                        nor the line is taken again while the L2 still has
                        beats of it to send, the line is needed by an
                        outstanding lane, a request held by ``miss_ready``
                        low stays valid and unchanged, and ``miss_addr`` and
                        ``miss_id`` keep their last value while
                        ``miss_valid`` is low.
fill link               The L2 never holds more than four credits, and once
                        the unit is idle it holds exactly four.
reset                   While ``rst_n`` is asserted, and until ``req_ready``
                        rises, ``req_ready``, ``miss_valid``, ``fill_credit``
                        and ``wb_valid`` are low. ``req_ready`` rises no
                        earlier than 128 and no later than 192 cycles after
                        the release, and at least four credits arrive within
                        16 cycles of that.
registered outputs      ``req_ready``, the miss request and ``fill_credit``
                        do not change between the falling edge, where the
                        bench drives the inputs, and the next rising edge.
fabric reset            While ``hresetn`` is asserted, ``ahb_hreadyout`` is
                        high and ``ahb_hresp`` low.
AHB-Lite                An ERROR response has its first cycle with
                        ``ahb_hreadyout`` low. An OKAY read of ``STATUS`` has
                        no wait state. An OKAY access to a core-domain
                        register has at least four and at most five, three
                        more if another core-domain access ended within 20
                        ``hclk`` cycles before it, and at most 14 in all if
                        it is the first after ``hresetn`` (15 if its address
                        phase is at the first ``hclk`` edge after the
                        release).
enable                  ``req_ready`` is low once a write that clears
                        ``enable`` has completed.
======================  ======================================================

At the end of every run the bench waits until all requests are written back
and reads the counters. ``REQUESTS`` must equal the requests accepted,
``LINES`` the groups that the accepted requests hold, and ``MISSES`` the miss
requests taken. ``LINES`` must equal ``HITS`` + ``MISSES`` + ``MERGES``,
``FILL_BEATS`` must be 4 x ``MISSES`` and equal the good beats sent,
``REPLAYS`` must be ``MISSES`` + ``MERGES``, ``DROPPED_BEATS`` must equal the
bad beats sent, ``OUTSTANDING`` must be 0 and ``STATUS`` must show idle and
no core reset. Each count starts again at a core reset and at a counter
clear.

Runs
----

Each run is selected by ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 14 68 18

   * - Run
     - Scenario and checks
     - Covers
   * - ``workload``
     - Eight lines are loaded, then 8,400 warps are sent back to back, each
       with its 32 lanes on one of those lines (word and code 3).
       Writebacks are counted over 8,000 cycles in the middle of the stream,
       which must hold one in every cycle. Its activity is the one used for
       power.
     - throughput, R8
   * - ``latency``
     - Four lines fill every way of one set, so both macro rows are used.
       For each slice, eight single-sector hits (all lanes, then a random
       mask) are sent to an idle unit. Each must be written back exactly 8
       cycles after acceptance.
     - latency
   * - ``misses``
     - Five warps of different size codes merge on one new line, four
       times. Six warps of byte loads (signed and unsigned) with 32 lanes at
       distinct offsets merge on one line, three times, and are replayed.
       Every size code is loaded at every one of the 128 offsets of a line,
       first missing and then resident. Forty warps to one line are offered
       one a cycle across its fill, so that groups meet the last fill write
       and the closing tag write, and the line must send exactly one miss
       request. Hits to three ways of a set run beside the fill of its
       fourth way. Finally 160 random requests spread their lanes over up to
       four of 24 lines in six sets, with random masks and size codes,
       fills out of order, ``miss_ready`` stalls and, for half of them,
       gaps in ``req_valid``.
     - R2, function, model scenarios 5 and 7
   * - ``set_full``
     - Six lines of one set miss back to back, with merges on the fifth and
       sixth, and fills returned line after line. One request then spreads
       its lanes over five lines of the set. Random traffic over ten lines
       of the set follows, with fills out of order. Twice, four lines of a
       set miss with four merged groups each and fill back to back, and a
       fifth line of the set is sent while they replay (then before the
       first fill). It must send exactly one miss request. Then, for 0 to
       11 lines held in other sets, up to six lines of one set miss, so
       that every CAM entry from 4 to 15 waits in turn, and exactly four
       miss requests may leave for the set. Once the other sets' lines are
       done, two more lines of the set wait in the low entries that they
       freed, behind the waiting entries in high ones, and misses in other
       sets run beside them. Then the L2 returns one holder's line alone,
       and exactly one waiting line, the oldest, may then send its miss
       request. Then five entries, four of them in indices 0 to 3, wait
       behind four held ways. Last, two lines of one set wait behind its
       four held ways in chosen entries, the younger chained behind the
       older, three times (entries 6 and 13, 3 and 14, 15 and 6). Lines of
       other sets, each held by the L2 on its own, fill the entries between,
       and ``miss_id`` must show the entries. When one way is freed only the
       older line may send its miss request, and when a second way is freed
       the younger one must.
     - R1, model scenario 3
   * - ``outstanding``
     - With every beat held back, 16 lines miss and ``OUTSTANDING`` must
       read 16. 420 coalesced hits must then be written back one a cycle
       over 300 cycles. With 16 lines outstanding again, two groups to new
       lines must be held without a miss request, and two hits offered
       behind them must not be written back for 150 cycles. A last phase
       overflows the lane-group slots (16 entries and 56 merged groups)
       before the beats are released. All requests must complete.
     - R7, model scenario 4
   * - ``core_reset``
     - Three times, ``rst_n`` is asserted with misses and fills in flight
       and held for 40 cycles. During it ``STATUS`` must show the core in
       reset, and a counter read and a ``CONFIG`` write must end in ERROR.
       A read in the first ``hclk`` cycle after the release must end in
       ERROR, and a request offered since the release must be accepted in
       the first cycle of ``req_ready``. New misses on other lines of the
       same sets follow, and the counters must hold only the traffic since
       the reset. Then two lines miss and the L2 holds their beats, the
       core is reset, and one of the lines is loaded again on its reused id.
       After that reset, a beat naming the first entry taken, whose miss
       request the L2 has not yet taken, must be dropped. The same is done
       for entry 14: fifteen lines are taken by the L2 before a reset and
       fifteen new ones after it, while the L2 refuses their miss requests,
       and ``DROPPED_BEATS`` is read as soon as the beat naming entry 14 has
       been sent. Then ``rst_n`` is asserted in a cycle with a beat on the
       link. Two resets of an idle unit follow, the second with
       ``test_mode`` high, after which ``req_ready`` must rise exactly two
       cycles earlier, since test mode bypasses the reset synchronizer.
       Last, with ``test_mode`` high, ``rst_n`` is pulsed low from 0.2 to
       0.8 of a ``clk`` period, with no rising edge inside, while merged
       groups pass the tag compare one a cycle. ``MERGES`` must then read 0.
     - R4, resets, model scenarios 1 and 2
   * - ``fabric_reset``
     - A write of ``CONFIG`` and a read, each in the first ``hclk`` cycle
       after ``hresetn``, must be served. Eight fabric resets then fall in
       mid-traffic and in the middle of counter reads, and ``CONFIG`` must
       still read 1. With the unit disabled, four more fabric resets fall in
       the middle of writes to read-only counters, and ``CONFIG`` must still
       read 0 and ``req_ready`` stay low. Last, four fabric resets fall
       inside a core reset or the tag clear after it. The first transfer
       after each (a ``CONFIG`` write or a counter read) must end in ERROR,
       and the write must not take effect.
     - R3, R5, resets
   * - ``registers``
     - Reset values of every register, the ERROR cases (byte, halfword and
       doubleword size, misaligned, unmapped, write to each read-only
       register), the counters after traffic, clear counters, enable off for
       200 cycles (``req_ready`` must stay low), two beats with a wrong id
       and two duplicate beats (``DROPPED_BEATS`` and the fill error bit,
       then clear fill error), four beats naming freed entries (each
       dropped), enable cleared with misses in flight (they
       must complete and ``req_ready`` stay low), and 60 reads of
       ``OUTSTANDING`` under traffic. Each read must lie between the lines
       that the L2 still owes beats for and the distinct lines that
       outstanding lanes still need, at some cycle of the transfer.
     - registers, R6
   * - ``invalidate``
     - An invalidate under a miss every 2 to 6 cycles with an L2 latency of
       200 cycles must end within the bound below. After an idle
       invalidate, each of eight lines must miss exactly once and then hit.
       Then 25 invalidates are written on an idle unit, with a miss sent
       from 8 cycles before the write's address phase to 16 cycles after
       it. The line must send one miss request and be written back. A miss
       request that left by 64 cycles after the write completed belongs to a
       group issued before the invalidate, and the line must miss again
       afterwards. A later one belongs to a group held until the clear
       ended, and the line must then hit.
     - R11, model scenario 6
   * - ``reset_phases``
     - For each reset alone, assertion is swept across a ``CONFIG`` write
       and a counter read. ``rst_n`` is asserted 0.11 ns to 22 ns after the
       address phase, in steps of 0.97 ns. ``hresetn`` is asserted in each
       of the first nine ``hclk`` cycles, with the ``clk`` phase moved
       between trials. Twelve more fabric resets cut a counter read, and
       the first access after each is a ``CONFIG`` write, which must take
       effect.
     - R5, R12
   * - ``vectors``
     - Replays the sequential cases of ``tests/cases`` written by the
       reference model, each file after a core reset and each request after
       the unit is idle. The union of each request's writebacks and the
       final counters must match the file.
     - reference model

The runs ``core_reset`` and ``fabric_reset`` test each reset alone, in
mid-traffic, and an access in the first cycle after it ends. In the Covers
column, R1 to R12 are the findings of the design review, and the numbered
model scenarios are the bench scenarios of the model checking manual.

Reset sweeps
~~~~~~~~~~~~

After a core reset ``CONFIG`` must read its reset value 1 whatever the phase
at which ``rst_n`` met the write (the write either completed before the
reset or ended in ERROR, and in both cases the reset value follows), and
``REQUESTS`` must read 0. A counter read that meets ``rst_n`` must end in
ERROR or return the value held before the reset, never a cleared value with
OKAY.

A fabric reset ends the transfer under it. The first read after the release
must return exactly the old or the new value of ``CONFIG``, and ``CONFIG`` may
then move only to the new value. After an interrupted counter read, the first
transfer reads another counter, which must return its own value and OKAY.
At the end every counter must hold the value it had before the sweep.

Invalidate bound
~~~~~~~~~~~~~~~~

The run ``invalidate`` requires ``CONFIG`` bit 1 to read 0 within 1,000
``clk`` cycles of the write's completion. The bound is derived for an L2
latency of 200 cycles and no ``miss_ready`` stalls:

=============================================================  ======
Step                                                           Cycles
=============================================================  ======
up to 16 miss requests leave, one a cycle                          16
the last line's latency                                           200
64 beats at no less than one every two cycles                     128
up to 64 replays, one slot each                                    64
the two groups held in the overflow buffer miss again             220
tag clear of 128 sets, and the crossings                          138
total                                                             766
=============================================================  ======

The bound leaves about 30% above this sum.

Figures
-------

=====================================  ============  ==================================
Figure                                 Run           Meaning
=====================================  ============  ==================================
``lines_per_cycle``                    workload      writebacks a cycle over the
                                                     8,000-cycle window, two decimals
``cycles``                             workload      cycles from the start of the
                                                     stream to the last writeback
``hit_latency_slice0`` to ``3``        latency       worst cycles from acceptance to
                                                     the first ``wb_valid`` of a hit
``outstanding_hit_lines_per_cycle``    outstanding   hit writebacks a cycle with every
                                                     CAM entry outstanding
=====================================  ============  ==================================

Running the bench
-----------------

``tb/run.sh`` builds the bench with Verilator into ``build/tb/`` and runs the
named runs, or all eleven when none is named::

   tb/run.sh
   tb/run.sh latency core_reset

It prints PASS or FAIL and the run time of each run, and the figures. Each
run's log is ``build/tb/NAME.log``. A run passes when its last line is
``BENCH PASS``. Every mismatch is printed as a ``BENCH FAIL`` line with the
cycle, the time and the expected and seen values, and the run continues so
that later mismatches are seen too. A watchdog ends a run after 400 us of
simulated time.

=======================  ========================================================
Plusarg                  Meaning
=======================  ========================================================
``+test=NAME``           the run (default ``workload``)
``+seed=N``              seed of the stimulus (default 1)
``+period_ns=T``         ``clk`` period in ns (default 1.176)
``+cases=A,B``           vector files for ``vectors`` (default the four
                         ``tests/cases/sequential_seed*.txt``)
``+trials=N``            trials of each sweep in ``reset_phases`` (default 24)
``+watchdog_ns=T``       simulated time limit of a run (default 400,000 ns)
=======================  ========================================================

Results on the RTL
------------------

The table gives the last run of every scenario on the committed RTL, made
by the bench check of ``signoff`` as CI runs it::

   signoff run signoff/kolda_lsu.toml --only lock,design,bench -j 2 --out build/signoff/kolda_lsu.bench

All eleven runs pass, and together they take 2.1 s of simulation. The
whole command took 173 s, most of it the Verilator build. The same command
on ``signoff/kolda_slice.toml``, which runs the bench with the slice as
``dut.u_slice0``, passes as well (169 s).

================  ======  =======  ==========  ===========================
Run               Result  Cycles   Run time    Figures
================  ======  =======  ==========  ===========================
``workload``      pass     8,844   0.23 s      ``lines_per_cycle`` 1.00
``latency``       pass     1,521   0.07 s      8 cycles in every slice
``misses``        pass     2,390   0.12 s
``set_full``      pass     6,961   0.23 s
``outstanding``   pass     1,935   0.06 s      1.00 line a cycle
``core_reset``    pass     5,271   0.13 s
``fabric_reset``  pass     2,143   0.09 s
``registers``     pass     4,544   0.09 s
``invalidate``    pass     8,253   0.23 s
``reset_phases``  pass    20,913   0.47 s
``vectors``       pass    12,328   0.43 s
================  ======  =======  ==========  ===========================

The sweeps reached both outcomes of every race: ``rst_n`` ended 12 of 24
writes and 12 of 24 reads with ERROR, ``hresetn`` left 7 of 24 writes with
the old value and cut 20 of 24 reads, and 14 of the 25 misses beside an
invalidate issued before the clear.

The runs with the present scenarios also pass the gate-level simulation of
``signoff`` at both levels, on the synthesized and on the final netlist,
from three random starts and from all ones (22 of 22 items at each level,
533 s for the top and 376 s for the slice on four threads)::

   signoff run signoff/kolda_lsu.toml --only gatesim -j 4 --out build/signoff/kolda_lsu.gatesim
   signoff run signoff/kolda_slice.toml --only gatesim -j 4 --out build/signoff/kolda_slice.gatesim

A coverage build of Verilator
reached every procedural line of the RTL, and every signal toggled except
the scan and test ports, which the bench holds low. The mutant check is
described under Mutants below.

Coverage
--------

Code coverage is measured by the ``coverage`` check of ``signoff``, which
builds the bench with Verilator's line coverage and runs all eleven runs.
It counts every procedural line, both arms of every ``if`` and ``?:`` and
every ``case`` item, and a module's instances count as one. The
specification requires 90% of the lines and 90% of the branches at each
level, with a written reason for every exclusion. The slice level is
measured in the same bench, where the slice stands four times in the top.
The figures below are from these runs on the committed RTL and bench::

   signoff run signoff/kolda_lsu.toml --only coverage -j 2 --out build/signoff/kolda_lsu.coverage
   signoff run signoff/kolda_slice.toml --only coverage -j 2 --out build/signoff/kolda_slice.coverage

===============  ============  ============  ==========  ========
Level            Lines         Branches      Excluded    Run time
===============  ============  ============  ==========  ========
``kolda_lsu``    716 of 716    280 of 280    2 points    220 s
``kolda_slice``  48 of 48      13 of 13      none        210 s
===============  ============  ============  ==========  ========

The run time is that of the whole command on two threads, beside another
sign-off run, and the Verilator build takes most of it. Both levels pass,
and ``uncovered.txt`` is empty at both. For CI the check runs alone, one level after the other::

   for level in kolda_slice kolda_lsu; do signoff run signoff/$level.toml --only coverage -j 4 --out build/signoff/$level.coverage || exit 1; done

This took 4 min 24 s (130 s of coverage check at each level) on a machine
that other jobs kept fully loaded.

The first measurement of the top left two branches unreached, with 717 of
717 lines and 280 of 282 branches. The ``?:`` in ``kolda_reset_sync`` that
passes ``rst_n`` straight through in test mode was never taken, because
every run held ``test_mode`` low. The ``core_reset`` run now ends with two
core resets of ten cycles on an idle unit, the first functional and the
second with ``test_mode`` high and ``scan_en`` low. Because test mode
bypasses the two-flop synchronizer, ``req_ready`` must rise exactly two
cycles earlier after the second release than after the first (the bench
counts 130 and 132 cycles on the RTL, from its last sample with ``rst_n`` low
to its first with ``req_ready`` high). Traffic and a counter check follow with ``test_mode``
low again. On a copy of the RTL whose synchronizer ignores ``test_mode``
the run fails with this check.

The other miss is the full case of the miss queue, which no input reaches,
and it is excluded in ``signoff/kolda_lsu.toml``:

=====================  =========================  ===========================================
Module                 Line                       Reason
=====================  =========================  ===========================================
``kolda_miss_queue``   ``if (count != (POINTER    ``DEPTH`` is ``MISS_LINES``. Every CAM entry
                       + 1)'(DEPTH))``, the slot  is queued at most once until its miss
                       write at the tail          request is taken, and the output register
                                                  takes the head whenever it is empty, so a
                                                  full queue would need ``MISS_LINES`` + 1
                                                  lines waiting for their miss requests.
=====================  =========================  ===========================================

The exclusion matches the line's text, so it leaves out both arms of the
``if`` (two points, lines 68 and 69 of the file). Without it the top
stands at 717 of 717 lines and 281 of 282 branches.

The mutant that holds the synchronizer's ``reset_in_n`` input at 0 in the
test-mode path is caught by ``core_reset`` since that run gained its
test-mode reset.

Mutants
-------

The mutant check of ``signoff`` changes one bit of the RTL at a time and
counts a mutant as caught when a run fails or hangs. It draws 30 mutants over
all modules and 20 more in control logic, and the bars are 26 and 14 caught.
A mutant that a proof shows to change no output is replaced and counted as
equivalent. CI runs the check at both levels::

   signoff run signoff/kolda_lsu.toml --only mutants -j 2 --out build/signoff/kolda_lsu.mutants
   signoff run signoff/kolda_slice.toml --only mutants -j 2 --out build/signoff/kolda_slice.mutants

The draw depends only on the RTL's text, so the bench changes below left it
as it was, and the same mutants were judged before and after them.

===============  ===========================  ===========================  ========
Level, draw      Before                       After                        Run time
===============  ===========================  ===========================  ========
top, all         26 of 30 (1 equivalent)      28 of 30 (1 equivalent)      887 s
top, control     16 of 20                     19 of 20
slice, all       30 of 30                     30 of 30                     256 s
slice, control   20 of 20 (1 equivalent)      20 of 20 (1 equivalent)
===============  ===========================  ===========================  ========

Before gives the check's last run on the previous bench, and After the run
on the new one. The run times are those of the whole command, with the two levels
running side by side on two threads each. The slice's equivalent mutant removes the
reset of ``output_held``, which changes nothing from a start of zeros. From
an unknown start it leaves ``rsp_data`` at its power-up value, which the
four-state check now finds (see the own-checks manual).

Each mutant changes one bit, so a mutant in a loop over the CAM entries acts
on one entry only. The entries below were read from the mutated netlist that
the check writes beside ``mutants.csv``. The earlier scenarios had used other
entries (entry 0 for the miss-taken bit), which is why they missed these
mutants.

======  ====================================  ======================  ===============================
Mutant  Change                                Scenario (run)          Result
======  ====================================  ======================  ===============================
4       the reset of ``requested[14]`` in     beat for entry 14       caught: ``DROPPED_BEATS`` reads
        the line CAM removed                  after a reset           0 after the beat, 1 expected
                                              (``core_reset``)
18      the reset of ``ev_merge`` removed     test-mode reset under   caught: ``MERGES`` reads 1 after
                                              merges                  the reset, 0 expected
                                              (``core_reset``)
19      ``arriving | wb_valid`` stuck at 1    none                    equivalent, proved below
        in the writeback register's load
30      ``live[0]`` stuck at 1 in the fill    none                    equivalent, proved below
        check of entry 0
100     ``handoff[6] & has_succ[6]``          waiting lines in        caught: entry 13 sends its
        inverted in the hand-off to entry 13  entries 6 and 13        miss request beside entry 6
                                              (``set_full``)
105     ``issue_hold`` stuck at 0 in          none                    equivalent, proved below
        ``grant_held``
107     ``handoff[3] & has_succ[3]`` stuck    waiting lines in        caught: entry 14 never takes
        at 0 in the hand-off to entry 14      entries 3 and 14        the second freed way, and the
                                              (``set_full``)          run does not drain
108     ``handoff[15]`` inverted in the       waiting lines in        caught: entry 6 sends its miss
        hand-off to entry 15's successor,     entries 15 and 6        request beside entry 15
        entry 6                               (``set_full``)
======  ====================================  ======================  ===============================

Each caught mutant was also written into the source of a copy of the RTL
(one switch for each mutant, all off for the unchanged RTL) and run with the
whole bench. Each failed only in the run named, at the check named, and with
no mutant every run passed. The check's own runs on the mutated netlist
failed at the same cycles.

The merge event flag (mutant 18) is equivalent in functional operation. In
functional mode ``rst_n`` reaches the core through the synchronizer, which
holds the internal reset low across at least one rising edge of ``clk``,
and at that edge the flag loads ``merge``, which is low because ``co_new``
and ``co_held`` are in reset. Only in test mode, where ``rst_n`` reaches the
core registers directly, can the reset come and go between two edges, and
then the mutant keeps the flag and ``MERGES`` counts a merge from before the
reset. The scenario that catches it therefore holds ``test_mode`` high (with
``scan_en`` low) around the reset pulse.

Mutant 19 is a power-saving enable. It differs from the RTL only in a cycle
in which ``arriving``, ``wb_valid`` and ``clear`` are all low, where the
mutant loads the register and the RTL holds it. The mask, warp and register
that it would load are zero, because they are gated by ``arriving``, and the
held ones are zero too, because the last load before such a cycle had
``arriving`` low. The data that it would load is the OR of the slices'
``rsp_data``. A slice's output register holds non-zero data only in the
cycle after its ``lane_valid`` was high, because lanes read zero while
``lane_valid`` is low and ``output_held`` loads the register once more after
the last read. ``lane_valid`` is the command's valid bit delayed through
``cmd_valid``, ``read_valid`` and ``address_valid``, and ``arriving`` is the
same bit through the same number of stages in the spine, so ``rsp_data`` is
zero whenever ``arriving`` is low. The two chains can disagree only in the
first cycles of a reset, since the slices reset synchronously, and then
``clear`` is high, because ``core_in_reset`` is set with the internal reset
and stays high through the 128-cycle tag clear. ``scan_en`` opens both gates
alike. The mutant therefore loads the values that the register already
holds.

Mutant 30 makes the fill check of entry 0 ignore ``live[0]``, which matters
only if ``requested[0]`` is set while ``live[0]`` is clear. ``requested`` is
set only when the L2 takes the entry's miss request, and is cleared together
with ``live`` at release and at reset. An entry is pushed into the miss queue
once in its life, when it takes a way at allocation or by its retry, and
while it is live. It can be released only after its last replay, which
needs all four beats, which need ``requested``. So ``requested[0]`` implies
``live[0]``, and the term is redundant.

Mutant 105 changes ``grant_held`` only when the tag clear holds issue
(``issue_hold``) and a held group is ready. The clear starts only with the
overflow buffer empty and no group in CO or TC (``start`` in
``kolda_tag_clear``), and while it runs no new group is issued, so nothing
enters the buffer. After a reset the buffer is empty as well. The proof in
``tests/spine/issue_hold.sby`` checks this by k-induction with SymbiYosys on
the tag clear, the overflow buffer and the issue arbiter, with every other
input free and a reset in the first cycle, which covers every behaviour of
the rest of the unit. It asserts that ``held_ready`` is low while
``issue_hold`` is high, and for the induction that the buffer is empty and
``co_new`` is low then too. The clock gates of the buffer, which only load
the held groups' fields, are left open. The task ``case`` runs the same
proof with ``tests/cases/kolda_tag_clear_no_overflow_wait.sv``, a tag clear
that starts without waiting for the overflow buffer, and must fail::

   sby -f -d build/formal/issue_hold_prove tests/spine/issue_hold.sby prove
   sby -f -d build/formal/issue_hold_case tests/spine/issue_hold.sby case

The first passes (``successful proof by k-induction``, depth 10, under 1 s).
The second fails with a trace in which ``held_ready`` and ``issue_hold`` are
both high in step 132 (5.6 s).

Mutants 19 and 30 are proved equivalent by k-induction with SymbiYosys
(``tests/spine/fill_live.sby`` and ``tests/spine/wb_load.sby``), each with a
reset in the first cycle and every other input free.

For mutant 30, the task ``prove`` runs the line CAM alone and asserts that
``requested`` implies ``live`` for every entry, assuming that ``taken`` names
a live entry. The task ``queue`` proves that assumption on the line CAM, the
miss queue and the issue arbiter, assuming that only a requested entry is
released, and the task ``replay`` proves that on the line CAM, the issue
arbiter and the replay engine with ``scan_en`` low. The invariants include a
count of the entries held in the queue, its output register and a retry in
TC against the live entries with a tag written and no request taken, so that
a push never finds the queue full. The task ``case`` uses
``tests/cases/kolda_line_cam_requested_kept.sv``, which keeps ``requested``
at release, and must fail.

For mutant 19, the task ``prove`` runs the tag clear and two copies of the
writeback, one as in the RTL and one with its gate held open, and asserts
that their outputs agree from the sixth clock edge on, assuming that
``rsp_data`` is zero whenever ``arriving`` is low outside the start of the
clear. The task ``slices`` proves that assumption on the tag clear, the
writeback, the four slice command registers and the four slices (data
macros left out). The tasks ``case`` and ``slices_case`` use
``tests/cases/kolda_writeback_no_clear_load.sv`` and
``tests/cases/kolda_slice_align_no_return.sv`` and must fail::

   sby -f -d build/formal/fill_live_prove tests/spine/fill_live.sby prove
   sby -f -d build/formal/fill_live_queue tests/spine/fill_live.sby queue
   sby -f -d build/formal/wb_load_slices tests/spine/wb_load.sby slices

``prove`` and ``replay`` of ``fill_live`` and ``prove`` and ``slices`` of
``wb_load`` pass at depth 2 in under 4 s each, and the three case tasks fail
(DONE FAIL). ``queue`` passes at depth 2 and took 769 s on one core in its one
run, which was not repeated with the others.
