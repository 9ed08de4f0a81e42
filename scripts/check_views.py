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
MODES = ("func", "shift")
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
    parser.add_argument("--signoff", default=environment("KOLDA_SIGNOFF_DIR"),
                        help="the level's sign-off folder (default build/signoff/LEVEL)")
    arguments = parser.parse_args()
    for name in ("level", "views", "database"):
        if not getattr(arguments, name):
            sys.exit(f"FAIL check_views: no {name} given")
    if not arguments.signoff:
        arguments.signoff = str(ROOT / "build" / "signoff" / arguments.level)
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
    tags = r"(LEF|OBS|DBU|PORT|LIB|TIME|ENDS|INPUT|READ|Warning|Error)\b"
    return [line.split() for line in lines if re.match(tags, line)]


def tcl_list(items):
    return " ".join("{" + item + "}" for item in items)


def view(views, name):
    path = views / name
    if not path.is_file() or path.stat().st_size == 0:
        raise FileNotFoundError(f"{path} is missing or empty")
    return path


def check_files(checks, level, views):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v"]
    names += [f"{level}.{mode}.{corner}.sdc" for mode in MODES for corner in CORNERS]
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
    for _, name, direction, slack_max, slack_min, late, early, loads in [row for row in rows if row[0] == "TIME"]:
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


# The handed-over constraints must stand alone in a bare timer: plain SDC
# commands on objects and numbers, nothing sourced and no helper of the
# sign-off command's, and a written reason right above every exception.
SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "current_design", "group_path", "set_case_analysis",
    "set_clock_groups", "set_clock_latency", "set_clock_sense", "set_clock_transition", "set_clock_uncertainty",
    "set_data_check", "set_disable_timing", "set_drive", "set_driving_cell", "set_false_path",
    "set_ideal_latency", "set_ideal_network", "set_input_delay", "set_input_transition", "set_load",
    "set_logic_one", "set_logic_zero", "set_max_capacitance", "set_max_delay", "set_max_fanout",
    "set_max_transition", "set_min_delay", "set_multicycle_path", "set_output_delay", "set_propagated_clock",
    "set_sense", "set_timing_derate", "set_units",
}
SDC_QUERIES = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
               "all_inputs", "all_outputs", "all_clocks", "all_registers"}
EXCEPTIONS = {"set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_case_analysis",
              "set_disable_timing", "set_clock_groups", "create_generated_clock", "set_clock_sense", "set_sense",
              "set_data_check", "set_logic_one", "set_logic_zero"}
HELPERS = re.compile(r"\b(source|at_mean_arrival|mean_clock_arrival|clock_arrival)\b")


def sdc_commands(path):
    lines = path.read_text().splitlines()
    commands, start, text = [], None, ""
    for number, line in enumerate(lines, 1):
        if start is None:
            start, text = number, ""
        text += line.rstrip("\\") + " "
        if line.endswith("\\"):
            continue
        commands.append((start, text.strip()))
        start = None
    return commands


def sdc_text_faults(path):
    commands = sdc_commands(path)
    faults, exceptions = [], 0
    for index, (number, text) in enumerate(commands):
        if not text or text.startswith("#"):
            continue
        # names in braces may hold brackets, dollar signs and any word
        bare = re.sub(r"\{[^{}]*\}", "{}", text)
        helper = HELPERS.search(bare)
        if helper:
            faults.append(f"line {number} calls {helper.group(1)}")
            continue
        word = text.split()[0]
        if word not in SDC_COMMANDS:
            faults.append(f"line {number} runs {word}, which is no SDC command")
            continue
        queries = set(re.findall(r"\[\s*([^\s\]]+)", bare)) - SDC_QUERIES
        if queries:
            faults.append(f"line {number} runs {', '.join(sorted(queries))} inside a command")
            continue
        if "$" in bare:
            faults.append(f"line {number} reads a Tcl variable")
            continue
        if word in EXCEPTIONS or (word == "set_timing_derate" and "[get_" in text):
            exceptions += 1
            above = index - 1
            while above >= 0 and commands[above][1] and not commands[above][1].startswith("#"):
                above -= 1
            if above < 0 or not commands[above][1].startswith("#"):
                faults.append(f"line {number} ({word}) has no reason written above it")
    return faults, exceptions


