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

**Both levels passed sign-off (SIGNOFF PASS) in one clean `make signoff` of commit 59c63f6 (the flow of commit c56ab0f), run `clean_build_1` (`runs/clean_build_1.rst`), and the unit's flat timing and the own checks passed on its databases.** The flow has changed since, towards release 1.1:
the slice now takes sign-off's 25 ps output hold in its own flow and was
rebuilt so (run `kolda_slice_output_hold`, `runs/kolda_slice_output_hold.rst`,
SIGNOFF PASS at commit 7b0beb9, views committed in 7270c7a); the slice's
views that the top's flow and sign-off read are the hand-off's own, written
by one generator; the hand-off gives constraints that stand alone for each
level, mode and corner; the top's tree puts a lock-up latch on every scan hop
between two branches and its global route stage balances the clock at both
corners on the routes it keeps; the ECO runs in two rounds and a closing
step of SLVT twins and repeaters. **On this flow, run `clean_build_2`
(`runs/clean_build_2.rst`, commit 54bf07a for the ECO's closing step, the
earlier stages from an empty build of commit a443e2c, whose inputs the
later commits do not change) signed off both levels: `kolda_slice` SIGNOFF
PASS and `kolda_lsu` SIGNOFF PASS (30 passed) on the closing step's database: setup +4.9 ps (func, slow), hold +3.5 ps (fast), clock slew 58.4 ps at the typical corner.** Flat
timing failed 2 of its 164 checks there (`u_slice1_output_min` 29.4 ps
against the 25 ps bar at the fast corner, in both modes, as on the second
round's top), so `make signoff` still ends in failure; the steps after the
ECO ran by hand, not as one `make signoff`. Release 1.0
(`runs/release_1_0.rst`, commit 7421164) is the last release; release 1.1
is open.

The top's rows of the table below are from run `kolda_lsu_balance_c`, the top
that run `clean_build_1` repeated (`runs/kolda_lsu_balance.rst`): its final
database (then variant `eco_c`) came from the routed top through the ECO's
three rounds of that flow, setup from -59.3 ps on the routed top to -4.3,
-2.6 and +8.0 ps, hold at the fast corner from -21.9 to +8.2 ps, slew pins
from 147 to none. The slice's rows are from run `kolda_slice_output_hold`
where they name it.

| Target (specification) | Measured | Run |
|---|---|---|
| one line a cycle for coalesced warps | 1.00 lines a cycle | `kolda_lsu_balance_c`, `signoff` run `workload` (`bench_lines_per_cycle`) |
| hit latency within 9 cycles, every slice | 8, 8, 8, 8 cycles (slices 0 to 3) | `kolda_lsu_balance_c`, run `latency` |
| hits at one line a cycle with every CAM entry outstanding | 1.00 lines a cycle | `kolda_lsu_balance_c`, run `outstanding` |
| coverage 90% of lines and branches | top 716 of 716 lines, 280 of 280 branches; slice 48 of 48, 13 of 13 | `kolda_lsu_balance_c`, sign-off of each level |
| testbench catches mutants (26 of 30, 14 of 20 in control) | top 28 of 30 and 19 of 20; slice 30 of 30 and 20 of 20 | `kolda_lsu_balance_c`, sign-off of each level |
| slice timing at both corners, both modes | setup +7.0 ps, hold +3.3 ps; the 25 ps output hold met by +7.0 ps (`rsp_data[305]`, fast corner) | `kolda_slice_output_hold`, slice sign-off |
| top timing at both corners, both modes | setup +8.0 ps (func, slow); hold +8.2 ps (fast); shift mode passes | `kolda_lsu_balance_c`, sign-off |
| top clocks: port skew, clock slew 60 ps | port skew 35.7 ps (bar 58.8 ps); clock slew 56.0 ps at the typical corner | `kolda_lsu_balance_c`, sign-off |
| the top's clock structure: branch spread at most 30 ps, spine within 15 ps of the slices | spread 27.0 / 21.7 / 25.1 ps (slow / typical / fast), spine +1.3 / +1.5 / +0.7 ps | `kolda_lsu_balance_c`, `lsu-clock-report` on `eco_c` |
| no slew, capacitance or fanout miss | none at any corner | `kolda_lsu_balance_c`, sign-off |
| static IR drop 1.0% slice, 1.5% top | slice 0.21% (VDD), 0.18% (VSS) at 37.4 mW; top 1.08% (VDD), 1.17% (VSS) at 205.1 mW (estimates) | `kolda_lsu_balance_c`, sign-off of each level |
| slice utilization 46% (routed) | 46.48% of 6,170 um2 | layout check, `kolda_slice_output_hold` |
| a third of the M6 tracks over a slice left to the top | 961 of 2,817 tracks, no slice wire in them; the top has no wire in its 62 stripes | layout check, `kolda_lsu_balance_c` |
| SLVT at most 25% of cells a level | slice 0.30%, top 0.69% (457 of 65,805 logic cells) | layout check, `kolda_lsu_balance_c` |
| about 94,000 placed cells in all (estimates) | slice 22,033 logic cells; top 65,805 logic cells | layout check, `kolda_lsu_balance_c` |
| flat timing in four orientations, both modes, both corners | 164 of 164 checks pass: setup +8.0 ps, hold +1.7 ps (fast), every slice pin budget met, the lower slices' `output_min` at +20.4 ps against the slices' 25 ps output hold | `kolda_lsu_balance_c`, `scripts/flat_timing.sh` |
| hand-off views read back | 13 of 13 items at each level | `kolda_lsu_balance_c`, `make handoff` on `eco_c` |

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
- `kolda_slice` from synthesis to GDS, built to the constraints that
  sign-off reads (the 25 ps output hold in its flow too): SIGNOFF PASS in run
  `kolda_slice_output_hold` (29 passed), with the layout check, the scan
  shift check and the hold cell count on its database.
- The slice's views, written by the hand-off's generator
  (`flow/handoff/views.tcl`) and committed (`views/kolda_slice/`), are the
  ones that the top's flow and sign-off read and that the hand-off gives;
  the slice's sign-off holds them equal to the ones its run rebuilds.
- Hand-off constraints that stand alone (`flow/handoff/sdc.tcl`): for each
  level, mode and corner, read back in a bare sta session and compared with
  sign-off's port slacks (slice of the first build of run
  `kolda_slice_output_hold`: 19 of 19 view items, 3,026 port paths within
  0.00 ps); the check fails on a file that sources a helper.
