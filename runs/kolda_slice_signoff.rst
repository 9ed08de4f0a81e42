Slice sign-off
==============

The slice did not reach a final database in this round (see the routing
records), so its sign-off ran in part: the function checks and the size of
the synthesized netlist, which need only the sources and the netlist, with
``signoff run signoff/kolda_slice.toml --only
design,bench,coverage,mutants,size,structure -j 4``. It took 6 min 23 s.

==========  =========  ==================================================
Check       Result     Figures and items
==========  =========  ==================================================
design      pass       14 of 14 items
bench       fail       11 runs print BENCH PASS; two pending rows of
                       tb/pending now match nothing
coverage    pass       lines 100%, branches 100%
mutants     pass       100% of all and of control mutants
size        pass       14,422 logic cells of 38,000 planned (16,525 in all)
structure   error      no final database (6_final.odb) yet
==========  =========  ==================================================

The tool's lines for the bench::

   FAIL  bench        14 of 16 items passed, 332 s
     fail pending/run/test=fabric_reset: nothing fails under the pending row
       kolda_*:bench:run/test=fabric_reset: remove the row
     fail pending/run/test=reset_phases: nothing fails under the pending row
       kolda_*:bench:run/test=reset_phases: remove the row

The bench figures were one line a cycle, 8,416 cycles for the workload and a
hit latency of 8 cycles for each slice. The layout, timing, deck and
netlist checks (placement to lvs, slack, equiv, rtl, gatesim, power, ir)
were not run.

The top's constraints were checked on its database after the clock tree
(``signoff run signoff/kolda_lsu.toml --early .../4_1_cts.odb -j 2``, 4 min
7 s): lock, the tap rule, sdc (21 items), constrained (19) and exceptions (3)
passed, with 57,898 timed endpoints and 10 exceptions covering 2,854. The
top's crossings passed on its placed database (7 of 7 items, with the rst_n
entry for shift mode taken on its reason).
