#!/usr/bin/env python3
"""Keeps a level's flow results in step with the content of their inputs.

usage: flow/stages.py check LEVEL WORK         (before the flow runs)
       flow/stages.py stamp LEVEL WORK         (after it ends)
       flow/stages.py stamp-views LEVEL WORK   (after the views are written)

The flow's make compares dates. A checkout laid anew is newer than every
result, and a results folder brought back from another session can be newer
than a changed script. 'check' hashes each stage's inputs, removes the results
of the first stage whose inputs changed and of every later one, and dates the
inputs back so that make trusts the rest. 'stamp' records the hashes of the
stages whose results exist.
"""

import hashlib
import json
import os
import pathlib
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
# the slice's committed views, which the top's flow reads (views/kolda_slice)
VIEWS = ROOT / "views" / "kolda_slice"
OLD = 946684800  # 2000-01-01

COMMON = ["flow/common/common.mk", "flow/common/design_files.py"]
STAGES = {
    "kolda_slice": [
        ("1", ["designs/kolda_slice.json", "rtl/lib/*.sv", "rtl/slice/*.sv", "constraints/kolda_slice.sdc",
               "flow/kolda_slice/config.mk"]),
        ("2", ["flow/common/floorplan_util.tcl", "flow/common/make_tracks.tcl", "flow/common/scan_insert.tcl",
               "flow/common/tapcell.tcl", "flow/kolda_slice/floorplan.tcl", "flow/kolda_slice/m6_plan.tcl",
               "flow/kolda_slice/pdn.tcl"]),
        ("3", ["flow/common/scan_stitch.tcl", "flow/common/post_place.tcl"]),
        ("4", ["flow/common/pre_cts.tcl", "flow/common/post_cts.tcl"]),
        ("5", ["flow/kolda_slice/trim_straps.tcl"]),
        ("6", ["flow/kolda_slice/vt_swap.tcl", "flow/kolda_slice/vt_swap_search.tcl"]),
        ("views", ["flow/handoff/views.tcl", "flow/handoff/abstract_util.tcl", "@final"]),
    ],
    "kolda_lsu": [
        ("1", ["designs/kolda_lsu.json", "rtl/lib/*.sv", "rtl/spine/*.sv", "constraints/kolda_lsu.sdc",
               "flow/kolda_lsu/config.mk", "@views"]),
        ("2", ["flow/common/floorplan_util.tcl", "flow/common/make_tracks.tcl", "flow/common/scan_insert.tcl",
               "flow/kolda_lsu/tapcell.tcl", "flow/kolda_lsu/floorplan.tcl", "flow/kolda_lsu/grid_plan.tcl",
               "flow/kolda_lsu/pdn.tcl", "flow/kolda_lsu/response_merge.tcl"]),
        ("3", ["flow/common/scan_stitch.tcl", "flow/kolda_lsu/scan_stitch.tcl", "flow/kolda_lsu/place_hooks.tcl",
               "flow/kolda_lsu/spine_regions.tcl", "flow/kolda_lsu/reset_tree.tcl", "flow/common/post_place.tcl"]),
        ("4", ["flow/common/insertion.tcl", "flow/kolda_lsu/pre_cts.tcl", "flow/kolda_lsu/clock_trunk.tcl", "flow/kolda_lsu/post_cts.tcl",
               "flow/kolda_lsu/delay_cells.tcl",
               "flow/kolda_lsu/scan_hold.tcl",
               "flow/common/post_cts.tcl"]),
        ("5", ["flow/kolda_lsu/pre_grt.tcl", "flow/kolda_lsu/grt_balance.tcl", "flow/kolda_lsu/post_grt.tcl", "flow/kolda_lsu/route.mk"]),
        ("6", []),
        ("7", ["flow/kolda_lsu/eco.tcl", "flow/kolda_lsu/eco_util.tcl", "flow/kolda_lsu/eco_route.tcl",
               "flow/kolda_lsu/eco_timing.tcl", "flow/kolda_lsu/eco.mk", "flow/kolda_lsu/eco_access_pins.txt",
               "flow/kolda_lsu/slice_hold.tcl"]),
        ("8", ["flow/kolda_lsu/eco_swap.tcl", "flow/kolda_lsu/eco_clock_slew.tcl", "flow/kolda_lsu/eco_swap.mk",
               "flow/kolda_lsu/slice_output_hold.tcl"]),
    ],
}