- `kolda_lsu` to GDS with the ECO's three rounds, SIGNOFF PASS in run
  `kolda_lsu_balance_c` and run `clean_build_1` (`runs/signoff.csv`), on the
  flow of commit c56ab0f.
- The top's clock structure (`doc/physical.rst`, "Clocking";
  `runs/kolda_lsu_clock_trunk.rst`): branch spread 23.7 / 20.9 / 23.9 ps at
  the tree step. Its branches are balanced again after the first global
  route and in the ECO's first round on the extracted wires
  (`flow/kolda_lsu/grt_balance.tcl`, switch `KOLDA_BALANCE` in
  `flow/kolda_lsu/route.mk`, on). The final top of run
  `kolda_lsu_balance_c` holds the routed bars: branch spread 27.0 / 21.7 /
  25.1 ps (slow / typical / fast), spine within 1.5 ps of the slices, clock
  slew 56.0 ps at the typical corner (`runs/kolda_lsu_balance.rst`).
- Scan: 21 chains, 1,189 shift cycles a pattern, lock-up latches between
  clock branches; the scan shift check passes on all chains of the final top
  of run `kolda_lsu_balance_c`. Review R15: the tree step puts a lock-up
  latch on every hop between two of the tree's branches
  (`flow/kolda_lsu/scan_lockup.tcl`; 260 on run `kolda_lsu_settle_1`, 0
  latch-free hops left, `tests/scan/lockup_check.tcl`).
- The ECO's slew steps find every pin and port that the slew report names
  (`tests/eco/run.sh`, in `make ci`); every ECO round's router starts with
  the access pins of the rounds before it.
- Flat timing passes all 164 checks on run `kolda_lsu_balance_c`, with the
  slice's output hold of 25 ps (the budget manual, "Output hold").
- The layout check (25 of 25 slice, 14 of 14 top), the four-state check and
  the scan shift check pass on the databases of run `kolda_lsu_balance_c`;
  the hand-off views of both levels and their check (`make handoff`, 13 of
  13 at each level on the same databases).
- One clean `make signoff` of commit 59c63f6 (run `clean_build_1`, 5 hours 48 minutes): SIGNOFF PASS at both levels, flat timing 0 failures, own checks and hand-off views pass; it repeats run `kolda_lsu_balance_c`.
- Release 1.0 (`runs/release_1_0.rst`).
- Run `clean_build_2` (`runs/clean_build_2.rst`): both levels rebuilt from
  an empty build on the present flow; `kolda_slice` SIGNOFF PASS (30
  passed), `kolda_lsu` SIGNOFF PASS (30 passed) on the ECO's closing step
  (commit 54bf07a), which mended the second round's -7.1 ps of setup and
  60.06 ps of clock slew at the typical corner; the own checks pass there.
