#!/usr/bin/env python3
"""Cut the two clock muxes out of the flat routed netlist, with their SDF."""

import argparse
import re
import sys
from pathlib import Path

# The RTL ports of each mux and what drives them in the layout. An input is
# found where the mux's cells and the gates in front of them meet a top-level
# port, a register outside the mux or another mux's clock tree. Registers are
# matched by their RTL names, which synthesis keeps.
MUXES = {
    "dsp_clock_mux": {
        "prefix": "u_dsp_clock_mux",
        "scope": "u_dsp_mux",
        "window": "dsp",
        "inputs": ["pll48_clk", "pll44_clk", "scan_clk", "scan_mode", "rst_n", "select"],
        "outputs": ["clk_out", "pll48_on", "pll44_on", "pll48_blocked", "pll44_blocked"],
        "ports": {"pll48_clk": "pll48_clk", "pll44_clk": "pll44_clk", "scan_clk": "scan_clk",
                  "scan_mode": "scan_mode", "dsp_rst_n": "rst_n"},
        "registers": [(r"u_ahb_slave\.family", "select")],
        "trees": [],
        "drivers": {"clk_out": (r"u_dsp_clock_mux\.u_or", "X"),
                    "pll48_on": (r"u_dsp_clock_mux\.pll48_on", "Q"),
                    "pll44_on": (r"u_dsp_clock_mux\.pll44_on", "Q"),
                    "pll48_blocked": (r"u_dsp_clock_mux\.pll48_blocked", "Q"),
                    "pll44_blocked": (r"u_dsp_clock_mux\.pll44_blocked", "Q")},
        "clocks": ["pll48_clk", "pll44_clk", "scan_clk"],
    },
    "bclk_mux": {
        "prefix": "u_bclk_mux",
        "scope": "u_bit_mux",
        "window": "bit",
        "inputs": ["clk", "rst_n", "i2s_bclk", "aes_bclk", "scan_clk", "scan_mode", "select"],
        "outputs": ["clk_out", "aes_enabled", "active", "switching"],
        "ports": {"i2s_bclk": "i2s_bclk", "aes_bclk": "aes_bclk", "scan_clk": "scan_clk",
                  "scan_mode": "scan_mode", "in_rst_n": "rst_n"},
        # The reset synchronizer's scan bypass selects in_rst_n or its last
        # stage, both of which stand for the mux's own reset port
        "registers": [(r"u_dsp_core\.u_regs\.source_select", "select"),
                      (r"u_reset_dsp_input\.stage2", "rst_n")],
        # dsp_clk enters at the leaves of its tree, because the bench's dsp_clk
        # stands for a leaf clock, on which the select and reset registers run
        "trees": [(r"u_dsp_clock_mux\.u_or", "X", "clk")],
        "drivers": {"clk_out": (r"u_bclk_mux\.u_or", "X")},
        "clocks": ["i2s_bclk", "aes_bclk", "scan_clk"],
    },
}

SCAN_PINS = ("SCE", "SCD")
PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
CONSTANT = re.compile(r"\d*'[bB][01]$")
VALUE = re.compile(r"-?[0-9.]*(:-?[0-9.]*){0,2}$")


def fail(message):
    print(f"cut_clock_muxes.py: {message}", file=sys.stderr)
    sys.exit(1)


# Liberty: pin directions and which cells hold state

def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    depth = 0
    for line in open(path):
        text = line.strip()
        if depth == 1:
            match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', text)
            if match:
                cell = {"pins": {}, "sequential": False}
                cells[match.group(1)] = cell
        elif depth == 2 and cell is not None:
            match = re.match(r'pin\s*\(\s*"?([^")\s]+)"?\s*\)', text)
            pin = match.group(1) if match else None
            if re.match(r"(ff|latch|statetable|clock_gating_integrated_cell)\b", text):
                cell["sequential"] = True
        elif depth == 3 and cell is not None and pin is not None:
            match = re.match(r'direction\s*:\s*"?(\w+)', text)
            if match:
                cell["pins"][pin] = match.group(1)
        depth += text.count("{") - text.count("}")
    return cells


# Flat netlist

