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

![kolda_lsu placed](runs/kolda_lsu_placed.png)

The bench figures come from commit 068d092 and the layout figures from the commits that their rows name.
**The design is not signed off.** No level has been routed to GDS, so no
whole sign-off run exists yet. The open items are listed below.

| Target (specification) | Measured | Run |
|---|---|---|
| one line a cycle for coalesced warps | 1.00 lines a cycle | `signoff --only bench`, run `workload` (`bench_lines_per_cycle`) |
| hit latency within 9 cycles, every slice | 8, 8, 8, 8 cycles (slices 0 to 3) | `signoff --only bench`, run `latency` |
| hits at one line a cycle with every CAM entry outstanding | 1.00 lines a cycle | run `outstanding` |
| testbench catches mutants (26 of 30, 14 of 20 in control) | top 26 of 30 and 15 of 20; slice passes | `signoff --only mutants`, CI run on 068d092 |
| placed slow-corner WNS within 5% of 1,176 ps (-59 ps) | slice +168.0 ps, top +52.9 ps (ideal clocks) | `runs/placement.rst`, commits dc746f8 and 78fb8a6 |
| about 94,000 placed cells in all (19,000 a slice, 18,000 spine, estimates) | 138,234: slice 18,771, top 63,150, taps included | same |
| slice utilization 46% (routed) | 39.5% placed; not yet measured routed | `scripts/check_floorplan.py` on the placed slice |
| SLVT at most 25% of cells a level | slice 0, top 3 cells (placed) | same |
| static IR drop 1.0% slice, 1.5% top | not yet measured | none |
| slice coverage 90% of lines and branches | 100% and 100% | `signoff --only coverage`, `runs/kolda_slice_signoff.rst` |
| sign-off of both levels | not reached: the slice stops in detailed routing, the top in global routing | `runs/kolda_slice_route_trimmed` row of `runs/runs.csv`, `runs/kolda_lsu_route.rst` |

## Status

Closed:

- specification (`doc/interface.rst`), plan (`doc/plan.rst`), review table
  (`doc/design_review.rst`), Murphi models of the miss path
  (`doc/model_checking.rst`), Python reference model
  (`doc/reference_model.rst`)
- RTL of every unit at full size, the testbench (eleven runs), constraints
  by mode, and both levels placed on their designed floorplans

Open:

- Back end of both levels. Clock trees are built at both levels. The
  slice routes globally with no overflow, but its detailed route has not
  finished: the last run stopped in its fifth pass with 26 markers at the M6
  pins beside the reserved stripes, and with the macros flush with the core
  edges their M4 pins sit 12 nm off the tracks, which left 22 nets
  unroutable in an earlier run. An eight-row core margin in y would put them
  on the tracks. The top's global route overflows by 43,871 tracks at the
  lower slices' pin edges and around the spine's macros. No GDS, hand-off
  views from a routed slice, whole sign-off run, flat timing, power or IR
  drop exist yet (`runs/kolda_slice_route_*.rst`, `runs/kolda_lsu_route.rst`,
  `runs/kolda_slice_signoff.rst`).
- Mutant survivors: the check passes at both levels (top 26 of 30 and 15 of
  20), and the survivors that remain are listed in the verification manual.
- Size: 138,234 placed cells against the estimate of about 94,000, because
  the spine holds about 12,600 flip-flops of storage that the plan fixes.
  `MISS_LINES` is kept at 16 (the plan says why).
- Coverage is not in CI yet, and the RTL is not frozen.
- The scan shift check has run on the placed slice only, and the four-state
  check misses a removed reset of the slice's output hold register (the
  own-checks manual says why).

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's tests, `signoff run --only lock,design,bench`
and the mutant check on both levels, the slice flow through global placement
with its checks, `signoff run --early` on both levels and the floorplan check.

Other targets:

| Command | What it does |
|---|---|
| `make bench RUN=workload` | one testbench run in Verilator, outside sign-off |
| `make model` | the Murphi models (needs the Debian package rumur; not in CI) |
| `make place` | both levels through placement |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff` and the project's own checks |

Tools: the machine's sign-off command `signoff` (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, and Rumur for `make model`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `lib/` wrappers, `slice/` the bank slice, `spine/` the spine and the top |
| `sim/models/` | the project's simulation models of the SRAM macros and the clock-gate cell |
| `tb/` | the top-level testbench |
| `model/` | Murphi models and the Python reference model |
| `constraints/` | SDC of both levels by mode |
| `flow/` | OpenROAD-flow-scripts configuration and the project's hooks |
| `scripts/` | the floorplan and scan check |
| `tests/` | own checks: four-state, scan shift, unit smoke tests, cases |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification and manuals |
| `runs/` | run table, run records and layout pictures |