# The corner's libraries, the slice's handed-over model at the top, and the
# clock gates without the when condition on their clock arc, which with
# scan_en held high stops the clock in OpenSTA (as flow/handoff/sdc.tcl and
# sign-off read them).
def level_libraries(level, views, work, corner):
    work.mkdir(parents=True, exist_ok=True)
    libraries = []
    for library in platform_list(f"{corner.upper()}_LIB_FILES"):
        name = os.path.basename(library)
        if name.startswith("kolda_slice"):
            continue
        if "_SEQ_" in name:
            kept, group, dropped = [], "", 0
            for line in pathlib.Path(library).read_text().split("\n"):
                header = re.match(r"\s*(\w+)\s*\(.*\)\s*\{", line)
                group = header.group(1) if header else group
                if group == "timing" and line.strip() == 'when : "(ENA) + (!ENA * SE)";':
                    dropped += 1
                    continue
                kept.append(line)
            if not dropped:
                raise RuntimeError(f"no clock gate condition in {library}")
            library = work / name
            library.write_text("\n".join(kept))
        libraries.append(str(library))
    if level == "kolda_lsu":
        libraries.append(str(view(views.parent / "kolda_slice", f"kolda_slice_{corner}.lib")))
    return libraries


# Each endpoint's worst path, as sign-off lists them: side, whether the
# endpoint is a port, slack, endpoint and startpoint.
ENDPOINT_SLACKS = """
foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 10000000] {
        set end [get_property $path endpoint]
        puts "ENDS $side [$end is_top_level_port] [get_property $path slack] [get_full_name $end] \\
            [get_full_name [get_property $path startpoint]]"
    }
}
foreach port [all_inputs] {
    puts "INPUT [get_full_name $port]"
}
"""
SIGNOFF_CORNERS = {"slow": "SS", "typ": "TT", "fast": "FF"}
SIDES = (("max", "from", "setup from inputs"), ("max", "to", "setup to outputs"),
         ("min", "from", "hold from inputs"), ("min", "to", "hold to outputs"))


# {(side, endpoint): (slack in ps, kind)} of the paths that start at an input
# port ("from") or end at an output port ("to")
def port_paths(rows, inputs):
    paths = {}
    for side, is_port, slack, end, start in rows:
        if is_port:
            paths[(side, end)] = (slack, "to")
        elif start in inputs:
            paths[(side, end)] = (slack, "from")
    return paths


def worst_paths(paths):
    worst = {}
    for (side, end), (slack, kind) in paths.items():
        if (side, kind) not in worst or slack < worst[(side, kind)][0]:
            worst[(side, kind)] = (slack, end)
    return worst


def handed_paths(level, views, work, mode, corner, sdc):
    script = f"""
foreach library [list {tcl_list(level_libraries(level, views, work, corner))}] {{ read_liberty $library }}
read_verilog {{{view(views, f"{level}.v")}}}
link_design {level}
read_spef {{{view(views, f"{level}_{corner}.spef")}}}
puts "READ begin"
read_sdc {{{sdc}}}
puts "READ end"
""" + ENDPOINT_SLACKS
    rows = session("sta", f"sdc_{mode}_{corner}", work, script)
    begin = next(index for index, row in enumerate(rows) if row[:2] == ["READ", "begin"])
    end = next(index for index, row in enumerate(rows) if row[:2] == ["READ", "end"])
    warnings = [" ".join(row) for row in rows[begin + 1:end]]
    inputs = {row[1] for row in rows[end + 1:] if row[0] == "INPUT"}
    ends = [(row[1], row[2] == "1", float(row[3]), row[4], row[5]) for row in rows[end + 1:] if row[0] == "ENDS"]
    if not ends:
        raise RuntimeError(f"no timed endpoint with {sdc.name}")
    return warnings, port_paths(ends, inputs)