- The three mutants that survive at the top (the writeback load enable, the
  fill check's live term of entry 0, the issue hold of held groups) are
  proved equivalent by k-induction (`tests/spine/*.sby`, verification
  manual, "Mutants").

Open (release 1.1):

- The top on the present flow: rebuilt on the committed slice views through
  the ECO, signed off, with the project's clock report on its routed top
  before the ECO and on its final one. Run `kolda_lsu_settle_1` routed the top on the
  slice's first-build views, but its routed database was not measured.
- The clock settled in the tree: on the global route of run
  `kolda_lsu_settle_1` the balance at both corners met the bars (spread
  21.2 / 15.2 ps at the slow / fast corner, slices within 9.2 ps of the
  spine), but its second pass came after the flow's repair, and a review
  found 56 clock-gate enables failing by up to 25.4 ps and request-input hold
  by up to 12.0 ps (design review R17), and 40 clock pins over 60 ps of slew
  at the slow corner on the estimate (R18). The global route stage now
  repairs after the pass and a slice's pads may not pass the spine; neither
  has run. Whether the routed top before the ECO meets the bars is not known.
- Review R14 (clock-gate enables clocked a gate and a subtree ahead of their
  registers) is closed only by the ECO's repair, not in the tree.
- Flat timing on run `clean_build_2`: `u_slice1_output_min` 29.4 ps
  against the bar of 25 ps at the fast corner, in func and shift mode (7 of
  1,024 `rsp_data` bits of `u_slice1`), on the closing step's top and on
  the second round's alike; the other 162 checks pass. `make signoff`
  fails on it.
- The ECO's two rounds ran on the top in run `clean_build_2` (the first
  round's router stopped once on DRT-1231, the second's not at all); they
  left setup at -7.1 ps and clock slew at 60.06 ps at the typical corner,
  which the closing step mended. The miss queue's clock branch arrives
  85 ps before the port budgets' reference, which makes its `miss_ready`
  paths the top's tightest; that is left as the tree makes it.
- Build time: run `clean_build_2` took 4 hours 11 minutes from an empty
  build to the end of the second ECO round (19:57 to 00:08); the closing
  step with its router took 45 minutes and the top's sign-off 52 minutes (8 jobs).
  No `make signoff` has run end to end on the present flow.
- Release 1.1 (`make release` from a fresh clone with the lock compared).
- The signed-off top of run `clean_build_1` was built on the earlier slice
  views, which give the supply pins as inputs and read the outputs 9 ps late;
  flat timing covered the difference. The release 1.0 databases have not
  been timed again with flat timing's present reference and bars.
- Size: 65,805 logic cells in the final top and 22,033 in each slice,
  153,937 in all, against the estimate of about 94,000, because the spine
  holds about 12,600 flip-flops of storage that the plan fixes and the tree
  step and the ECO add hold and scan-input delay cells. `MISS_LINES` is kept
  at 16 (the plan says why).

## Release

Release 1.0: one `make release` from a fresh clone of commit 7421164, recorded
in `runs/release_1_0.rst`. Verdicts: `kolda_slice` SIGNOFF PASS and release
run SIGNOFF PASS; `kolda_lsu` SIGNOFF PASS and release run SIGNOFF PASS after
the record was renewed (the release's own top runs failed on the stale record
alone); own checks pass; hand-off views 13 of 13 at each level; flat timing 17
failures in the release, 12 with the func-mode scan budgets dropped. The
figures above come from run `kolda_lsu_balance_c` on the flow of commit
c56ab0f unless a row names release 1.0 or another run. No release has been
made of that flow.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's tests, the ECO's pin lookup test (`tests/eco/run.sh`), `signoff run --only lock,design,bench`,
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
| `make eco` | the ECO on the routed top in two rounds (flow variants `eco_a` and `eco_b`: slew, setup and hold repair, then routing with the changed nets' wires removed; the second also splits wire-bound slew nets and delays early slice inputs), then a closing step (variant `eco_swap`: SLVT twins for the drivers of clock pins over 58 ps at the typical corner and for the cells of paths within 5 ps of setup at the slow corner, and a routed repeater on the slowest wire of a path that the twins leave within 5 ps); `eco_swap` is the top's final database, which sign-off, the own checks, flat timing and the hand-off read by default (`TOP_VARIANT=base` reads the flow's routed top) |
| `make signoff` | both levels from a clean checkout to GDS, the ECO included, then `signoff` on both (logs in `build/signoff/LEVEL.log`), the own checks, flat timing and the hand-off views and their check; 5 hours 48 minutes on 15 cores for the flow of run `clean_build_1` (three ECO rounds), which the present flow (two rounds, the top's route started after the slice's route) has not yet been timed on; up to 35 GB in the top's router |
| `make release` | `make signoff` with `signoff run --release` on each level beside the top's sign-off (`build/signoff/LEVEL.release.log`); a release verdict stands only where the level's own run passed |
| `make handoff` | GDS, LEF, Liberty (slow, typical, fast, each with an early view), netlist, SPEF and standalone SDC (each mode and corner) of both levels into `build/handoff/`, read back by `scripts/check_views.py` against the levels' sign-off runs |
| `make -f flow/Makefile lsu-clock-report` | the top's clock figures at each corner (branch means, spine against slices, clock slew) |
| `make own-checks` | four-state, scan shift, scan lock-up and layout checks on the routed databases |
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
