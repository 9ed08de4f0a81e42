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

**Release 1.0 is made, and both levels are signed off (SIGNOFF PASS); the
unit's flat timing still fails 12 of its 160 checks.** Release 1.0 (`runs/release_1_0.rst`) is one
`make release` from a fresh clone of commit 7421164, which rebuilt both levels
to GDS, the ECO included, in 4 hours 26 minutes. `kolda_slice` passed its
sign-off and its release run (SIGNOFF PASS). `kolda_lsu` passed every check
of both runs but the record check, which compared the cell area with the
figures of the previous final top (run `kolda_lsu_eco_4`) that
`runs/signoff.csv` still held. With the record renewed from the same
database (`signoff run --record`, SIGNOFF PASS, 29 passed, the lock
included), its release run passed too (SIGNOFF PASS, 29 passed). The unit's
flat timing fails 12 of its 160 checks on the release's databases (see
"Open"), so the closure stays open.

The top's final database (variant `eco_b`) comes from the fourth routed top
(flow of commit ecf431d: a designed clock structure, scan chains ordered by
clock branch with lock-up latches and balanced to 1,189 flops, a reset tree,
repair after global routing) through the ECO's two rounds (`make eco`, run
`kolda_lsu_eco_5`): setup from -86.6 to +3.8 and +18.3 ps, hold at the fast
corner from -32.2 to -12.2 and +5.1 ps, 26 slew pins to none, and the
router's 4 shorts to none, with 1,686 cells added. The figures in the table
below are from the release run unless a row names another.

| Target (specification) | Measured | Run |
|---|---|---|
| one line a cycle for coalesced warps | 1.00 lines a cycle | release 1.0, `signoff` run `workload` (`bench_lines_per_cycle`) |
| hit latency within 9 cycles, every slice | 8, 8, 8, 8 cycles (slices 0 to 3) | release 1.0, run `latency` |
| hits at one line a cycle with every CAM entry outstanding | 1.00 lines a cycle | release 1.0, run `outstanding` |
| coverage 90% of lines and branches | top 716 of 716 lines, 280 of 280 branches; slice 48 of 48, 13 of 13 | release 1.0; CI (commit a604be3) for the slice |
| testbench catches mutants (26 of 30, 14 of 20 in control) | top 28 of 30 and 19 of 20; slice 30 of 30 and 20 of 20 | release 1.0 |
| slice timing at both corners, both modes | setup +6.9 ps, hold +7.1 ps | release 1.0 (same as `runs/kolda_slice_growth_signoff.rst`) |
| top timing at both corners, both modes | setup +18.3 ps (func, slow); hold +5.1 ps (fast); shift mode passes | release 1.0 |
| top clocks: port skew, clock slew 60 ps | port skew 44.0 ps (bar 58.8 ps); clock slew 55.3 ps at the typical corner | release 1.0 |
| no slew, capacitance or fanout miss | none at any corner | release 1.0 |
| static IR drop 1.0% slice, 1.5% top | slice 0.21% (VDD), 0.18% (VSS) at 37.4 mW; top 1.08% (VDD), 1.17% (VSS) at 204.1 mW (estimates) | `runs/kolda_slice_growth_signoff.rst`; release 1.0 |
| slice utilization 46% (routed) | 46.34% of 6,170 um2 | layout check, release 1.0 |
| a third of the M6 tracks over a slice left to the top | 961 of 2,817 tracks, no slice wire in them; the top has no wire in its 62 stripes; the abstracts leave 961 and 1,922 tracks open | layout check and view check, release 1.0 |
| SLVT at most 25% of cells a level | slice 0.30%, top 0.79% (517 of 65,382 logic cells) | layout check, release 1.0 |
| about 94,000 placed cells in all (estimates) | slice 22,033 logic cells; top 65,382 logic cells (63,696 before the ECO) | release 1.0 |
| flat timing in four orientations, both modes, both corners | 143 of 160 checks pass in the release; 148 of 160 with the func-mode scan budgets dropped: setup +18.3 ps, hold -6.5 ps (fast) against the flat register mean, 8 slice `output_min` budgets fail | release 1.0; `scripts/flat_timing.sh` of the commit after it on the same databases |
| hand-off views read back | 13 of 13 items at each level | release 1.0 |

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
- `kolda_slice` from synthesis to GDS and its hand-off views, SIGNOFF PASS on
  it in the release run and its release run, recorded in `runs/signoff.csv`.
- The slice's views that the top's flow reads are committed
  (`views/kolda_slice/`), so the top builds beside the slice; the slice's
  sign-off holds them equal to the ones its run rebuilds.
