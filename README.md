# Kolda-LSU

Kolda-LSU is the coalescing load unit and 64 KB L1 data cache of one GPU
shader core, in ASAP7 at 850 MHz. It accepts one 32-lane warp load a cycle,
coalesces the lanes into 128-byte lines, serves one line a cycle from four
bank slices and returns the loaded words on a 1,070-bit writeback port.
Misses to one line are merged and sent to the L2 once, and the lines return
as four 256-bit beats on a credit link. A 32-bit AHB-Lite slave on the
400 MHz fabric clock holds configuration, status and counters. The top level
`kolda_lsu` holds the spine logic, three SRAM macros and four instances of the
hardened bank slice `kolda_slice`, each with four SRAM macros.

![kolda_lsu routed top: cells by unit, slices, macros, M6 stripes, channel and pins (make -f flow/Makefile lsu-image)](runs/kolda_lsu_placed.png)

**The slice is signed off; the unit is not.** `kolda_slice` passed a whole
`signoff` run (SIGNOFF PASS) on the flow of commit 19def49 (floorplan growth
1.20 and the SLVT swap before its final report), whose RTL is the frozen RTL
of commit f03d1f3. The top was rebuilt on that slice a third time by the
flow of commit 9b75462, which merges the upper slices' responses in the
upper half of the spine: global routing ends with no overflow and detailed
routing with no violation (run `kolda_lsu_routed_3`). A whole `signoff` run
on that top (`runs/kolda_lsu_routed_3.rst`) fails slack, clocks and
electrical; routing, drc, lvs and IR drop now pass. Failures are listed in
`signoff/pending`. Other figures name their runs.

The flow of commit ecf431d builds the top's clock as a designed structure
(an H-tree trunk to eight spine regions, clock gates cloned by region,
branches balanced at their roots, slices fed from the trunk), orders the scan
chains by clock branch with lock-up latches and balances them to 1,189
flops, gives the core reset a tree of its own, keeps rows 4 um from the
macros and repairs after global routing. Its tree step meets the clock
figures that the third top's slack and clocks failures called for
(`runs/kolda_lsu_clock_trunk.rst`). The fourth top, routed by that flow
(`runs/kolda_lsu_routed_4.rst`), reads -86.6 ps of setup and -32.2 ps of
hold in OpenSTA on the flow's extraction, against -154.4 ps and -66.8 ps at
the third top's sign-off, and its router left 4 M6 shorts at the right
slices' pin edge. Sign-off has not been run on it, so the sign-off figures
in the table below are still the third top's.

