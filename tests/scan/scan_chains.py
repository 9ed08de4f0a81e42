#!/usr/bin/env python3
# usage: scan_chains.py TOP OUT_DIR NETLIST... [--report LOG]... [--cells DIR] [--skip-cell NAME]... [--groups N]
#        [--module NAME]

import argparse
import glob
import os
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
RESET_FLOP = re.compile(r"^DFFASRHQNx\d")
SCAN_MUX = re.compile(r"^AO22x")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
LOCKUP = re.compile(r"^DLLx\d")
REPORT_LINE = re.compile(r"scan: chain (\d+) on (\w+), (\d+) flops(?: after (\S+) \S+ \((\d+) flops\))?")
CHAIN_PORT = re.compile(r"^(scan_in|scan_out)\[(\d+)\]$")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.instances = {}
        self.aliases = {}
        self.loads = {}
        self.buffer_inputs = {}
        self.source = ""
        self.spans = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


def parse_netlist(text, modules):
    for body in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        module = Module(clean(body.group(1)))
        statements = body.group(3)
        module.source = body.group(0)
        offset = body.start(3) - body.start(0)

        for match in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\])?\s*([^;]+);",
                                 statements, re.M):
            for name in match.group(5).split(","):
                width = 1
                if match.group(2):
                    width = abs(int(match.group(3)) - int(match.group(4))) + 1
                module.ports.append((match.group(1), clean(name), width, match.group(2) is not None))

        # assign lhs = rhs: the port bit takes the internal net
        for match in re.finditer(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", statements, re.M):
            module.aliases[clean(match.group(1))] = clean(match.group(2))

        for match in re.finditer(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", statements, re.M | re.S):
            master = match.group(1)
            if master in ("input", "output", "inout", "wire", "assign", "module"):
                continue
            name = clean(match.group(2))
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(((?:\\\S+\s)|[^()]*)\)", match.group(3)):
                pins[pin.group(1)] = clean(pin.group(2))
            module.instances[name] = (master, pins)
            module.spans[name] = (offset + match.start(), offset + match.end())
        modules[module.name] = module


def link(modules):
    # pins of hardened blocks are split into bits
    for module in modules.values():
        for name, (master, pins) in module.instances.items():
            if master not in modules:
                continue
            for direction, port, width, bus in modules[master].ports:
                if bus and port in pins:
                    for bit, net in enumerate(expand_bus(pins.pop(port), width)):
                        pins[f"{port}[{bit}]"] = net

    for module in modules.values():
        for name, (master, pins) in module.instances.items():
            if BUFFER.match(master) and "A" in pins and "Y" in pins:
                module.buffer_inputs[module.net(pins["Y"])] = pins["A"]
            for pin, net in pins.items():
                if net:
                    module.loads.setdefault(module.net(net), []).append((name, pin))


def scan_endpoints(module, net, modules, parity=0, seen=None, latches=None):
    # scan inputs reached through buffers, inverters and lock-up latches
    if seen is None:
        seen = set()
    if latches is None:
        latches = []
    net = module.net(net)
    if net in seen:
        return []
    seen.add(net)
    found = []
    port = CHAIN_PORT.match(net)
    if port and port.group(1) == "scan_out":
        found.append(("port", int(port.group(2)), parity))
    for alias, target in module.aliases.items():
        if module.net(target) == net:
            port = CHAIN_PORT.match(alias)
            if port and port.group(1) == "scan_out":
                found.append(("port", int(port.group(2)), parity))
    for name, pin in module.loads.get(net, []):
        master, pins = module.instances[name]
        if SCAN_FLOP.match(master) and pin == "SI":
            found.append(("flop", name, parity))
        elif master in modules and pin.startswith("scan_in"):
            found.append(("block", (name, pin), parity))
        elif SCAN_MUX.match(master) and pin == scan_mux_input(module, pins):
            found.append(("mux", name, parity))
        elif BUFFER.match(master) and pin == "A":
            found += scan_endpoints(module, pins["Y"], modules, parity, seen, latches)
        elif INVERTER.match(master) and pin == "A":
            found += scan_endpoints(module, pins["Y"], modules, parity ^ 1, seen, latches)
        elif LOCKUP.match(master) and pin == "D":
            latches.append(name)
            found += scan_endpoints(module, pins["Q"], modules, parity, seen, latches)
    return found


PARTNER = {"A1": "A2", "A2": "A1", "B1": "B2", "B2": "B1"}


def carries_scan_enable(module, net):
    net = module.net(net)
    for _ in range(64):
        if net == module.net("scan_en"):
            return True
        if net not in module.buffer_inputs:
            return False
        net = module.net(module.buffer_inputs[net])
    return False


# An AO22 in front of a reset flop, selected by scan_en or a buffered copy.
# The stitcher puts the select on B2 and the chain on B1, but repair may swap
# the pins of either pair, so the chain input is the partner of the select.
def scan_mux_input(module, pins):
    if reset_flop_of(module, pins) is None:
        return None
    for pin in ("B2", "B1", "A2", "A1"):
        if carries_scan_enable(module, pins.get(pin, "")):
            return PARTNER[pin]
    return None


# the reset flop that the mux drives, perhaps through repair's buffers
def reset_flop_of(module, pins):
    net = module.net(pins.get("Y", ""))
    for _ in range(64):
        # module.loads lists every pin on the net, the driver's too
        loads = [(load, pin) for load, pin in module.loads.get(net, []) if pin not in CELL_OUTPUTS]
        for load, pin in loads:
            if RESET_FLOP.match(module.instances[load][0]) and pin == "D":
                return load
        if len(loads) != 1:
            return None
        load, pin = loads[0]
        master, load_pins = module.instances[load]
        if not (BUFFER.match(master) and pin == "A"):
            return None
        net = module.net(load_pins.get("Y", ""))
    return None


CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out", "rdata_out"}
BLOCK_SHIFT_PINS = {"clk", "rst_n", "scan_en", "test_mode", "scan_in"}


def base(pin):
    return pin.split("[")[0]


def outputs_of(master, modules):
    if master in modules:
        return {name for direction, name, _, _ in modules[master].ports if direction == "output"}
    return CELL_OUTPUTS


# the other pair of a scan mux must be selected by scan_en inverted, or its
# data could reach the flop in shift mode
def inverts_scan_enable(module, net, drivers):
    parity = 0
    net = module.net(net)
    for _ in range(64):
        if net == module.net("scan_en"):
            return parity == 1
        driver = drivers.get(net)
        if driver is None:
            return False
        master, pins = module.instances[driver]
        if INVERTER.match(master):
            parity ^= 1
        elif not BUFFER.match(master):
            return False
        net = module.net(pins.get("A", ""))
    return False


# pins whose cone the shift does not need: tied low, which can only stop a
# chain that depends on them
def shift_ties(module, master, pins, modules, drivers):
    if SCAN_FLOP.match(master):
        return {"D"}
    if master.startswith("ICG"):
        return {"ENA"}
    if master in modules:
        inputs = {name for direction, name, _, _ in modules[master].ports if direction == "input"}
        return {pin for pin in pins if base(pin) in inputs and base(pin) not in BLOCK_SHIFT_PINS}
    chain_input = scan_mux_input(module, pins) if SCAN_MUX.match(master) else None
    if chain_input is None:
        return set()
    other = ("A1", "A2") if chain_input.startswith("B") else ("B1", "B2")
    for pin in other:
        if inverts_scan_enable(module, pins.get(pin, ""), drivers):
            return {PARTNER[pin]}
    return set()


# seeds are {instances, chains}: the chains' flops and blocks, and the
# chains' scan_out bits
def prune(module, modules, seeds):
    drivers = {}
    for name, (master, pins) in module.instances.items():
        outputs = outputs_of(master, modules)
        for pin, net in pins.items():
            if net and base(pin) in outputs:
                drivers[module.net(net)] = name
    stack = list(seeds["instances"])
    for chain in seeds["chains"]:
        driver = drivers.get(module.net(f"scan_out[{chain}]"))
        if driver:
            stack.append(driver)
    kept, ties = set(), {}
    while stack:
        name = stack.pop()
        if name in kept:
            continue
        kept.add(name)
        master, pins = module.instances[name]
        ties[name] = shift_ties(module, master, pins, modules, drivers)
        outputs = outputs_of(master, modules)
        for pin, net in pins.items():
            if not net or pin in ties[name] or base(pin) in outputs:
                continue
            driver = drivers.get(module.net(net))
            if driver is not None and driver not in kept:
                stack.append(driver)
    return kept, ties


def write_pruned(modules, path, seeds):
    with open(path, "w") as out:
        out.write("// generated by tests/scan/scan_chains.py: the chains of one group and what shift mode needs\n")
        for module in modules.values():
            kept, ties = prune(module, modules, seeds[module.name])
            pieces = []
            position = 0
            for name in sorted(module.spans, key=lambda name: module.spans[name][0]):
                start, end = module.spans[name]
                pieces.append(module.source[position:start])
                position = end
                if name not in kept:
                    continue
                statement = module.source[start:end]
                for pin in {base(pin) for pin in ties[name]}:
                    value = "" if module.instances[name][0] in modules else "1'b0"
                    statement = re.sub(rf"\.{pin}\s*\(((?:\\\S+\s)|[^()]*)\)", f".{pin}({value})", statement)
                pieces.append(statement)
            pieces.append(module.source[position:])
            out.write("".join(pieces) + "\n")
            print(f"pruned: {module.name} keeps {len(kept)} of {len(module.instances)} instances")


def expand_bus(connection, width):
    # bits of a connection, least significant first
    connection = connection.strip()
    if connection.startswith("{"):
        bits = []
        for part in reversed(connection.strip("{}").split(",")):
            bits += expand_bus(part, None)
        return bits
    match = re.match(r"^(\\?\S+?)\[(\d+):(\d+)\]$", connection)
    if match:
        high, low = int(match.group(2)), int(match.group(3))
        return [f"{clean(match.group(1))}[{bit}]" for bit in range(low, high + 1)]
    if width and width > 1:
        return [f"{clean(connection)}[{bit}]" for bit in range(width)]
    return [clean(connection)]


# members[(module, chain)] lists the chain's own flops, lockups[(module,
# chain)] its lock-up latches and uses[(module, chain)] the chains of
# hardened blocks that it passes through. A lock-up latch passes its input
# in the clock's low phase, so it adds no shift cycle.
def trace(module, chain, modules, cache, members, uses, lockups):
    key = (module.name, chain)
    if key in cache:
        return cache[key]
    net = f"scan_in[{chain}]"
    length = 0
    parity = 0
    steps = 0
    members[key] = []
    uses[key] = []
    lockups[key] = []
    while True:
        steps += 1
        if steps > 1000000:
            result = (None, None, "loop")
            break
        latches = []
        endpoints = scan_endpoints(module, net, modules, latches=latches)
        if len(endpoints) != 1:
            where = ", ".join(str(endpoint[1]) for endpoint in endpoints) or "nothing"
            result = (None, None, f"after {length} flops the net {net} reaches {where}")
            break
        kind, name, path_parity = endpoints[0]
        parity ^= path_parity
        lockups[key] += latches
        if kind == "block":
            instance, pin = name
            master, pins = module.instances[instance]
            inner_chain = int(re.search(r"\[(\d+)\]", pin).group(1))
            uses[key].append((master, inner_chain))
            inner = trace(modules[master], inner_chain, modules, cache, members, uses, lockups)
            if inner[0] is None:
                result = (None, None, f"in {instance}: {inner[2]}")
                break
            length += inner[0]
            parity ^= inner[1]
            net = pins.get(f"scan_out[{inner_chain}]")
            if net is None:
                result = (None, None, f"{instance} has no scan_out[{inner_chain}] connection")
                break
            continue
        if kind == "port":
            if name != chain:
                result = (None, None, f"ends at scan_out[{name}]")
            else:
                result = (length, parity, "")
            break
        master, pins = module.instances[name]
        if kind == "mux":
            name = reset_flop_of(module, pins)
            pins = module.instances[name][1]
        members[key].append(name)
        length += 1
        parity ^= 1
        net = pins["QN"]
    cache[key] = result
    return result


def read_reports(paths):
    lengths = {}
    for path in paths:
        for line in open(path, errors="replace"):
            match = REPORT_LINE.search(line)
            if match:
                block = (match.group(4), int(match.group(5))) if match.group(4) else None
                lengths[int(match.group(1))] = (match.group(2), int(match.group(3)), block)
    return lengths


# The timing section holds the specify block and, in the flops, the gates
# that only feed its conditions. Icarus evaluates those gates on every input
# change, so they go, and each delayed input of the timing checks is tied to
# its pin, as Icarus itself does when it skips the specify block.
def untimed(body):
    start = body.find("\t// Timing")
    if start < 0:
        return body
    delayed = sorted({name for name in re.findall(r"\bdelayed_(\w+)", body) if not name.endswith("__bar")})
    ties = "".join(f"\tassign delayed_{name} = {name};\n" for name in delayed)
    return body[:start] + ties + "endmodule"


def write_cells(source_dir, suffixes, skip, path):
    primitives = {}
    modules = {}
    for source in sorted(glob.glob(os.path.join(source_dir, "*.v"))):
        if os.path.basename(source) == "dff.v":
            continue
        text = open(source).read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
            modules.setdefault(match.group(1), untimed(match.group(0)))
    with open(path, "w") as out:
        out.write("// generated by tests/scan/scan_chains.py from the platform's cell models\n")
        out.write("`timescale 1ns/1ps\n")
        for body in primitives.values():
            out.write(body + "\n")
        for suffix in sorted(suffixes):
            for base, body in modules.items():
                name = f"{base}_ASAP7_75t_{suffix}"
                if name in skip:
                    continue
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", body) + "\n")


# Chains are shared out among separate simulations. A chain through a block
# goes with the block's chain of that number in every instance, so that
# each simulation keeps one chain of the block's module.
def chain_groups(top, chains, uses, count):
    groups = [[] for _ in range(count)]
    load = [0] * count
    free = []
    for chain, entry in enumerate(chains):
        inner = uses.get((top.name, chain), [])
        if inner:
            index = inner[0][1] % count
            groups[index].append(chain)
            load[index] += entry["length"]
        else:
            free.append(chain)
    for chain in sorted(free, key=lambda chain: -chains[chain]["length"]):
        index = load.index(min(load))
        groups[index].append(chain)
        load[index] += chains[chain]["length"]
    return [group for group in groups if group]


def group_seeds(modules, top, group, members, uses):
    seeds = {name: {"instances": set(), "chains": set()} for name in modules}

    def add(module_name, chain):
        seeds[module_name]["chains"].add(chain)
        seeds[module_name]["instances"].update(members.get((module_name, chain), []))
        for master, inner in uses.get((module_name, chain), []):
            add(master, inner)

    for chain in group:
        add(top.name, chain)
    for module in modules.values():
        for name, (master, _) in module.instances.items():
            if master in modules and seeds[master]["chains"]:
                seeds[module.name]["instances"].add(name)
    return seeds


def write_bench(top, chains, clocks, path, group=None):
    lines = ["`timescale 1ns/1ps", "", "module kolda_scan_tb;", ""]
    count = len(chains)
    judged = [index for index in range(count) if group is None or index in group]
    longest = max(chains[index]["length"] for index in judged)
    lines.append(f"  localparam int CHAINS = {count};")
    lines.append(f"  localparam int LONGEST = {longest};")
    lines.append(f"  localparam int WINDOW = 40;")
    lines.append(f"  localparam int CYCLES = LONGEST + WINDOW;")
    lines.append("")
    for direction, name, width, bus in top.ports:
        declared = f"[{width - 1}:0] " if bus else ""
        lines.append(f"  logic {declared}{name};")
    lines.append("")
    lines.append("  int length [CHAINS];")
    lines.append("  bit inverts [CHAINS];")
    lines.append("  bit judged [CHAINS];")
    lines.append("")
    lines.append(f"  {top.name} dut (")
    connections = [f"    .{name} ({name})" for _, name, _, _ in top.ports]
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("  // shift mode, every other input held low")
    lines.append("  initial begin")
    for direction, name, width, bus in top.ports:
        if direction != "input" or name in clocks or name == "scan_in":
            continue
        value = "1'b1" if name in ("scan_en", "test_mode", "rst_n", "hresetn") else "'0"
        lines.append(f"    {name} = {value};")
    for index, chain in enumerate(chains):
        lines.append(f"    length[{index}] = {chain['length']};")
        lines.append(f"    inverts[{index}] = {chain['parity']};")
        lines.append(f"    judged[{index}] = {int(index in judged)};")
    lines.append("  end")
    lines.append("")
    lines.append("  // every clock at 100 MHz")
    for clock in clocks:
        lines.append(f"  initial {clock} = 1'b0;")
        lines.append(f"  always #5 {clock} = ~{clock};")
    lines.append("""
  // 0011, with a lone one at bit 20 that shows a length error of four
  function automatic bit stimulus(int cycle);
    if (cycle >= 16 && cycle < 28)
      return cycle == 20;
    return cycle %% 4 >= 2;
  endfunction

  int errors [CHAINS];
  int checked [CHAINS];

  initial begin
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      checked[chain] = 0;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge %s);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (judged[chain] && cycle >= length[chain] && cycle < length[chain] + WINDOW) begin
          checked[chain]++;
          if (scan_out[chain] !== (stimulus(cycle - length[chain]) ^ inverts[chain])) begin
            errors[chain]++;
            if (errors[chain] <= 3)
              $display("ERROR chain %%0d: scan_out %%b in shift cycle %%0d, expected %%b", chain,
                       scan_out[chain], cycle, stimulus(cycle - length[chain]) ^ inverts[chain]);
          end
        end
        scan_in[chain] = stimulus(cycle);
      end
    end
    for (int chain = 0; chain < CHAINS; chain++)
      if (judged[chain])
        $display("chain %%0d length %%0d %%s: %%0d bits checked, %%0d wrong %%s", chain, length[chain],
                 inverts[chain] ? "inverting" : "non-inverting", checked[chain], errors[chain],
                 errors[chain] == 0 && checked[chain] > 0 ? "PASS" : "FAIL");
    for (int chain = 0; chain < CHAINS; chain++)
      if (judged[chain] && (errors[chain] != 0 || checked[chain] == 0)) begin
        $display("SCAN FAIL");
        $finish;
      end
    $display("SCAN PASS");
    $finish;
  end

endmodule""" % clocks[0])
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("out")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--report", action="append", default=[])
    parser.add_argument("--cells")
    parser.add_argument("--skip-cell", action="append", default=[])
    parser.add_argument("--module", help="the top module, if not named TOP")
    parser.add_argument("--groups", type=int, default=0,
                        help="write OUT/groupN.v and OUT/groupN_tb.sv for this many separate simulations")
    arguments = parser.parse_args()

    modules = {}
    for netlist in arguments.netlists:
        parse_netlist(open(netlist).read(), modules)
    link(modules)
    top_name = arguments.module or arguments.top
    if top_name not in modules:
        sys.exit(f"FAIL no module {top_name} in the netlist")
    top = modules[top_name]

    width = {name: width for _, name, width, _ in top.ports}
    if "scan_in" not in width or width.get("scan_out") != width["scan_in"]:
        sys.exit("FAIL the top has no matching scan_in and scan_out ports")
    clocks = [name for name in ("clk", "hclk") if name in width]

    reported = read_reports(arguments.report)
    if arguments.report and not reported:
        print("note: no chain lines in the stitcher's report")

    # A chain whose trace breaks is still simulated, with the reported length
    # and the parity of that many inverting flops, so that the shift fails too.
    # The stitcher reports a chain's flops in the top, and the flops of a
    # slice chain ahead of them as it assumed them.
    chains = []
    cache = {}
    members = {}
    uses = {}
    lockups = {}
    status = 0
    for chain in range(width["scan_in"]):
        length, parity, problem = trace(top, chain, modules, cache, members, uses, lockups)
        report = reported.get(chain)
        if length is None:
            length = report[1] + (report[2][1] if report[2] else 0) if report else 1
            parity = length % 2
            print(f"FAIL chain {chain}: trace broken, {problem}; the shift assumes {length} flops")
            status = 1
        elif report:
            own = len(members[(top.name, chain)])
            if report[1] != own:
                print(f"FAIL chain {chain}: {own} flops of the top in the netlist, {report[1]} in the report")
                status = 1
            if report[2] and report[2][1] != length - own:
                print(f"FAIL chain {chain}: {length - own} flops in {report[2][0]} in the netlist, "
                      f"{report[2][1]} in the report")
                status = 1
        source = f", report {report[1]} on {report[0]}" if report else ""
        if report and report[2]:
            source += f" after {report[2][1]} in {report[2][0]}"
        latches = len(lockups.get((top.name, chain), []))
        print(f"chain {chain}: {length} flops, {latches} lock-up latches, "
              f"{'inverting' if parity else 'non-inverting'}{source}")
        chains.append({"length": length, "parity": parity})

    os.makedirs(arguments.out, exist_ok=True)
    write_bench(top, chains, clocks, os.path.join(arguments.out, "kolda_scan_tb.sv"))
    if arguments.groups:
        for index, group in enumerate(chain_groups(top, chains, uses, arguments.groups)):
            print(f"group {index}: chains {', '.join(map(str, group))}")
            write_bench(top, chains, clocks, os.path.join(arguments.out, f"group{index}_tb.sv"), group)
            write_pruned(modules, os.path.join(arguments.out, f"group{index}.v"),
                         group_seeds(modules, top, group, members, uses))

    if arguments.cells:
        suffixes = set()
        for module in modules.values():
            for master, _ in module.instances.values():
                match = re.search(r"_ASAP7_75t_(\w+)$", master)
                if match:
                    suffixes.add(match.group(1))
        write_cells(arguments.cells, suffixes, set(arguments.skip_cell),
                    os.path.join(arguments.out, "cells.v"))
    return status


if __name__ == "__main__":
    sys.exit(main())