def input_files(level, work, patterns):
    files = []
    for pattern in patterns:
        if pattern == "@final":
            final = work / "results" / "asap7" / level / "base" / "6_final.odb"
            files += [final] if final.exists() else []
            continue
        if pattern == "@views":
            views = VIEWS
            files += sorted(views.glob("kolda_slice*.lef")) + sorted(views.glob("kolda_slice_*.lib"))
            files += sorted(views.glob("kolda_slice_*.insertion"))
            continue
        matched = sorted(ROOT.glob(pattern))
        if not matched:
            sys.exit(f"stages: {pattern} matches no file")
        files += matched
    return files


def stage_hashes(level, work):
    digest = hashlib.sha256()
    hashes = {}
    for stage, patterns in [("0", COMMON)] + STAGES[level]:
        for path in input_files(level, work, patterns):
            # a view counts by its name alone, wherever it is kept
            key = path.name if path.parent == VIEWS or not path.is_relative_to(ROOT) else path.relative_to(ROOT)
            digest.update(str(key).encode())
            digest.update(path.read_bytes())
        hashes[stage] = digest.hexdigest()
    return hashes


# results that the flow names without their stage's number
UNNUMBERED = {"1": ["clock_period.txt", "mem.json", "synth_*"], "5": ["route.guide", "updated_clks.sdc", "output_guide.mod", "maze.log", "congestion*"],
              "6": ["klayout*", "final_*", "*.gds", "*.lyt"]}


# stages whose results are flow variants of their own (the ECO's two rounds
# and its closing step)
VARIANTS = {"7": ["eco_a", "eco_b", "eco_c"], "8": ["eco_swap"]}


def stage_outputs(level, work, stage):
    if stage == "views":
        return [work / "views"]
    outputs = []
    for folder in ("results", "logs", "reports", "objects"):
        base = work / folder / "asap7" / level / "base"
        outputs += sorted(base.glob(f"{stage}_*"))
        for pattern in UNNUMBERED.get(stage, []):
            outputs += sorted(base.glob(pattern))
        for variant in VARIANTS.get(stage, []):
            if (base.parent / variant).exists():
                outputs.append(base.parent / variant)
    # a file can match a numbered and an unnamed pattern (6_1_merged.gds)
    return sorted(set(outputs))


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("check", "stamp", "stamp-views") or sys.argv[2] not in STAGES:
        sys.exit(__doc__)
    action, level, work = sys.argv[1], sys.argv[2], pathlib.Path(sys.argv[3]).resolve()
    stamp_file = work / "stages.json"
    hashes = stage_hashes(level, work)
    stages = [stage for stage, _ in STAGES[level]]

    recorded = json.loads(stamp_file.read_text()) if stamp_file.exists() else {}
    if action.startswith("stamp"):
        # the views are stamped only by the step that writes them
        done = {stage: hashes[stage] for stage in stages
                if stage != "views" and any(path.exists() for path in stage_outputs(level, work, stage))}
        if action == "stamp-views":
            done["views"] = hashes["views"]
        elif "views" in recorded:
            done["views"] = recorded["views"]
        work.mkdir(parents=True, exist_ok=True)
        stamp_file.write_text(json.dumps(done, indent=1) + "\n")
        print(f"stages: {level} stamped {' '.join(done)}")
        return

    stale = None
    for stage in stages:
        present = any(path.exists() for path in stage_outputs(level, work, stage))
        if present and recorded.get(stage) != hashes[stage]:
            stale = stage
            break
    if stale is not None:
        for stage in stages[stages.index(stale):]:
            for path in [path for path in stage_outputs(level, work, stage) if path.exists()]:
                if path.is_dir():
                    for child in sorted(path.rglob("*"), reverse=True):
                        child.unlink() if not child.is_dir() else child.rmdir()
                    path.rmdir()
                else:
                    path.unlink()
        print(f"stages: {level} inputs of stage {stale} changed, its results and later ones removed")
    else:
        print(f"stages: {level} results match their inputs")

    # inputs dated back, then each stage's results a little after the last
    for stage, patterns in [("0", COMMON)] + STAGES[level]:
        for path in input_files(level, work, patterns):
            if path.is_relative_to(ROOT):
                os.utime(path, (OLD, OLD))
    base = time.time() - (3600 if level == "kolda_slice" else 1800)
    for index, stage in enumerate(stages):
        for path in [path for path in stage_outputs(level, work, stage) if path.exists()]:
            for item in [path] + (sorted(path.rglob("*")) if path.is_dir() else []):
                os.utime(item, (base + 10 * index, base + 10 * index))


if __name__ == "__main__":
    main()
