#!/usr/bin/env python3
# openroad -python -exit scripts/check_views.py, with a level's flow settings in the environment
# (make -f flow/handoff/handoff.mk check runs it through the flow's "run" target)

import argparse
import os
import pathlib
import re
import subprocess
import sys

import odb

ROOT = pathlib.Path(os.path.abspath(__file__)).parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import check_floorplan  # noqa: E402

CORNERS = ("slow", "typ", "fast")
TIMED_CORNERS = ("slow", "fast")
TOLERANCE_PS = 5.0
TOLERANCE_SHARE = 0.01
UNCONSTRAINED = 1e29


def parse_arguments():
    environment = os.environ.get
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", default=environment("DESIGN_NAME"))
    parser.add_argument("--views", default=environment("KOLDA_HANDOFF_OUT"), help="the level's hand-off folder")
    parser.add_argument("--database", default=environment("KOLDA_HANDOFF_ODB"), help="the routed database")
    parser.add_argument("--work", default=os.path.join(environment("OBJECTS_DIR", "."), "check_views"))
    arguments = parser.parse_args()
    for name in ("level", "views", "database"):
        if not getattr(arguments, name):
            sys.exit(f"FAIL check_views: no {name} given")
    return arguments


def platform_list(name):
    value = os.environ.get(name, "").split()
    if not value:
        raise RuntimeError(f"{name} is not set; run the check with the level's flow settings")
    return value