def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, cells):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = {}
    instances = {}
    for statement in re.finditer(r"\s*(.*?);", text, re.S):
        body = statement.group(1).strip()
        words = body.split(None, 1)
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            match = re.match(r"(\w+)\s*(\[(\d+):(\d+)\])?\s*(.*)", body, re.S)
            for name in match.group(5).split(","):
                name = plain(name.strip())
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = words[0]
                else:
                    ports[name] = words[0]
        elif words[0] in ("module", "wire", "endmodule", "supply0", "supply1"):
            continue
        elif words[0] == "assign":
            fail(f"the netlist has an assignment ({body[:60]}), which this script does not follow")
        else:
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", body, re.S)
            if not match:
                fail(f"unread statement in the netlist: {body[:80]}")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", match.group(3), re.S):
                pins[pin] = plain(net) if net else None
            instances[plain(match.group(2))] = (match.group(1), pins)

    drivers = {}
    loads = {}
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = ("port", port)
        else:
            loads.setdefault(port, []).append(("port", port))
    for name, (kind, pins) in instances.items():
        directions = cells.get(kind, {}).get("pins", {})
        for pin, net in pins.items():
            if net is None:
                continue
            if directions.get(pin) == "output":
                drivers[net] = ("cell", name, pin)
            else:
                loads.setdefault(net, []).append(("cell", name, pin))
    return ports, instances, drivers, loads


def is_buffer(kind):
    return re.search(r"__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)", kind) is not None


def is_inverting(kind):
    return re.search(r"__(clk)?inv|__bufinv|__nand|__nor", kind) is not None


def tree_nets(root_net, instances, loads):
    """Nets of a buffer tree with the number of inversions from its root."""
    found = {root_net: 0}
    stack = [root_net]
    while stack:
        net = stack.pop()
        for load in loads.get(net, []):
            if load[0] != "cell":
                continue
            kind, pins = instances[load[1]]
            if not is_buffer(kind):
                continue
            for pin, out in pins.items():
                if out is not None and out != net and pin in ("X", "Y") and out not in found:
                    found[out] = found[net] + (1 if is_inverting(kind) else 0)
                    stack.append(out)
    return found


def find_instance(pattern, instances):
    regex = re.compile(pattern + r"($|\$)")
    names = [name for name in instances if regex.match(name)]
    if len(names) != 1:
        fail(f"{len(names)} instances match {pattern}, expected one")
    return names[0]


def cut(module, spec, netlist, cells):
    ports, instances, drivers, loads = netlist
    prefix = spec["prefix"] + "."
    core = {name for name in instances if name.startswith(prefix)}
    if not core:
        fail(f"no instance named {prefix}* in the netlist")
    other = {name for name in instances if name.split(".")[0] in
             {s["prefix"] for s in MUXES.values()} and name not in core}

    anchors = {}
    for net, port in spec["ports"].items():
        anchors[net] = port
    for pattern, port in spec["registers"]:
        name = find_instance(pattern, instances)
        for pin, net in instances[name][1].items():
            if net is not None and cells[instances[name][0]]["pins"].get(pin) == "output" and pin == "Q":
                anchors[net] = port
    for pattern, pin, port in spec["trees"]:
        name = find_instance(pattern, instances)
        for net, inversions in tree_nets(instances[name][1][pin], instances, loads).items():
            anchors[net] = port if inversions % 2 == 0 else f"inverted {port}"

    # Gates in front of the mux's own cells, up to the anchors
    members = set(core)
    tied = []
    unknown = {}
    stack = [(name, pin, net) for name in core for pin, net in instances[name][1].items()]
    while stack:
        name, pin, net = stack.pop()
        kind = instances[name][0]
        if net is None or cells.get(kind, {}).get("pins", {}).get(pin) == "output":
            continue
        if name in core and pin in SCAN_PINS:
            tied.append(f"{name}/{pin}")
            continue
        if CONSTANT.match(net):
            continue
        if net in anchors:
            if anchors[net].startswith("inverted"):
                fail(f"{name}/{pin} takes an inverted leaf of the tree that drives {anchors[net].split()[-1]}")
            continue
        driver = drivers.get(net)
        if driver is None:
            unknown[net] = f"undriven, at {name}/{pin}"
            continue
        if driver[0] == "port":
            unknown[net] = f"top-level port {net}, at {name}/{pin}"
            continue
        source = driver[1]
        source_kind = instances[source][0]
        if source in members:
            continue
        if source in other or source_kind not in cells or cells[source_kind]["sequential"]:
            unknown[net] = f"{source}/{driver[2]}, at {name}/{pin}"
            continue
        members.add(source)
        stack.extend((source, p, n) for p, n in instances[source][1].items())
    if unknown:
        for net, where in sorted(unknown.items()):
            print(f"cut_clock_muxes.py: {module}: no port for net {net}: {where}", file=sys.stderr)
        fail(f"{module}: {len(unknown)} inputs of the cut match no port")

    outputs = {}
    for port, (pattern, pin) in spec["drivers"].items():
        name = find_instance(pattern, instances)
        if name not in members:
            fail(f"{module}: {name}, which drives {port}, is not in the cut")
        outputs[instances[name][1][pin]] = port
    return members, anchors, outputs, tied


