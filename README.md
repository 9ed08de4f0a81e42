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

**Both levels are signed off: run `clean_build_3` (`runs/clean_build_3.rst`), one `make signoff` of commit 9a531d7 in a fresh clone, gave SIGNOFF PASS on `kolda_slice` and on `kolda_lsu`, and the own checks, flat timing (164 of 164 checks) and the hand-off check passed in the same run (exit status 0).** Its build folder held the stages of run `clean_build_2` whose inputs the commit does not change (both levels through the second ECO round, built from an empty folder on commit a443e2c); the run built the ECO's closing step again and ran every check. Release 1.0 (`runs/release_1_0.rst`, commit 7421164) is the last release; release 1.1 is open.

The flow: the slice is closed to the slice budgets with its 25 ps output
hold and hardened once; its views, written by the hand-off's generator, are
committed and read by the top's flow and sign-off. The top places the four
slice instances about the spine, builds its own clock trunk with lock-up
latches on every scan hop between branches, balances the branches at both
corners after global route and in the ECO's first round, and closes in two
routed ECO rounds and a closing step (SLVT twins, a repeater, and delay
cells that hold the top's side of each slice output to the slice's output
hold).

Figures in the table come from run `clean_build_3` (commit 9a531d7): the
top's final database `eco_swap`, and the slice as built from the inputs of
commit a443e2c, which commit 9a531d7 does not change.

| Target (specification) | Measured | Run |
|---|---|---|
| one line a cycle for coalesced warps | 1.00 lines a cycle | `clean_build_3`, `signoff` run `workload` (`bench_lines_per_cycle`) |
| hit latency within 9 cycles, every slice | 8, 8, 8, 8 cycles (slices 0 to 3) | `clean_build_3`, run `latency` |
| hits at one line a cycle with every CAM entry outstanding | 1.00 lines a cycle | `clean_build_3`, run `outstanding` |
| coverage 90% of lines and branches | top 716 of 716 lines, 280 of 280 branches; slice 48 of 48, 13 of 13 | `clean_build_3`, sign-off of each level |
| testbench catches mutants (26 of 30, 14 of 20 in control) | top 28 of 30 and 19 of 20; slice 30 of 30 and 20 of 20 | `clean_build_3`, sign-off of each level |
| slice timing at both corners, both modes | setup +7.0 ps, hold +3.3 ps; the 25 ps output hold met by +7.0 ps (`rsp_data[305]`, fast corner) | `clean_build_3`, slice sign-off |
| top timing at both corners, both modes | setup +6.9 ps (func, slow); hold +3.4 ps (fast); shift mode passes | `clean_build_3`, sign-off |
| top clocks: port skew, clock slew 60 ps | port skew 51.1 ps at the slow corner (bar 58.8 ps); clock slew 58.4 ps at the typical corner | `clean_build_3`, sign-off |
| the top's clock structure: branch spread at most 30 ps, spine within 15 ps of the slices | spread 24.8 / 19.5 / 18.1 ps (slow / typical / fast), spine +13.5 / +9.0 / +5.6 ps | `clean_build_3`, `lsu-clock-report` on `eco_swap` |
| no slew, capacitance or fanout miss | none at any corner | `clean_build_3`, sign-off |
| static IR drop 1.0% slice, 1.5% top | slice 0.21% (VDD), 0.18% (VSS) at 37.5 mW; top 1.08% (VDD), 1.17% (VSS) at 205.4 mW (estimates) | `clean_build_3`, sign-off of each level |
| slice utilization 46% (routed) | 46.48% of 6,170 um2 | `clean_build_3`, layout check |
| a third of the M6 tracks over a slice left to the top | 961 of 2,817 tracks, no slice wire in them; the top has no wire in its 62 stripes | `clean_build_3`, layout check |
| SLVT at most 25% of cells a level | slice 0.30% (67 of 22,048 logic cells), top 0.96% (627 of 65,599) | `clean_build_3`, layout check |
| about 94,000 placed cells in all (estimates) | slice 22,048 logic cells; top 65,599 logic cells | `clean_build_3`, layout check |
| flat timing in four orientations, both modes, both corners | 164 of 164 checks pass: setup +6.9 ps, hold +3.3 ps (fast), every slice pin budget met; `output_min` at most 15.4 ps (`u_slice1`, fast) against the slices' 25 ps output hold | `clean_build_3`, `scripts/flat_timing.sh` |
| hand-off views read back | 19 of 19 items at each level | `clean_build_3`, `make handoff` on `eco_swap` |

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
  `clean_build_3` (29 passed), with the layout check and the scan shift check
  on its database.
- The slice's views, written by the hand-off's generator
  (`flow/handoff/views.tcl`) and committed (`views/kolda_slice/`), are the
  ones that the top's flow and sign-off read and that the hand-off gives;
  the slice's sign-off holds them equal to the ones its run rebuilds.
- Hand-off constraints that stand alone (`flow/handoff/sdc.tcl`) for each
  level, mode and corner, read back in a bare sta session and compared with
  sign-off's port slacks; the check fails on a file that sources a helper.
  `make handoff` passes 19 of 19 items at each level in run `clean_build_3`.
- `kolda_lsu` to GDS with the ECO's two rounds and its closing step:
  SIGNOFF PASS in run `clean_build_3` (30 passed, the lock compared).
