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

**Both levels pass sign-off; the unit's own bar is not yet met.**
`kolda_slice` passed a whole `signoff` run (SIGNOFF PASS) on the flow of
commit 19def49, whose RTL is the frozen RTL of commit f03d1f3. `kolda_lsu`
passed a whole `signoff` run (**SIGNOFF PASS**, 29 checks pass, nothing pending) on its final database (run
`kolda_lsu_eco_4`, `runs/kolda_lsu_eco_4.rst`, flow of commit 90bea1c). The
unit's flat timing still fails 13 of its 160 checks, all of them the slices'
written pin budgets, which have not been rederived for the new clock
structure, and release 1.0 has not been made; the issue-level closure stays
open for those.

The top's final database comes from the fourth routed top (run
`kolda_lsu_routed_4`, flow of commit ecf431d: a designed clock structure,
scan chains ordered by clock branch with lock-up latches and balanced to
1,189 flops, a reset tree, repair after global routing) through the ECO
stage's three rounds (`make eco`): setup from -86.6 to -22.3, -9.6 and +6.1
ps, hold at the fast corner from -32.2 ps to +12.1 ps, 26 slew pins and 7
clock-slew pins to none, and the router's 4 shorts to none. The figures in
the table below are from that whole run unless a row names another.

| Target (specification) | Measured | Run |
|---|---|---|
| one line a cycle for coalesced warps | 1.00 lines a cycle | `signoff`, run `workload` (`bench_lines_per_cycle`) |
| hit latency within 9 cycles, every slice | 8, 8, 8, 8 cycles (slices 0 to 3) | `signoff`, run `latency` |
| hits at one line a cycle with every CAM entry outstanding | 1.00 lines a cycle | run `outstanding` |
| coverage 90% of lines and branches | top 716 of 716 lines, 280 of 280 branches; slice 48 of 48, 13 of 13 | `signoff --only coverage`, in CI (commit a604be3) |
| testbench catches mutants (26 of 30, 14 of 20 in control) | top 28 of 30 and 20 of 20 (this draw); slice 30 of 30 and 20 of 20 | `kolda_lsu_eco_4`; CI (commit a604be3) |
| slice timing at both corners, both modes | setup +6.9 ps, hold +7.1 ps | `runs/kolda_slice_growth_signoff.rst` |
| top timing at both corners, both modes | setup +6.1 ps (func, slow); hold +12.1 ps (fast); shift mode passes | `runs/kolda_lsu_eco_4.rst` |
| top clocks: port skew, clock slew 60 ps | port skew 43.6 ps (bar 58.8 ps); clock slew 52.3 ps at the typical corner | same |
| no slew, capacitance or fanout miss | none at any corner | same |
| static IR drop 1.0% slice, 1.5% top | slice 0.21% (VDD), 0.18% (VSS) at 37.4 mW; top 1.08% (VDD), 1.17% (VSS) at 204.9 mW (estimates) | `runs/kolda_slice_growth_signoff.rst`; `runs/kolda_lsu_eco_4.rst` |
| slice utilization 46% (routed) | 46.34% of 6,170 um2 | `scripts/check_floorplan.py --routed`; `runs/kolda_slice_growth_signoff.rst` |
| a third of the M6 tracks over a slice left to the top | 961 of 2,817 tracks, no slice wire in them; the top has no wire in its 62 stripes; the abstracts leave 961 and 1,922 tracks open | same; `runs/kolda_lsu_eco_4.rst` |
| SLVT at most 25% of cells a level | slice 0.30%, top 0.71% (531 of 74,441 cells) | `make own-checks` on the final databases; `runs/kolda_lsu_eco_4.rst` |
| about 94,000 placed cells in all (estimates) | slice 22,033 logic cells; top 74,441 placed cells (63,696 before the ECO) | `runs/kolda_lsu_eco_4.rst` |
| flat timing in four orientations, both modes, both corners | 147 of 160 checks pass: setup +6.1 ps, hold +5.3 ps (fast); 13 slice pin budgets fail (lower slices' `output_min` by up to 49.2 ps while the flat hold passes) | `runs/kolda_lsu_eco_4.rst` |
| hand-off views read back | 13 of 13 items at each level | same |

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
- `kolda_slice` from synthesis to GDS and its hand-off views, and SIGNOFF
  PASS on it, recorded in `runs/signoff.csv`.
- The top's clock structure (`doc/physical.rst`, "Clocking";
  `runs/kolda_lsu_clock_trunk.rst`): branch spread 23.7 / 20.9 / 23.9 ps at
  the tree step; on the final top sign-off's clocks check passes.