def verilog_name(name):
    return name if PLAIN_NAME.match(name) or CONSTANT.match(name) else f"\\{name} "


def local_name(name, prefix):
    return name[len(prefix) + 1:] if name.startswith(prefix + ".") else name


def write_module(stream, module, spec, members, anchors, outputs, instances):
    prefix = spec["prefix"]
    ports = spec["inputs"] + spec["outputs"]
    rename = {}
    for net, port in list(anchors.items()) + list(outputs.items()):
        rename[net] = port
    nets = set()
    for name in members:
        for net in instances[name][1].values():
            if net is not None and net not in rename and not CONSTANT.match(net):
                if net in ports:
                    fail(f"{module}: inner net {net} has the name of a port")
                nets.add(net)

    stream.write(f"module {module} ({', '.join(ports)});\n")
    for port in spec["inputs"]:
        stream.write(f"  input {port};\n")
    for port in spec["outputs"]:
        stream.write(f"  output {port};\n")
    missing = [port for port in spec["outputs"] if port not in outputs.values()]
    if missing:
        stream.write(f"  // Left undriven, since their gates lie outside the mux's cells and the gates in "
                     f"front of them: {', '.join(missing)}\n")
    for net in sorted(nets):
        stream.write(f"  wire {verilog_name(net)};\n")
    for name in sorted(members):
        kind, pins = instances[name]
        connections = []
        for pin, net in pins.items():
            if name.startswith(prefix + ".") and pin in SCAN_PINS:
                connections.append(f".{pin}(1'b0)")
            elif net is None:
                connections.append(f".{pin}()")
            else:
                connections.append(f".{pin}({verilog_name(rename.get(net, net))})")
        stream.write(f"  {kind} {verilog_name(local_name(name, prefix))} ({', '.join(connections)});\n")
    stream.write("endmodule\n\n")


# SDF as nested lists