# a fresh openroad or sta session; its tagged lines, and a failure for an
# error, a crash or a session that stops before its last line
def session(tool, name, work, script):
    work.mkdir(parents=True, exist_ok=True)
    path = work / f"{name}.tcl"
    path.write_text(script + "\nputs SESSION_END\n")
    command = [tool, "-no_init", "-no_splash", "-threads", "4", "-exit", str(path)]
    result = subprocess.run(command, capture_output=True, text=True)
    (work / f"{name}.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "SESSION_END" not in lines:
        error = next((line for line in (result.stdout + result.stderr).splitlines() if line.startswith("Error")),
                     f"exit status {result.returncode}")
        raise RuntimeError(f"{tool} session {name} failed: {error} (log {work / name}.log)")
    return [line.split() for line in lines if re.match(r"(LEF|OBS|DBU|PORT|LIB|TIME) ", line)]


def tcl_list(items):
    return " ".join("{" + item + "}" for item in items)


def view(views, name):
    path = views / name
    if not path.is_file() or path.stat().st_size == 0:
        raise FileNotFoundError(f"{path} is missing or empty")
    return path


def check_files(checks, level, views):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.sdc", f"{level}.func.sdc", f"{level}.shift.sdc"]
    names += [f"{level}_{corner}{kind}" for corner in CORNERS for kind in (".lib", "_min.lib", ".spef", ".insertion")]
    missing = [name for name in names if not (views / name).is_file() or (views / name).stat().st_size == 0]
    checks.report("files", not missing, f"{len(names) - len(missing)} of {len(names)} views in {views}"
                  + (f", missing {', '.join(missing)}" if missing else ""))


# the abstract and the netlist read into one openroad session
def read_abstract(level, views, work):
    lefs = [os.environ.get("TECH_LEF", "")] + platform_list("SC_LEF") + os.environ.get("ADDITIONAL_LEFS", "").split()
    script = f"""
foreach lef [list {tcl_list(lefs)}] {{ read_lef $lef }}
read_lef {{{view(views, f"{level}.lef")}}}
set master [[ord::get_db] findMaster {level}]
if {{$master eq "NULL"}} {{ error "no macro {level} in the abstract" }}
puts "DBU [[ord::get_db_tech] getDbUnitsPerMicron]"
foreach mterm [$master getMTerms] {{ puts "LEF [$mterm getName] [$mterm getIoType] [$mterm getSigType]" }}
foreach box [$master getObstructions] {{
    if {{[[$box getTechLayer] getName] eq "M6"}} {{ puts "OBS [$box yMin] [$box yMax]" }}
}}
read_verilog {{{view(views, f"{level}.v")}}}
link_design {level}
foreach bterm [[ord::get_db_block] getBTerms] {{ puts "PORT [$bterm getName] [$bterm getIoType]" }}
"""
    return session("openroad", "abstract", work, script)


def read_liberty_pins(level, views, work):
    libraries = [f"{level}_{corner}{kind}" for corner in CORNERS for kind in ("", "_min")]
    reads = "\n".join(f"read_liberty {{{view(views, library + '.lib')}}}" for library in libraries)
    script = reads + f"""
foreach corner [list {" ".join(library[len(level) + 1:] for library in libraries)}] {{
    foreach pin [get_lib_pins {level}_$corner/{level}/*] {{
        if {{[$pin is_bus] || [$pin is_pwr_gnd]}} continue
        puts "LIB $corner [get_full_name $pin] [get_property $pin direction]"
    }}
}}
"""
    return session("sta", "liberty", work, script)


def compare_pins(checks, name, found, wanted):
    missing = sorted(set(wanted) - set(found))
    extra = sorted(set(found) - set(wanted))
    turned = sorted(pin for pin in set(found) & set(wanted) if found[pin] != wanted[pin])
    faults = [f"{len(missing)} netlist ports missing"] if missing else []
    faults += [f"{len(extra)} pins not in the netlist"] if extra else []
    faults += [f"{len(turned)} of another direction"] if turned else []
    first = (missing or extra or turned or [None])[0]
    checks.report(name, not faults, f"{len(found)} pins against {len(wanted)} netlist ports"
                  + (f": {', '.join(faults)}, first {first}" if faults else ", same names and directions"))


def check_pins(checks, level, views, work):
    abstract = read_abstract(level, views, work)
    ports = {row[1]: row[2].lower() for row in abstract if row[0] == "PORT"}
    if not ports:
        raise RuntimeError("the netlist has no ports")
    lef = {row[1]: row[2].lower() for row in abstract if row[0] == "LEF" and row[3] not in ("POWER", "GROUND")}
    compare_pins(checks, "LEF pins", lef, ports)
    liberty = read_liberty_pins(level, views, work)
    for corner in CORNERS:
        for kind in ("", "_min"):
            pins = {row[2]: row[3].lower() for row in liberty if row[0] == "LIB" and row[1] == corner + kind}
            compare_pins(checks, f"Liberty pins {corner}{kind}", pins, ports)
    return abstract


# M6 tracks of the routed level that the layout check counts as reserved
# (under a stripe across the die) and finds without a wire or strap
def layout_free_tracks(database, block):
    tracks = check_floorplan.m6_tracks(database, block)
    stripes = check_floorplan.full_width_stripes(block)
    if not stripes:
        raise RuntimeError("no reserved M6 stripes in the routed database")
    reserved = [track for track in tracks
                if any(stripe.yMin() <= track[0] and track[1] <= stripe.yMax() for stripe in stripes)]
    taken = [(box[1], box[3]) for net in check_floorplan.signal_nets(block)
             for box in check_floorplan.wire_boxes(net, "M6")]
    taken += [(strap.yMin(), strap.yMax()) for strap in check_floorplan.m6_straps(block)]
    return tracks, [track for track in reserved
                    if not any(check_floorplan.overlaps(track[0], track[1], low, high) for low, high in taken)]


def check_open_tracks(checks, abstract, database_path):
    database = odb.read_db(odb.dbDatabase.create(), str(database_path))
    if database is None or database.getChip() is None:
        raise RuntimeError(f"can't read {database_path}")
    block = database.getChip().getBlock()
    tracks, free = layout_free_tracks(database, block)
    nm = 1000 / block.getDbUnitsPerMicron()
    spacing = database.getTech().findLayer("M6").getSpacing() * nm
    lef_nm = 1000 / int(next(row[1] for row in abstract if row[0] == "DBU"))
    covered = [(int(row[1]) * lef_nm, int(row[2]) * lef_nm) for row in abstract if row[0] == "OBS"]
    if not covered:
        raise RuntimeError("the abstract has no M6 obstruction")
    open_tracks = {track for track in tracks
                   if not any(check_floorplan.overlaps(track[0] * nm - spacing, track[1] * nm + spacing, low, high)
                              for low, high in covered)}
    free = set(free)
    shut = sorted(free - open_tracks)
    stray = sorted(open_tracks - free)
    detail = (f"the abstract leaves {len(open_tracks)} of {len(tracks)} M6 tracks open, "
              f"the layout check finds {len(free)} free under the reserved stripes")
    if shut:
        detail += f"; {len(shut)} free tracks covered, first at y = {sum(shut[0]) * nm / 2000:.3f} um"
    if stray:
        detail += f"; {len(stray)} open tracks not free, first at y = {sum(stray[0]) * nm / 2000:.3f} um"
    checks.report("M6 open tracks", not shut and not stray and free, detail)


# The level's constraints as the model was written from them, without
# set_driving_cell. The model folds each register's clock latency into its
# arcs, so it can't keep a bound that ignores the latency (rst_n, and the
# ports whose paths cross between clk and hclk): both sessions read the bounds
# without -ignore_clock_latency, which compares those ports with the latency
# counted.
def model_sdc(level, work):
    text = (ROOT / "constraints" / f"{level}.sdc").read_text()
    kept = [line for line in text.splitlines() if not re.match(r"\s*set_driving_cell\s", line)]
    bounds = sum(line.count("-ignore_clock_latency") for line in kept)
    kept = [line.replace(" -ignore_clock_latency", "") for line in kept]
    path = work / f"{level}_model.sdc"
    path.write_text("\n".join(kept) + "\n")
    print(f"constraints: {len(text.splitlines()) - len(kept)} set_driving_cell and {bounds} -ignore_clock_latency "
          f"left out of {level}.sdc", flush=True)
    return path


def wrapper(level, views, work):
    text = view(views, f"{level}.v").read_text()
    header = re.search(rf"module {level}\s*\((.*?)\);(.*?)\n\s*\n", text, re.DOTALL)
    if header is None:
        raise RuntimeError(f"no module {level} header in {level}.v")
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", header.group(2), re.MULTILINE)
    names = [name for _, _, name in declarations]
    lines = [f"module {level}_wrapper ({', '.join(names)});"]
    lines += [f"  {direction} {width or ''}{name};" for direction, width, name in declarations]
    lines += [f"  {level} u_model ({', '.join(f'.{name}({name})' for name in names)});", "endmodule"]
    path = work / f"{level}_wrapper.v"
    path.write_text("\n".join(lines) + "\n")
    return path


# Both sessions read the SDC before the clocks are propagated, so every port
# budget counts from the clock edge at the port, as a parent times the model.
# write_timing_model times the level without the SDC's derates (the parent
# applies its own), so both sessions leave them out before the first timing.
# Removed after a timing, they left stale delays.
PORT_TIMES = """
set_propagated_clock [all_clocks]
# arrivals read before a full search crash the session
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set pins [[sta::top_instance] pin_iterator]
while {[$pins has_next]} {
    set pin [$pins next]
    set name [get_full_name $pin]
    if {$name in $clock_ports} continue
    set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    set loads [llength [get_pins -quiet -of_objects [[$pin term] net]]]
    puts "TIME $name [get_property $pin direction] [get_property $pin slack_max] [get_property $pin slack_min] $late $early $loads"
}
$pins finish
"""


def routed_times(level, views, work, corner, sdc):
    libraries = platform_list(f"{corner.upper()}_LIB_FILES")
    script = f"""
foreach library [list {tcl_list(libraries)}] {{ read_liberty $library }}
read_verilog {{{view(views, f"{level}.v")}}}
link_design {level}
read_spef {{{view(views, f"{level}_{corner}.spef")}}}
read_sdc {{{sdc}}}
unset_timing_derate
""" + PORT_TIMES
    return session("sta", f"routed_{corner}", work, script)


def model_times(level, views, work, corner, sdc, netlist):
    script = f"""
read_liberty -max {{{view(views, f"{level}_{corner}.lib")}}}
read_liberty -min {{{view(views, f"{level}_{corner}_min.lib")}}}
read_verilog {{{netlist}}}
link_design {level}_wrapper
read_sdc {{{sdc}}}
unset_timing_derate
""" + PORT_TIMES
    return session("sta", f"model_{corner}", work, script)


def number(text):
    value = float(text)
    return None if abs(value) >= UNCONSTRAINED else value


def port_times(rows):
    times = {}
    for _, name, direction, slack_max, slack_min, late, early, loads in rows:
        # a port that nothing inside uses is timed by neither
        if loads == "0":
            times[name] = (direction, None, None, None, None)
        else:
            times[name] = (direction, number(slack_max), number(slack_min), number(late), number(early))
    return times


# The port's own time is the arrival at an output and the required time at
# an input; the tolerance is 1% of it or 5 ps, whichever is larger.
def compare_times(checks, corner, routed, model):
    for side in ("setup", "hold"):
        faults, compared, worst = [], 0, (0.0, None)
        for name, (direction, slack_max, slack_min, late, early) in sorted(routed.items()):
            if name not in model:
                faults.append(f"{name} not in the model")
                continue
            routed_slack, model_slack = (slack_max, model[name][1]) if side == "setup" else (slack_min, model[name][2])
            if routed_slack is None and model_slack is None:
                continue
            if routed_slack is None or model_slack is None:
                faults.append(f"{name} timed in only one of the two")
                continue
            arrival = (late if side == "setup" else early) or 0.0
            if direction == "output":
                own = arrival
            else:
                own = arrival + routed_slack if side == "setup" else arrival - routed_slack
            difference = model_slack - routed_slack
            compared += 1
            if abs(difference) > abs(worst[0]):
                worst = (difference, f"{name}, routed {routed_slack:.1f} ps, model {model_slack:.1f} ps")
            if abs(difference) > max(TOLERANCE_PS, TOLERANCE_SHARE * abs(own)):
                faults.append(f"{name} ({direction}) routed {routed_slack:.1f} ps, model {model_slack:.1f} ps")
        outputs = sum(1 for fault in faults if "(output)" in fault)
        checks.report(f"model {side} {corner}", compared > 0 and not faults,
                      f"{compared} ports, {len(faults)} outside 1% or {TOLERANCE_PS:.0f} ps"
                      + (f" ({outputs} outputs)" if faults else "")
                      + f", largest difference {worst[0]:+.2f} ps ({worst[1]})"
                      + (f", first outside {faults[0]}" if faults else ""))


def check_model_timing(checks, level, views, work):
    sdc = model_sdc(level, work)
    netlist = wrapper(level, views, work)
    for corner in TIMED_CORNERS:
        routed = port_times(routed_times(level, views, work, corner, sdc))
        model = port_times(model_times(level, views, work, corner, sdc, netlist))
        compare_times(checks, corner, routed, model)


def main():
    arguments = parse_arguments()
    level, views, work = arguments.level, pathlib.Path(arguments.views), pathlib.Path(arguments.work)
    print(f"views of {level} in {views}, routed database {arguments.database}", flush=True)
    checks = check_floorplan.Checks()
    checks.run("files", check_files, level, views)
    abstract = checks.run("pins", check_pins, level, views, work)
    if abstract:
        checks.run("M6 open tracks", check_open_tracks, abstract, arguments.database)
    else:
        checks.report("M6 open tracks", False, "not evaluated without the abstract")
    checks.run("model timing", check_model_timing, level, views, work)
    print(f"views: {checks.passed} passed, {checks.failed} failed")
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    check_floorplan.guarded(main)
