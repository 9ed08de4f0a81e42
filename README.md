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

![kolda_slice routed](runs/kolda_slice_routed.png)

**The slice is signed off; the unit is not.** `kolda_slice` passed a whole
`signoff` run (SIGNOFF PASS) on the flow of commit 519385d, whose RTL is the
frozen RTL of commit f03d1f3. The top has been placed, given its clock trees
and routed globally on the first routed slice, but has not reached GDS, so no
whole sign-off run of the top and no flat timing run exist yet. The bench figures come from the same
commit; other figures name their runs.

| Target (specification) | Measured | Run |
|---|---|---|
| one line a cycle for coalesced warps | 1.00 lines a cycle | `signoff`, run `workload` (`bench_lines_per_cycle`) |
| hit latency within 9 cycles, every slice | 8, 8, 8, 8 cycles (slices 0 to 3) | `signoff`, run `latency` |
| hits at one line a cycle with every CAM entry outstanding | 1.00 lines a cycle | run `outstanding` |
| coverage 90% of lines and branches | top 715 of 715 lines, 280 of 280 branches; slice 47 of 47, 13 of 13 | `signoff --only coverage`, in CI |
| testbench catches mutants (26 of 30, 14 of 20 in control) | top 26 of 30 and 16 of 20; slice 30 of 30 and 20 of 20 | `signoff --only mutants`, in CI |
| slice timing at both corners, both modes | setup +12.6 ps, hold +0.5 ps | `runs/kolda_slice_signoff_pass.rst` |
| static IR drop 1.0% slice, 1.5% top | slice 0.21% (VDD), 0.18% (VSS) at 37.5 mW; top not measured | same |
| slice utilization 46% (routed) | 44.3%, outside 46% within one point | `scripts/check_floorplan.py --routed` on the same slice |
| a third of the M6 tracks over a slice left to the top | 961 of 2,817 tracks, no slice wire in them | same |
| SLVT at most 25% of cells a level | slice 0.29% (routed); top 0.82% after the tree | same; own checks manual |
| about 94,000 placed cells in all (estimates) | slice 21,686 logic cells routed; top 63,150 placed, plus 13,434 hold buffers at the tree | `runs/runs.csv` |
| top through routing and sign-off | global route only: 671 tracks of overflow after ten passes; no detailed route, GDS or sign-off run yet | `runs/kolda_lsu_global_route.rst` |

## Status

Closed:

- specification (`doc/interface.rst`), plan (`doc/plan.rst`), review table
  (`doc/design_review.rst`), Murphi models of the miss path
  (`doc/model_checking.rst`), Python reference model
  (`doc/reference_model.rst`)
- RTL of every unit at full size, the testbench (eleven runs), constraints
  by mode. The RTL is frozen at commit f03d1f3 (the plan's "RTL freeze"
  section says what may change it).
- `kolda_slice` from synthesis to GDS and its hand-off views (abstract LEF
  with the M6 stripes open, Liberty for each corner written in a session of
  its own, netlist, SPEF, SDC, the mean clock arrival of its registers), and
  SIGNOFF PASS on it, recorded in `runs/signoff.csv`.
- Coverage of both levels in CI, the four-state check and the scan shift
  check of the routed slice (four chains of 702), the layout checks of the
  routed slice.

Open:

- The top. Its floorplan was widened to a 120 um spine and its lane-group
  macro moved, which took global-route overflow of the placed top from
  43,871 to 300 tracks. The clock tree now leaves the slices and SRAMs off
  the builder's tree (they had put every clock gate 300 ps ahead of the
  registers), but hold repair at the tree took 13,434 buffers and left
  -106.7 ps on scan paths. After the tree, global routing ended its ten
  passes with 671 tracks of overflow, at the lane-group macro's pin edge,
  beside the lower slices' control pins and in the lower spine. The flow
  goes on to detailed routing with that overflow, but no detailed route of
  the top has finished. No top GDS, top sign-off run, power or IR drop of the
  top, or flat timing exists yet; `make signoff` runs them when the top
  routes.
- The top was built through global routing on the first routed slice
  (68.04 um wide). Rebuilt on the signed-off slice (69.336 um), its tree
  step stops: hold repair reaches the resizer's buffer limit (RSZ-0060) after
  13,484 buffers with -129.1 ps left on a scan hop, so `make route` and
  `make signoff` stop at the top's tree on this commit
  (`runs/kolda_lsu_clock_tree.rst`).
- Slice utilization: 44.3% against 46% within one point. The floorplan's
  growth factor rests on the hold buffer count, which moved by 780 between
  two runs.
- The slice's hold margin at the fast corner is 0.5 ps, and flat timing may
  read it worse.
- Mutant survivors at the top (four of 30) are listed in the verification
  manual. The four-state check misses a removed reset of the slice's output
  hold register (the own-checks manual says why).
- Size: 138,234 placed cells at the last placement against the estimate of
  about 94,000, because the spine holds about 12,600 flip-flops of storage that
  the plan fixes. `MISS_LINES` is kept at 16 (the plan says why).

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
| `make signoff` | both levels from a clean checkout to GDS, then `signoff` on both, the own checks and flat timing |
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
| `scripts/` | the layout check and flat timing |
| `tests/` | own checks: four-state, scan shift, unit smoke tests, cases |
| `signoff/` | sign-off configurations and locked limits |
| `doc/` | specification and manuals |
| `runs/` | run table, run records, sign-off figures and layout pictures |