| Target (specification) | Measured | Run |
|---|---|---|
| one line a cycle for coalesced warps | 1.00 lines a cycle | `signoff`, run `workload` (`bench_lines_per_cycle`) |
| hit latency within 9 cycles, every slice | 8, 8, 8, 8 cycles (slices 0 to 3) | `signoff`, run `latency` |
| hits at one line a cycle with every CAM entry outstanding | 1.00 lines a cycle | run `outstanding` |
| coverage 90% of lines and branches | top 716 of 716 lines, 280 of 280 branches; slice 48 of 48, 13 of 13 | `signoff --only coverage`, in CI (commit a604be3) |
| testbench catches mutants (26 of 30, 14 of 20 in control) | top 28 of 30 and 19 of 20; slice 30 of 30 and 20 of 20 | `signoff --only mutants`, in CI (commit a604be3) |
| slice timing at both corners, both modes | setup +6.9 ps, hold +7.1 ps | `runs/kolda_slice_growth_signoff.rst` |
| top timing at both corners, both modes | setup -154.4 ps (730 endpoints); hold -48.0 ps at the slow corner, -66.8 ps at the fast one (25 and 619 endpoints) | `runs/kolda_lsu_routed_3.rst` |
| static IR drop 1.0% slice, 1.5% top | slice 0.21% (VDD), 0.18% (VSS) at 37.4 mW; top 1.08% (VDD), 1.17% (VSS) at 205.1 mW | `runs/kolda_slice_growth_signoff.rst`; `runs/kolda_lsu_routed_3.rst` |
| slice utilization 46% (routed) | 46.34% of 6,170 um2 | `scripts/check_floorplan.py --routed`; `runs/kolda_slice_growth_signoff.rst` |
| a third of the M6 tracks over a slice left to the top | 961 of 2,817 tracks, no slice wire in them; the routed top has no wire in the 62 stripes | same; `runs/kolda_lsu_routed_3.rst` |
| SLVT at most 25% of cells a level | slice 0.30%, top 0.49% (both routed) | same |
| about 94,000 placed cells in all (estimates) | slice 22,033 logic cells routed; top 71,474 logic cells routed (8,359 of them from the tree step's hold repair and scan-input pass) | `runs/runs.csv` |
| top through routing and sign-off | GDS with no routing violation, no global-route overflow; whole sign-off run: routing, drc, lvs, IR drop pass; slack, clocks, electrical fail | `runs/kolda_lsu_routed_3.rst` |

## Status

Closed:

- specification (`doc/interface.rst`), plan (`doc/plan.rst`), review table
  (`doc/design_review.rst`), Murphi models of the miss path
  (`doc/model_checking.rst`), Python reference model
  (`doc/reference_model.rst`)
- integration notes for the chip team (`doc/integration.rst`)
- RTL of every unit at full size, the testbench (eleven runs), constraints
  by mode. The RTL is frozen at commit f03d1f3 (the plan's "RTL freeze"
  section says what may change it).
- `kolda_slice` from synthesis to GDS and its hand-off views (abstract LEF
  with the M6 stripes open, Liberty for each corner written in a session of
  its own, netlist, SPEF, SDC, the mean clock arrival of its registers), and
  SIGNOFF PASS on it, recorded in `runs/signoff.csv`. Its floorplan growth
  is 1.20, which gives the specification's utilization (46.34%), and a
  scripted SLVT swap on the routed database closes the last setup and slew
  misses without moving a cell or a wire (three cells).
- Coverage of both levels in CI, the four-state check, the scan shift check
  of the routed slice (four chains of 702) and of the routed top (all 21
  chains), the layout checks of the routed slice.
- The top's tree step ends again: hold repair may use the kit's delay cells,
  and scan inputs left short get delay cells of their own; on the placed top
  that took 6,434 repair cells and 979 scan-input cells and left -28.5 ps of hold on functional pins
  (`runs/kolda_lsu_clock_tree.rst`).
- Every scan flop of the top is in a chain: the stitcher follows the buffer
  that placement can put between a scan mux and its flop (chains 16 to 19 of
  3,135 or 3,136 flops, 20 of 66; the scan shift check passes on the third
  routed top). The 29 AHB inputs that nothing reads are allowed with their
  reason, and sign-off's structure check passes.
- The top routes clean. The writeback's OR of the four slices' responses is
  split at the floorplan so that the upper slices' bits meet in the upper
  half (`flow/kolda_lsu/response_merge.tcl`); global routing then ends with
  no overflow (466 tracks before) and detailed routing with no violation
  after 23 passes (7,387 after three before). Sign-off's routing, drc and
  lvs checks pass on the third top (`runs/kolda_lsu_routed_3.rst`).
- Top static IR drop within 1.5%: 1.08% (VDD) and 1.17% (VSS) with M8 and
  M9 at 10.8 um (2.36% and 2.39% at 32.4 um).

Open:

- The top's sign-off. A whole run on the third routed top
  (`runs/kolda_lsu_routed_3.rst`) fails slack, clocks and electrical; its
  verdict was SIGNOFF FAIL also because four pending rows written for the
  second top no longer matched a failure (removed since) and because the
  slice's GDS had been merged again in that work folder with new header
  time stamps (the same layout), so levels found no slice run of that file;
  with the signed-off file copied back and the rows removed, runs of power,
  ir, levels, routing, drc and lvs pass. No whole run has yet given
  SIGNOFF OPEN on a top. Each failure is a row
  in `signoff/pending`.
- Top timing: setup -154.4 ps, worst from the request buffer's head mask
  into `u_issue_arbiter.co_mask` through 11 gates, 8 buffers and a hold
  delay cell (730 endpoints); hold -48.0 ps at the slow corner and
  -66.8 ps at the fast one, worst from the lower slices' responses into the
  writeback register (25 and 619 endpoints); 242 slew pins at the slow
  corner (worst 0.459 ns); clock port skew 76.4 ps against 58.8 ps at five
  writeback registers and clock slew 69.6 ps against 60 ps at 25 pins. The
  third top's flow had its repair after global routing off; the flow now
  has it on. The third top's tree step took 7,631 hold cells (2,985 with the
  new clock structure).
  Flat timing (`scripts/flat_timing.sh`) fails 27 of 160 checks on the third
  top: the setup and hold above, the lower slices' response hold budgets (up
  to 156.6 ps over), the upper slices' scan-input hold budgets (up to
  69.3 ps short) and one slice scan-input setup budget (43.5 ps over).