- The top's clock structure (`doc/physical.rst`, "Clocking";
  `runs/kolda_lsu_clock_trunk.rst`): branch spread 23.7 / 20.9 / 23.9 ps at
  the tree step. Its branches are balanced again after the first global
  route and in the ECO's first round on the extracted wires
  (`flow/kolda_lsu/grt_balance.tcl`, switch `KOLDA_BALANCE` in
  `flow/kolda_lsu/route.mk`, off by default). With it on, run
  `kolda_lsu_balance` (commit a0b68ee) held the routed bars for the first
  time: branch spread 27.0 / 21.7 / 25.1 ps (slow / typical / fast), spine
  within 1.4 ps of the slices, clock slew 56.0 ps at the typical corner
  (`runs/kolda_lsu_balance.rst`).
- Scan: 21 chains, 1,189 shift cycles a pattern, lock-up latches between
  clock branches; the scan shift check passes on all chains of the final top.
- The ECO stage (`make eco`) runs to GDS on the top in two rounds with no
  router stop (`runs/kolda_lsu_eco_5.rst`), repeated exactly by the release.
- The layout check (25 of 25 slice, 14 of 14 top), the four-state check and
  the scan shift check pass on the release's databases; the hand-off views of
  both levels and their check (`make handoff`).
- Release 1.0 (`runs/release_1_0.rst`).
- The three mutants that survive at the top (the writeback load enable, the
  fill check's live term of entry 0, the issue hold of held groups) are
  proved equivalent by k-induction (`tests/spine/*.sby`, verification
  manual, "Mutants").

Open:

- Flat timing. It now counts the top's port budgets from the top's own
  registers, as sign-off and the budget manual do (check `port_reference`).
  The four hold failures on request inputs of the release's databases came
  from the 11.5 ps between the two means; the release's databases have not
  been timed again with the change, so their eight lower slices'
  `output_min` failures and those four stand as open. On run
  `kolda_lsu_balance` no hold check fails with it.
- The clock balance switched on (run `kolda_lsu_balance`) does not reach
  sign-off: the final top failed `slack` (setup -2.6 ps on review R14's
  gate-enable path) and `electrical` (18 scan enable pins up to 0.334 ns
  against 0.32 ns), and flat timing fails 15 checks on it: the lower slices'
  `output_min` (+11.7 ps slow, +20.4 ps fast, from +48.1 / +43.9 ps on
  release 1.0), because the writeback registers that capture the responses
  are still clocked later than those two slices' registers; the upper
  slices' `input_min` at the fast corner (`cmd_fill_data[53]` of `u_slice3`,
  -7.6 ps in func mode; `scan_in` of `u_slice2` and `u_slice3`, up to
  -20.5 ps in shift mode), because the balance, judged at the slow corner
  only, put them 12 ps after the spine at the fast one; and the setup miss.
  So the default flow stays release 1.0's, whose routed clock misses the
  bars (spread 82.7 ps, spine 44.0 ps behind the slices, run
  `kolda_lsu_eco_4`).
- Review R14 (clock-gate enables clocked a gate and a subtree ahead of their
  registers) is closed only by the ECO's repair, not in the tree. Review R15
  (257 latch-free hops between a gate and its clone, covered by hold cells)
  is open.
- The ECO's second round repairs what a resized clock leaf of the first
  round moves. Its router sessions still stop on pins without an access
  point (DRT-1231: three stops in the first round of run
  `kolda_lsu_balance`), each costing a session of up to 35 minutes.
- The top was built on slice views that give the supply pins as inputs and
  read the outputs 9 ps late (the handed-over views are corrected); flat
  timing covers the difference.
- Size: 65,382 logic cells in the final top and 22,033 in each slice,
  153,514 in all, against the estimate of about 94,000, because the spine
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
figures above come from the databases of that run (commit 7421164), except
those named as run `kolda_lsu_balance` (commit a0b68ee, the clock balance
switched on; `runs/kolda_lsu_balance.rst`). The default flow of this commit
is release 1.0's with the balance switched off; it has not been rebuilt
since the switch was added.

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
| `make eco` | the ECO on the routed top in two rounds (flow variants `eco_a` and `eco_b`: slew, setup and hold repair, then routing with the changed nets' wires removed); `eco_b` is the top's final database, which sign-off, the own checks, flat timing and the hand-off read by default (`TOP_VARIANT=base` reads the flow's routed top) |
| `make signoff` | both levels from a clean checkout to GDS, the ECO included, then `signoff` on both (logs in `build/signoff/LEVEL.log`), the own checks, flat timing and the hand-off views; about 4.5 hours on 15 cores, and up to 38 GB in the top's router |
| `make release` | `make signoff` with `signoff run --release` on each level beside the top's sign-off (`build/signoff/LEVEL.release.log`); a release verdict stands only where the level's own run passed |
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