def parse_sdf(path):
    tokens = re.findall(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+', Path(path).read_text())
    stack = [[]]
    for token in tokens:
        if token == "(":
            stack.append([])
        elif token == ")":
            node = stack.pop()
            stack[-1].append(node)
        else:
            stack[-1].append(token)
    return stack[0][0]


def sdf_unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def sdf_escape(text):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", text)


def split_pin(path):
    match = re.match(r"(.*[^\\])/([^/]+)$", path)
    if not match:
        return None, sdf_unescape(path)
    return sdf_unescape(match.group(1)), match.group(2)


def values(node):
    """Delay values of an IOPATH or INTERCONNECT row, rise first."""
    return [item for item in node[3:] if isinstance(item, list)]


def triple(value):
    if not value:
        return None
    parts = value[0].split(":")
    return [float(part) if part else None for part in parts]


def mean_rise_fall(node):
    rows = values(node)
    if len(rows) != 2 or not rows[0] or not rows[1]:
        return
    rise, fall = triple(rows[0]), triple(rows[1])
    mean = [None if a is None or b is None else (a + b) / 2.0 for a, b in zip(rise, fall)]
    text = ":".join("" if value is None else f"{value:.4f}" for value in mean)
    for index, item in enumerate(node):
        if isinstance(item, list) and index >= 3:
            node[index] = [text]


def delay_rows(node):
    if isinstance(node, list):
        if node and node[0] in ("IOPATH", "INTERCONNECT"):
            yield node
        else:
            for item in node:
                yield from delay_rows(item)


def write_sdf_node(stream, node, indent):
    if all(not isinstance(item, list) for item in node) or node[0] in ("IOPATH", "INTERCONNECT", "INSTANCE",
                                                                      "CELLTYPE") or len(str(node)) < 80:
        stream.write(" " * indent + flat(node) + "\n")
        return
    stream.write(" " * indent + "(" + " ".join(item for item in node if not isinstance(item, list)) + "\n")
    for item in node:
        if isinstance(item, list):
            write_sdf_node(stream, item, indent + 1)
    stream.write(" " * indent + ")\n")


def flat(node):
    return "(" + " ".join(flat(item) if isinstance(item, list) else item for item in node) + ")"


def arc_delay(rows, edge):
    """Delay of the output edge (0 rise, 1 fall) of a row."""
    found = values(rows)
    if not found:
        return 0.0
    value = found[edge] if len(found) > 1 else found[0]
    numbers = triple(value)
    if numbers is None:
        return 0.0
    return max(number for number in numbers if number is not None)


def path_delays(source_net, out_net, members, instances, loads, iopaths, wires, cells):
    """Arrival at the mux output of each edge of a source, over every path."""
    arrivals = {0: [], 1: []}

    def walk(net, driver_pin, edge, time, depth):
        if depth > 40:
            return
        if net == out_net:
            arrivals[edge].append(time)
        for load in loads.get(net, []):
            if load[0] != "cell" or load[1] not in members:
                continue
            name, pin = load[1], load[2]
            kind, pins = instances[name]
            arrival = time + arc_delay(wires.get((driver_pin, (name, pin)), []), edge)
            if cells[kind]["sequential"] and not re.search(r"__dlclkp|__sdlclkp", kind):
                continue
            if re.search(r"__dlclkp|__sdlclkp", kind) and pin != "CLK":
                continue
            for out_pin, out in pins.items():
                if out is None or cells[kind]["pins"].get(out_pin) != "output":
                    continue
                out_edge = 1 - edge if is_inverting(kind) else edge
                row = iopaths.get((name, pin, out_pin))
                if row is None:
                    continue
                walk(out, (name, out_pin), out_edge, arrival + arc_delay(row, out_edge), depth + 1)

    walk(source_net, ("port", source_net), 0, 0.0, 0)
    rise = arrivals[0]
    walk(source_net, ("port", source_net), 1, 0.0, 0)
    return rise, arrivals[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat routed netlist")
    parser.add_argument("--sdf", required=True, help="SDF of the whole layout")
    parser.add_argument("--liberty", required=True, help="cell Liberty, for pin directions")
    parser.add_argument("--out-netlist", required=True)
    parser.add_argument("--out-sdf", required=True)
    parser.add_argument("--out-window", required=True, help="file for the bench's source-to-output window")
    parser.add_argument("--design", default="clock_mux_tb")
    parser.add_argument("--equal-edges", action="store_true",
                        help="give each arc the mean of its rise and fall delays")
    parser.add_argument("--keep-flop-checks", action="store_true",
                        help="keep the flops' own timing checks, for a run that reports them")
    parser.add_argument("--margin", type=float, default=0.05, help="added to each side of the window, in ns")
    parser.add_argument("--command", default="", help="make target named in the first lines of the outputs")
    options = parser.parse_args()

    cells = read_liberty(options.liberty)
    netlist = read_netlist(options.netlist, cells)
    ports, instances, drivers, loads = netlist
    sdf = parse_sdf(options.sdf)

    made_by = f"by {options.command} with scripts/cut_clock_muxes.py" if options.command else \
        "by scripts/cut_clock_muxes.py"
    cuts = {}
    with open(options.out_netlist, "w") as stream:
        stream.write(f"// Generated {made_by} from {options.netlist}\n\n")
        for module, spec in MUXES.items():
            members, anchors, outputs, tied = cut(module, spec, netlist, cells)
            cuts[module] = (members, anchors, outputs)
            extra = len(members) - sum(1 for name in members if name.startswith(spec["prefix"] + "."))
            print(f"{module}: {len(members)} cells, {extra} of them outside {spec['prefix']} "
                  f"(buffers, clock tree and gates in front of its cells)")
            if tied:
                print(f"{module}: {len(tied)} scan pins of its flops tied low")
            write_module(stream, module, spec, members, anchors, outputs, instances)

    # Cells of the cuts, and the wires between their pins or from a port. A
    # buffer in front of both muxes is cut out with each of them.
    owners = {}
    for module, (members, anchors, outputs) in cuts.items():
        for name in members:
            owners.setdefault(name, []).append(module)
    header = [node for node in sdf[1:] if isinstance(node, list) and node[0] in
              ("SDFVERSION", "DIVIDER", "VOLTAGE", "PROCESS", "TEMPERATURE", "TIMESCALE")]
    cell_nodes = []
    wire_rows = []
    iopaths = {}
    wires = {}
    for node in sdf[1:]:
        if not (isinstance(node, list) and node[0] == "CELL"):
            continue
        instance = next(item for item in node if isinstance(item, list) and item[0] == "INSTANCE")
        if len(instance) == 1:
            for row in delay_rows(node):
                if row[0] != "INTERCONNECT":
                    continue
                source_cell, source_pin = split_pin(row[1])
                load_cell, load_pin = split_pin(row[2])
                if source_cell is None:
                    source_net = source_pin
                elif source_cell in instances:
                    source_net = instances[source_cell][1].get(source_pin)
                else:
                    continue
                for module in owners.get(load_cell, []):
                    members, anchors, outputs = cuts[module]
                    if source_cell in members:
                        key = ((source_cell, source_pin), (load_cell, load_pin))
                    elif source_net in anchors:
                        key = (("port", anchors[source_net]), (load_cell, load_pin))
                    else:
                        continue
                    wires[key] = row
                    wire_rows.append((module, key, row))
            continue
        name = sdf_unescape(instance[1])
        if name not in owners:
            continue
        kind = next(item for item in node if isinstance(item, list) and item[0] == "CELLTYPE")[1].strip('"')
        for row in delay_rows(node):
            if row[0] == "IOPATH" and isinstance(row[1], str):
                iopaths.setdefault((name, row[1], row[2]), row)
        # Only the clock gates keep their checks. The flops take inputs from
        # the bench or from another clock, where a violation is the
        # synchronizers' business, and their own paths are timed at sign-off.
        # Their limits are set to zero rather than left out, since the cell
        # models would otherwise check 1 ns widths of their own.
        if not options.keep_flop_checks and not re.search(r"__dlclkp|__sdlclkp", kind):
            for item in node:
                if isinstance(item, list) and item[0] == "TIMINGCHECK":
                    for check in item[1:]:
                        for index, value in enumerate(check):
                            if isinstance(value, list) and all(VALUE.match(atom) for atom in value):
                                check[index] = ["0"]
        for module in owners[name]:
            cell_nodes.append((module, name, node))

    # Source-to-output delay of every clock, as extracted and as simulated
    def rising_paths(report):
        found = {}
        for module, spec in MUXES.items():
            members, anchors, outputs = cuts[module]
            out_net = next(net for net, port in outputs.items() if port == "clk_out")
            found[module] = []
            for clock in spec["clocks"]:
                rise, fall = path_delays(clock, out_net, members, instances, loads, iopaths, wires, cells)
                if not rise or not fall:
                    fail(f"{module}: no path from {clock} to the output")
                if report:
                    print(f"{module}: {clock} to clk_out, rise {min(rise):.4f} to {max(rise):.4f} ns, "
                          f"fall {min(fall):.4f} to {max(fall):.4f} ns, so a steady clock leaves with its high "
                          f"phase {min(fall) - min(rise):+.4f} ns longer")
                found[module].extend(rise)
        return found

    arrivals = rising_paths(True)
    if options.equal_edges:
        for module, name, node in cell_nodes:
            for row in delay_rows(node):
                mean_rise_fall(row)
        for module, key, row in wire_rows:
            mean_rise_fall(row)
        arrivals = rising_paths(False)

    words = []
    every = [time for times in arrivals.values() for time in times]
    words.append(f"+path_min={max(0.0, min(every) - options.margin):.3f} +path_max={max(every) + options.margin:.3f}")
    for module, times in arrivals.items():
        name = MUXES[module]["window"]
        words.append(f"+{name}_path_min={max(0.0, min(times) - options.margin):.3f} "
                     f"+{name}_path_max={max(times) + options.margin:.3f}")
    Path(options.out_window).write_text(" ".join(words) + "\n")
    print(f"source-to-output windows: {' '.join(words)}")

    with open(options.out_sdf, "w") as stream:
        stream.write("(DELAYFILE\n")
        for node in header:
            if node[0] == "SDFVERSION":
                stream.write(f" {flat(node)}\n (DESIGN \"{options.design}\")\n")
                stream.write(f" (PROGRAM \"scripts/cut_clock_muxes.py\")\n")
            else:
                stream.write(f" {flat(node)}\n")
        stream.write(f' (CELL\n  (CELLTYPE "{options.design}")\n  (INSTANCE)\n  (DELAY\n   (ABSOLUTE\n')
        for module, key, row in wire_rows:
            scope = MUXES[module]["scope"]
            prefix = MUXES[module]["prefix"]
            (source, source_pin), (load, load_pin) = key
            if source == "port":
                start = f"{scope}/{source_pin}"
            else:
                start = f"{scope}/{sdf_escape(local_name(source, prefix))}/{source_pin}"
            end = f"{scope}/{sdf_escape(local_name(load, prefix))}/{load_pin}"
            stream.write(f"    (INTERCONNECT {start} {end} {' '.join(flat(v) for v in values(row))})\n")
        stream.write("   )\n  )\n )\n")
        for module, name, node in cell_nodes:
            scope = MUXES[module]["scope"]
            prefix = MUXES[module]["prefix"]
            for index, item in enumerate(node):
                if isinstance(item, list) and item[0] == "INSTANCE":
                    node[index] = ["INSTANCE", f"{scope}/{sdf_escape(local_name(name, prefix))}"]
            write_sdf_node(stream, node, 1)
        stream.write(")\n")


if __name__ == "__main__":
    main()