# sign-off's endpoints and its reference pins from the facts that its timing
# check leaves for the mode and corner (OUT/timing/MODE/CORNER/sta.tsv)
def signoff_paths(signoff, mode, corner):
    path = signoff / "timing" / mode / SIGNOFF_CORNERS[corner] / "sta.tsv"
    if not path.is_file() or path.stat().st_size == 0:
        raise FileNotFoundError(f"{path} is missing or empty: no sign-off timing of {mode} at {corner}")
    inputs, rows, references = set(), [], {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "port" and fields[2] == "input":
            inputs.add(fields[1])
        elif fields[0] == "slack":
            rows.append((fields[1], fields[3] == "1", float(fields[4]) * 1000, fields[5], fields[6]))
        elif fields[0] == "reference":
            references[fields[1]] = fields[2]
    if not rows:
        raise RuntimeError(f"no slack lines in {path}")
    return port_paths(rows, inputs), references


def handed_references(sdc):
    references = {}
    for clock, pin in re.findall(r"-clock \[get_clocks \{(\S+)\}\].*?-reference_pin \[get_pins \{(\S+)\}\]",
                                 sdc.read_text()):
        references.setdefault(clock, set()).add(pin)
    return references


def outside(ours, theirs):
    return abs(ours - theirs) > max(TOLERANCE_PS, TOLERANCE_SHARE * abs(theirs))


def check_handed_sdc(checks, level, views, work, signoff):
    for mode in MODES:
        for corner in CORNERS:
            checks.run(f"SDC {mode} {corner}", check_one_sdc, level, views, work, signoff, mode, corner)


def check_one_sdc(checks, level, views, work, signoff, mode, corner):
    item = f"SDC {mode} {corner}"
    name = f"{level}.{mode}.{corner}.sdc"
    sdc = view(views, name)
    faults, exceptions = sdc_text_faults(sdc)
    if faults:
        checks.report(item, False, f"{name} does not stand alone: {len(faults)} faults, first {faults[0]}")
        return
    warnings, ours = handed_paths(level, views, work, mode, corner, sdc)
    if warnings:
        checks.report(item, False, f"{len(warnings)} warnings reading {name} in sta, first {warnings[0]}")
        return
    worst = worst_paths(ours)
    print(f"{name}: {exceptions} exceptions, each with its reason; read alone in sta: "
          + ", ".join(f"{label} " + (f"{worst[(side, kind)][0]:.1f} ps ({worst[(side, kind)][1]})"
                                     if (side, kind) in worst else "none")
                      for side, kind, label in SIDES), flush=True)
    # sign-off must time the slow and fast corners, and may time the typical one
    facts = signoff / "timing" / mode / SIGNOFF_CORNERS[corner] / "sta.tsv"
    if corner not in TIMED_CORNERS and not facts.is_file():
        checks.report(item, True, f"{name} read and timed, but not compared, since sign-off did not time "
                      f"the typical corner ({facts} is missing)")
        return

    theirs, references = signoff_paths(signoff, mode, corner)
    faults = []
    handed = handed_references(sdc)
    for clock, pin in sorted(references.items()):
        if handed.get(clock) != {pin}:
            faults.append(f"reference of {clock} {', '.join(sorted(handed.get(clock, ())))}, sign-off's {pin}")
    for clock in sorted(set(handed) - set(references)):
        faults.append(f"reference of {clock} {', '.join(sorted(handed[clock]))}, none in sign-off's")
    reference_worst = worst_paths(theirs)
    for side, kind, label in SIDES:
        mine, signed = worst.get((side, kind)), reference_worst.get((side, kind))
        if (mine is None) != (signed is None):
            faults.append(f"{label} timed in only one of the two")
        elif mine and outside(mine[0], signed[0]):
            faults.append(f"{label} {mine[0]:.1f} ps against sign-off's {signed[0]:.1f} ps")
    shared = sorted(set(ours) & set(theirs))
    alone = len(set(ours) ^ set(theirs))
    if alone:
        faults.append(f"{alone} port paths timed in only one of the two")
    largest = max(shared, key=lambda key: abs(ours[key][0] - theirs[key][0]), default=None)
    apart = [key for key in shared if outside(ours[key][0], theirs[key][0])]
    if apart:
        faults.append(f"{len(apart)} port paths apart, first {apart[0][1]} ({apart[0][0]})")
    detail = (f"sign-off ({signoff}): "
              + ", ".join(f"{label} {reference_worst[(side, kind)][0]:.1f} ps" for side, kind, label in SIDES
                          if (side, kind) in reference_worst)
              + f"; reference pins {', '.join(f'{clock} {pin}' for clock, pin in sorted(references.items()))}"
              + f"; {len(shared)} port paths, largest difference "
              + (f"{ours[largest][0] - theirs[largest][0]:+.2f} ps at {largest[1]} ({largest[0]})"
                 if largest else "none"))
    verdict = f"; {'; '.join(faults)}" if faults else f"; all within 1% or {TOLERANCE_PS:.0f} ps"
    checks.report(item, not faults and bool(shared), detail + verdict)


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
    check_handed_sdc(checks, level, views, work, pathlib.Path(arguments.signoff))
    print(f"views: {checks.passed} passed, {checks.failed} failed")
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    check_floorplan.guarded(main)