- Scan: 21 chains, 1,189 shift cycles a pattern, lock-up latches between
  clock branches; the scan shift check passes on all chains of the final top.
- SIGNOFF PASS on the top's final database (run `kolda_lsu_eco_4`, 33.8
  minutes at 8 cores), recorded in `runs/signoff.csv`; `signoff/pending` is
  empty.
- The ECO stage (`make eco`) runs to GDS on the top in three rounds
  (`runs/kolda_lsu_eco_4.rst`).
- The layout check (14 of 14), the four-state check and the scan shift check
  pass on the final top; the hand-off views of both levels and their check
  (`make handoff`).

Open:

- Review R14 (clock-gate enables clocked a gate and a subtree ahead of their
  registers) is closed only by the ECO's repair (+6.1 ps after its third
  round), not in the tree.
- Clock balance on the routed databases: the branch means spread over
  82.7 ps at the slow corner and the spine trails the slices by 44.0 ps
  (bars 30 and 15 ps, met at the tree step with 23.7 and +10.0 ps); the
  change came with the routed extraction (`runs/kolda_lsu_eco_4.rst`,
  "Clock figures on the routed databases").
- The ECO's second round used a 20 ps hold margin over placement estimates
  and added 9,053 hold delay cells where 12 endpoints were short (14% of the
  top's cells); a better-aimed round is open. Each ECO route is stopped once
  or twice by DRT-1231 on scan enable pins that the edits did not touch.
- Flat timing: the slices' written pin budgets do not follow the new clock
  structure (lower slices' `output_min` up to 48.9 ps over, `scan_out`
  `output_max` and `u_slice0` `scan_in[0]` `input_max`); the budget manual
  has not been rederived.
- The top was built on slice views that give the supply pins as inputs and
  read the outputs 9 ps late (the handed-over views are corrected); flat
  timing covers the difference.
- Review R15 (257 latch-free hops between a gate and its clone, covered by
  hold cells) is open.
- Release 1.0 (one `make release` from a fresh clone, recorded in
  `runs/release_1_0.rst`) has not been made.
- Two mutants survive at the top in CI's draw (the writeback load enable and
  the fill check's live term of entry 0); the verification manual argues both
  equivalent, without a formal proof. A third (the issue hold of held groups)
  is proved equivalent by k-induction (`tests/spine/issue_hold.sby`).
- Size: 74,441 placed cells in the final top and 22,033 in each slice,
  162,573 in all, against the estimate of about 94,000, because the spine
  holds about 12,600 flip-flops of storage that the plan fixes and the top's
  tree step and the ECO left 13,428 hold and scan-input delay cells. `MISS_LINES` is kept
  at 16 (the plan says why).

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
| `make eco` | the ECO on the routed top in three rounds (flow variants `eco`, `eco2` and `eco3`: slew, setup and hold repair, then routing with the changed nets' wires removed); `eco3` is the top's final database, which sign-off, the own checks, flat timing and the hand-off read by default (`TOP_VARIANT=base` reads the flow's routed top) |
| `make signoff` | both levels from a clean checkout to GDS, the ECO included, then `signoff` on both (the slice's beside the top's flow, logs in `build/signoff/LEVEL.log`), the own checks, flat timing and the hand-off views |
| `make release` | `make signoff`, then `signoff run --release` on each level that passed |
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
