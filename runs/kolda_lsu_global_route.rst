Top global route after the clock tree
=====================================

The top was routed globally after the tree of ``runs/kolda_lsu_clock_tree.rst``
(second structure, with the SRAM buffers), on the first routed slice's
views, 8 threads.

The first attempt ran the flow's thirty extra passes. The placed top without
its tree had come to 300 tracks of overflow in ten passes, but with the tree
and 13,434 hold buffers the overflow after five passes was 4,401 tracks, and
at the rate of the machine at the time the thirty passes would have taken an
hour. It was stopped, and the flow now allows ten passes and goes on with
what is left.

The second attempt did not end. Each time its ten passes were used up,
global routing dropped the non-default rule of one or two congested clock
nets and began the ten passes again::

   [INFO GRT-0102] Start extra iteration 9/10
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: delaynet_64_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_request_buffer.g_queue\[1\].entry_clk
   [INFO GRT-0102] Start extra iteration 1/10

It was stopped in its third round, after 30 minutes. The flow now takes the
rule off all 385 clock nets that carry it before global routing
(``flow/kolda_lsu/pre_grt.tcl``).

The third attempt ended its ten passes with 671 tracks of overflow, mostly
horizontal on M2, M4 and M6::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1139065        396158           34.78%             5 /  0 / 143
   M3             1461189        876534           59.99%             0 /  6 / 86
   M4             1142797        418025           36.58%             4 /  0 / 139
   M5             1073205        552433           51.48%             0 /  5 / 86
   M6              492355        166890           33.90%             4 /  0 / 167
   M7             1012962        244301           24.12%             0 /  3 / 50
   Total          6321573       2654341           41.99%            13 / 14 / 671

In the first attempt's report after five passes the overflow lay along the
lane-group macro's pin edge (``group_ram_read_data`` was named 1,797 times),
along the lower slices' pin edges beside their control pins at mid-height,
and in the lower spine (``rsp_data``, 3,258 times). The lane-group macro's
read data runs from the macro, now high in the lower half, down to the
replay and writeback logic at the bottom, which is the cost of the move that
freed the lower spine.