- Fourth top (`runs/kolda_lsu_routed_4.rst`): sign-off not run; 4 router
  shorts on M6 at the right slices' pin edge; setup -86.6 ps at the request
  buffer's head-group clock-gate enables, which the gates see a gate and a
  subtree ahead of their registers (review R14); hold -32.2 ps at the fast
  corner; 26 slew pins at the slow corner. The ECO stage's routing on the
  top has not yet finished (`runs/kolda_lsu_eco.rst`).
- The layout check's keep-outs failed on the third top (690 cells); on the
  fourth top every layout check passes (`runs/kolda_lsu_routed_4.rst`).
- The ECO stage (`make eco`) repairs setup, hold and slew on the routed top
  (on the third top: setup to +0.1 ps, hold to +10.0 ps, slew to 0, all
  estimated before routing, with 2,279 cells), but the routing of its 8,213
  touched nets was stopped at a 16 GB cap in its first pass
  (`runs/kolda_lsu_eco.rst`), so it is not used yet.
- Two mutants survive at the top (the writeback load enable and the fill
  check's live term of entry 0); the verification manual argues both
  equivalent, without a formal proof. A third (the issue hold of held groups)
  is proved equivalent by k-induction (`tests/spine/issue_hold.sby`).
- Size: 71,474 logic cells in the third routed top (63,696 in the fourth)
  and 22,033 in each routed slice, 159,606 in all, against the estimate of about 94,000, because the
  spine holds about 12,600 flip-flops of storage that the plan fixes and the
  top's tree step added 8,359 hold and scan-input delay cells. `MISS_LINES`
  is kept at 16 (the plan says why).

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's tests, `signoff run --only lock,design,bench`,
the coverage check and the mutant check on both levels, the slice flow
through global placement with its checks, `signoff run --early` on both
levels and the floorplan check.

Other targets:

| Command | What it does |
|---|---|
| `make bench RUN=workload` | one testbench run in Verilator, outside sign-off |
| `make model` | the Murphi models (needs the Debian package rumur; not in CI) |
| `make place` | both levels through placement |
| `make route` | both levels to GDS, with the slice's hand-off views |
| `make eco` | the ECO on the routed top (slew, setup and hold repair, then routing of the changed nets), as the flow variant `eco` (`TOP_VARIANT=eco` makes sign-off, the own checks and the hand-off read it) |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff` on both, the own checks, flat timing and the hand-off views |
| `make handoff` | GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF and SDC of both levels into `build/handoff/`, read back by `scripts/check_views.py` |
| `make -f flow/Makefile lsu-clock-report` | the top's clock figures at each corner (branch means, spine against slices, clock slew) |
| `make own-checks` | four-state, scan shift and layout checks on the routed databases |
| `make flat-timing` | the whole unit timed flat in sta, with the slices' pin budgets |

A flow stage is rebuilt when the content of its inputs changes, not their
dates (`flow/stages.py`). After a run that moves the main figures,
`signoff run signoff/LEVEL.toml --record` renews `runs/signoff.csv`.

Tools: the machine's sign-off command `signoff` (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, and Rumur for `make model`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `lib/` wrappers, `slice/` the bank slice, `spine/` the spine and the top |
| `sim/models/` | the project's simulation models of the SRAM macros and the clock-gate cell |
| `tb/` | the top-level testbench |
| `model/` | Murphi models and the Python reference model |
| `constraints/` | SDC of both levels by mode |
| `flow/` | OpenROAD-flow-scripts configuration and the project's hooks |
| `scripts/` | the layout check, flat timing, the clock report, the view check and the pin order |
| `tests/` | own checks: four-state, scan shift, unit smoke tests, cases |
| `signoff/` | sign-off configurations and locked limits |
| `doc/` | specification and manuals |
| `runs/` | run table, run records, sign-off figures and layout pictures |
| `pins/` | the pin order of each level (generated by `scripts/pin_order.py`) |