- The top's clock structure (`doc/physical.rst`, "Clocking"): on the final
  top of run `clean_build_3` the branch spread is 24.8 / 19.5 / 18.1 ps
  (slow / typical / fast), the spine within 13.5 ps of the slices, the clock
  slew 58.4 ps at the typical corner.
- Scan: 21 chains, 1,189 shift cycles a pattern, a lock-up latch on every
  hop between two of the tree's branches (`flow/kolda_lsu/scan_lockup.tcl`,
  review R15); the scan shift check and the lock-up check pass on the final
  top of run `clean_build_3`.
- The ECO's slew steps find every pin and port that the slew report names
  (`tests/eco/run.sh`, in `make ci`); every ECO router session starts with
  the access pins of the rounds before it.
- The slices' output hold at the top: the ECO's closing step holds the
  top's side of each slice output to the slice's 25 ps output hold
  (`flow/kolda_lsu/slice_output_hold.tcl`; 91 delay cells in run
  `clean_build_3`), and flat timing passes all 164 checks there, with
  `output_min` at most 15.4 ps.
- The own checks (four-state, layout, scan shift, lock-up) pass on the
  databases of run `clean_build_3`.
- One `make signoff` of commit 9a531d7 in a fresh clone (run
  `clean_build_3`, 2 hours 42 minutes with the earlier stages reused):
  SIGNOFF PASS at both levels, flat timing, the own checks and the hand-off
  check pass, exit status 0.
- Release 1.0 (`runs/release_1_0.rst`).
- The three mutants that survive at the top (the writeback load enable, the
  fill check's live term of entry 0, the issue hold of held groups) are
  proved equivalent by k-induction (`tests/spine/*.sby`, verification
  manual, "Mutants").

Open (release 1.1):

- Release 1.1 (`make release` from a fresh clone with the lock compared).
- No `make signoff` has run from an empty build folder on commit 9a531d7.
  The stages that run `clean_build_3` reused were built from an empty
  folder on commit a443e2c in run `clean_build_2`, 4 hours 11 minutes to the
  end of the second ECO round; the closing step then took 1 hour 45 minutes
  (two router sessions) and the checks after it 57 minutes in run
  `clean_build_3`.
- Design review R17 and R18 (the clock settled in the tree): the global
  route stage repairs after the balance's second pass, but no review has
  read the global route of a build since. On the final top 12 clock pins
  are over 60 ps of slew at the slow corner (63.7 ps at worst); sign-off's
  bar is at the typical corner, where none is.
- Review R14 (clock-gate enables clocked a gate and a subtree ahead of their
  registers) is closed only by the ECO's repair, not in the tree.
- Two clock branches stand far from the references that their paths count
  from, as the tree makes them: the miss queue's, 85 ps before the port
  budgets' reference, which makes its `miss_ready` paths the top's tightest
  (+6.9 ps); and the writeback's leaf `clkbuf_2_2_0_u_writeback.u_gate.gated_clk_r1_0`,
  about 40 ps after the lower slices' reference at the fast corner, which the
  closing step's delay cells answer on the data side.
- The release 1.0 databases have not been timed again with flat timing's
  present reference and bars.
- `runs/signoff.csv` holds the top's figures of run `kolda_lsu_balance_c`;
  the record check passes against them (22 of 22, each within 2%), and they
  have not been renewed.
- Size: 65,599 logic cells in the final top and 22,048 in each slice,
  153,791 in all, against the estimate of about 94,000, because the spine
  holds about 12,600 flip-flops of storage that the plan fixes and the tree
  step and the ECO add hold and scan-input delay cells. `MISS_LINES` is kept
  at 16 (the plan says why).

## Release

Release 1.0: one `make release` from a fresh clone of commit 7421164, recorded
in `runs/release_1_0.rst`. Verdicts: `kolda_slice` SIGNOFF PASS and release
run SIGNOFF PASS; `kolda_lsu` SIGNOFF PASS and release run SIGNOFF PASS after
the record was renewed (the release's own top runs failed on the stale record
alone); own checks pass; hand-off views 13 of 13 at each level; flat timing 17
failures in the release, 12 with the func-mode scan budgets dropped. No
release has been made of the present flow.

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
| `make eco` | the ECO on the routed top in two rounds (flow variants `eco_a` and `eco_b`: slew, setup and hold repair, then routing with the changed nets' wires removed; the second also splits wire-bound slew nets and delays early slice inputs), then a closing step (variant `eco_swap`: SLVT twins for the drivers of clock pins over 58 ps at the typical corner and for the cells of paths within 5 ps of setup at the slow corner, a routed repeater on the slowest wire of a path that the twins leave within 5 ps, and routed delay cells ahead of each top-side load of a slice output whose hold requirement at the fast corner lies more than 20 ps after the slice's reference); `eco_swap` is the top's final database, which sign-off, the own checks, flat timing and the hand-off read by default (`TOP_VARIANT=base` reads the flow's routed top) |
| `make signoff` | both levels from a clean checkout to GDS, the ECO included, then `signoff` on both (logs in `build/signoff/LEVEL.log`), the own checks, flat timing and the hand-off views and their check; exits non-zero if any of them fails. Run `clean_build_3` took 2 hours 42 minutes on 15 cores with both levels' stages through the second ECO round already built; from an empty build those took 4 hours 11 minutes in run `clean_build_2`; up to 35 GB in the top's router |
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
