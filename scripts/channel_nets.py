#!/usr/bin/env python3
"""Nets that cross the channels between the macros of a placed or routed DEF."""

import argparse
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
SIDES = ["north", "south", "east", "west"]
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")

# Tracing through buffers and unnamed logic stops at nets of larger fanout
# (resets, scan enable, clock branches), which would pull in half the block.
TRACE_FANOUT = 16
TRACE_DEPTH = 4
TRACE_BUDGET = 300


def stop(message):
    sys.exit(f"channel_nets: {message}")


# LEF

def read_lef(path):
    """Macros with their size and the centre of every pin, and the routing layers' directions."""
    macros, directions = {}, {}
    macro = pin = layer = None
    in_port = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        key = words[0]
        if macro is None:
            if key == "MACRO":
                macro = {"name": words[1], "size": None, "pins": {}}
            elif key == "LAYER" and len(words) > 1:
                layer = words[1]
            elif key == "DIRECTION" and layer and words[1] in ("HORIZONTAL", "VERTICAL"):
                directions[layer] = words[1][0]
            continue
        if pin is None:
            if key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "box": None}
                in_port = False
            elif key == "END" and len(words) > 1 and words[1] == macro["name"]:
                if macro["size"] is None:
                    stop(f"{path}:{number}: macro {macro['name']} has no SIZE")
                macros[macro["name"]] = macro
                macro = None
            continue
        if key == "USE":
            pin["use"] = words[1].rstrip(";")
        elif key == "PORT":
            in_port = pin["box"] is None
        elif key == "RECT" and in_port:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            box = pin["box"]
            pin["box"] = (x0, y0, x1, y1) if box is None else (
                min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1))
        elif key == "END" and len(words) == 1:
            in_port = False
        elif key == "END" and words[1] == pin["name"]:
            if pin["use"] not in ("POWER", "GROUND") and pin["box"] is not None:
                box = pin["box"]
                macro["pins"][pin["name"]] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            pin = None
    return macros, directions


# Placement geometry

def place_point(px, py, width, height, orient):
    """A point of a master in the placed instance, relative to its lower left corner."""
    return {
        "N": (px, py), "S": (width - px, height - py),
        "W": (height - py, px), "E": (py, width - px),
        "FN": (width - px, py), "FS": (px, height - py),
        "FW": (py, px), "FE": (height - py, width - px),
    }[orient]


def placed_size(width, height, orient):
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def short_macro_name(name):
    """coef_ram1 for u_dsp_core.u_polyphase.g_coef_ram[1].u_coef_ram.u_macro."""
    parts = [part for part in name.split(".") if part != "u_macro"]
    base = re.sub(r"^[ug]_", "", re.sub(r"\[.*", "", parts[-1]))
    numbers = re.findall(r"\d+", name)
    return base + (numbers[-1] if numbers else "")


def base_name(pin):
    return re.sub(r"\[.*", "", pin)


def unit_of(name):
    """Leading hierarchy of a flattened cell name, or None for a name that has none."""
    parts = name.split(".")
    if len(parts) < 2:
        return None
    return ".".join(parts[:min(2, len(parts) - 1)])


# DEF

class Layout:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.core = None
        self.tracks = defaultdict(dict)
        self.components = {}
        self.macros = {}
        self.pins = {}
        self.current_pin = None
        self.special = set()
        self.net_names = []
        self.net_pins = []
        self.net_use = []
        self.net_wires = []
        self.rows = []
        self.statements = 0


def read_def(path, macro_masters, cell_masters):
    layout = Layout()
    seen = set()
    section = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if section is None:
                words = text.split()
                if not words:
                    continue
                key = words[0]
                if key == "UNITS":
                    layout.units = float(words[3])
                elif key == "DIEAREA":
                    values = [int(value) for value in re.findall(r"-?\d+", text)]
                    layout.die = tuple(values[:4])
                elif key == "ROW":
                    x, y, count_x, step_x = int(words[3]), int(words[4]), int(words[7]), int(words[12])
                    layout.rows.append((x, y, x + count_x * step_x))
                elif key == "TRACKS":
                    start, count, step = int(words[2]), int(words[4]), int(words[6])
                    layout.tracks[words[8]][words[1]] = (start, count, step)
                elif key in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = key
                    seen.add(key)
                    if key == "NETS":
                        if "COMPONENTS" not in seen:
                            stop(f"{path}: no COMPONENTS section before NETS")
                        read_nets(stream, layout, path, number)
                        section = None
                continue
            if text.startswith("END " + section):
                section = None
            elif section == "COMPONENTS" and text.startswith("- "):
                read_component(text, layout, macro_masters, cell_masters, path, number)
            elif section == "PINS":
                read_pin_line(text, layout)
            elif section == "SPECIALNETS" and text.startswith("- "):
                layout.special.add(text.split()[1])
    for needed in ("COMPONENTS", "NETS"):
        if needed not in seen:
            stop(f"{path}: no {needed} section")
    if layout.die is None:
        stop(f"{path}: no DIEAREA")
    if not layout.macros:
        stop(f"{path}: no component is a macro of the LEFs given")
    layout.core = core_box(layout.rows)
    return layout


def core_box(rows):
    """Core from the rows, each as tall as the smallest step between row origins."""
    if not rows:
        return None
    heights = sorted({y for _, y, _ in rows})
    height = min((b - a for a, b in zip(heights, heights[1:])), default=0)
    return (min(row[0] for row in rows), heights[0], max(row[2] for row in rows), heights[-1] + height)


def read_component(text, layout, macro_masters, cell_masters, path, number):
    words = text.split()
    name, master = words[1], words[2]
    placement = PLACEMENT.search(text)
    if master in macro_masters:
        if not placement:
            stop(f"{path}:{number}: macro {name} is not placed")
        layout.macros[name] = (master, int(placement.group(1)), int(placement.group(2)), placement.group(3))
    elif master in cell_masters:
        if cell_masters[master]["pins"] and placement:
            layout.components[name] = (master, int(placement.group(1)), int(placement.group(2)),
                                       placement.group(3))
    else:
        stop(f"{path}:{number}: master {master} of {name} is in none of the LEFs given")


def read_pin_line(text, layout):
    if text.startswith("- "):
        words = text.split()
        layout.pins[words[1]] = None
        layout.current_pin = words[1]
    placement = PLACEMENT.search(text)
    if placement and layout.current_pin:
        layout.pins[layout.current_pin] = (int(placement.group(1)), int(placement.group(2)))


# Routing statements

def parse_statement(text, where):
    """Layer and the straight segments of one routing statement."""
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    if not tokens:
        stop(f"{where}: unparsed routing statement (empty)")
    layer = tokens[0]
    index = 1
    while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
        index += 1 if tokens[index] == "TAPER" else 2
    points = []
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index) if ")" in tokens[index:] else -1
        values = tokens[index + 1:end]
        if end < 0 or len(values) not in (2, 3):
            stop(f"{where}: unparsed routing statement: {text}")
        try:
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
        except (IndexError, ValueError):
            stop(f"{where}: unparsed routing statement: {text}")
        points.append((x, y))
        index = end + 1
    if not points:
        stop(f"{where}: unparsed routing statement: {text}")
    if index < len(tokens) and tokens[index] == "MASK":
        index += 2
    if index < len(tokens) and tokens[index] not in ("RECT", "(") and re.match(r"[A-Za-z_]", tokens[index]):
        index += 1
        if index < len(tokens) and tokens[index] in ORIENTS:
            index += 1
    if index < len(tokens) and tokens[index] == "RECT":
        if tokens[index + 1:index + 7:5] != ["(", ")"]:
            stop(f"{where}: unparsed routing statement: {text}")
        index += 7
    if index != len(tokens):
        stop(f"{where}: unparsed routing statement: {text}")
    segments = []
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if x0 != x1 and y0 != y1:
            stop(f"{where}: routing statement with a diagonal segment: {text}")
        segments.append((x0, y0, x1, y1))
    return layer, segments


def read_nets(stream, layout, path, start):
    net = -1
    header = False
    for number, line in enumerate(stream, start + 1):
        text = line.strip()
        if text.startswith("END NETS"):
            return
        if not text:
            continue
        where = f"{path}:{number}"
        if text.startswith("- "):
            words = text.split(None, 2)
            layout.net_names.append(words[1])
            layout.net_pins.append([])
            layout.net_use.append("SIGNAL")
            layout.net_wires.append([])
            net += 1
            header = True
            text = words[2] if len(words) > 2 else ""
        if net < 0:
            stop(f"{where}: unparsed line in NETS: {text}")
        clauses = re.split(r"(?:^|\s)\+\s+", text.rstrip(";").strip())
        first = clauses[0].strip()
        if first.startswith("NEW "):
            add_wire(layout, net, first[4:], where)
        elif first and header:
            if not re.fullmatch(r"(\(\s*\S+\s+\S+\s*\)\s*)*", first):
                stop(f"{where}: unparsed connection list: {first}")
            layout.net_pins[net].extend(POINT.findall(first))
        elif first:
            stop(f"{where}: unparsed line in NETS: {text}")
        for clause in clauses[1:]:
            words = clause.split(None, 1)
            keyword = words[0]
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                header = False
                add_wire(layout, net, words[1] if len(words) > 1 else "", where)
            elif keyword == "USE":
                layout.net_use[net] = words[1].split()[0]
            elif keyword in ("SUBNET", "VPIN", "SHIELDNET"):
                stop(f"{where}: unsupported net statement {keyword}")
    stop(f"{path}: NETS section has no END NETS")


def add_wire(layout, net, text, where):
    layer, segments = parse_statement(text, where)
    layout.statements += 1
    layout.net_wires[net].append((layer, segments))


# Channels

class Channel:
    def __init__(self, names, box, runs):
        self.names = names
        self.box = box
        self.runs = runs
        x0, y0, x1, y1 = box
        if runs == "V":
            self.width, self.length = x1 - x0, y1 - y0
            self.cut = (y0 + y1) / 2
        else:
            self.width, self.length = y1 - y0, x1 - x0
            self.cut = (x0 + x1) / 2
        self.routed = defaultdict(set)
        self.nets = set()
        self.estimate = set()

    @property
    def name(self):
        return " | ".join(self.names)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def find_channels(boxes, die, max_width):
    channels = []

    def clear(box, *owners):
        return all(not overlaps(box, other) for name, other in boxes.items() if name not in owners)

    for west, a in boxes.items():
        for east, b in boxes.items():
            if west == east:
                continue
            low, high = max(a[1], b[1]), min(a[3], b[3])
            if a[2] < b[0] and high > low and b[0] - a[2] <= max_width:
                box = (a[2], low, b[0], high)
                if clear(box, west, east):
                    channels.append(Channel((west, east), box, "V"))
            low, high = max(a[0], b[0]), min(a[2], b[2])
            if b[3] < a[1] and high > low and a[1] - b[3] <= max_width:
                box = (low, b[3], high, a[1])
                if clear(box, west, east):
                    channels.append(Channel((west, east), box, "H"))

    for name, box in boxes.items():
        sides = {
            "north": ((box[0], box[3], box[2], die[3]), "H"),
            "south": ((box[0], die[1], box[2], box[1]), "H"),
            "east": ((box[2], box[1], die[2], box[3]), "V"),
            "west": ((die[0], box[1], box[0], box[3]), "V"),
        }
        for side in SIDES:
            edge, runs = sides[side]
            width = edge[2] - edge[0] if runs == "V" else edge[3] - edge[1]
            if 0 < width <= max_width and clear(edge, name):
                channels.append(Channel((name, f"{side} edge"), edge, runs))
    return channels


def tracks_across(layout, channel, layer):
    """Tracks of a layer that run along the channel between its two sides."""
    axis = "X" if channel.runs == "V" else "Y"
    if axis not in layout.tracks.get(layer, {}):
        return 0
    start, count, step = layout.tracks[layer][axis]
    low, high = (channel.box[0], channel.box[2]) if axis == "X" else (channel.box[1], channel.box[3])
    first = max(0, -(-(low - start) // step))
    last = min(count - 1, (high - start) // step)
    return max(0, last - first + 1)


# Crossings

def count_routed(layout, channels):
    across_v = [(channel, channel.box[0], channel.box[2], channel.cut) for channel in channels if channel.runs == "V"]
    across_h = [(channel, channel.box[1], channel.box[3], channel.cut) for channel in channels if channel.runs == "H"]
    lengths = defaultdict(lambda: [0, 0])
    for net, wires in enumerate(layout.net_wires):
        if layout.net_names[net] in layout.special:
            continue
        for layer, segments in wires:
            for x0, y0, x1, y1 in segments:
                if x0 == x1:
                    lengths[layer][1] += abs(y1 - y0)
                    low, high = min(y0, y1), max(y0, y1)
                    for channel, left, right, cut in across_v:
                        if left <= x0 <= right and low <= cut <= high:
                            channel.routed[layer].add(net)
                            channel.nets.add(net)
                else:
                    lengths[layer][0] += abs(x1 - x0)
                    low, high = min(x0, x1), max(x0, x1)
                    for channel, bottom, top, cut in across_h:
                        if bottom <= y0 <= top and low <= cut <= high:
                            channel.routed[layer].add(net)
                            channel.nets.add(net)
    return {layer: ("H" if horizontal >= vertical else "V") for layer, (horizontal, vertical) in lengths.items()}


def pin_positions(layout, macro_lef, cell_lef):
    """Placed position of every pin of every signal net, in database units."""
    scale = layout.units
    positions = []
    for net, pins in enumerate(layout.net_pins):
        points = []
        for inst, pin in pins:
            if inst == "PIN":
                if layout.pins.get(pin):
                    points.append(layout.pins[pin])
                continue
            placed = layout.macros.get(inst) or layout.components.get(inst)
            if placed is None:
                continue
            master, x, y, orient = placed
            lef = macro_lef.get(master) or cell_lef[master]
            if pin not in lef["pins"]:
                continue
            px, py = place_point(*lef["pins"][pin], *lef["size"], orient)
            points.append((x + px * scale, y + py * scale))
        positions.append(points)
    return positions


def count_estimate(layout, channels, positions):
    for net, points in enumerate(positions):
        if len(points) < 2 or layout.net_names[net] in layout.special:
            continue
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        box = (min(xs), min(ys), max(xs), max(ys))
        for channel in channels:
            x0, y0, x1, y1 = channel.box
            if channel.runs == "V":
                if box[1] < channel.cut < box[3] and box[0] <= x1 and box[2] >= x0:
                    channel.estimate.add(net)
            elif box[0] < channel.cut < box[2] and box[1] <= y1 and box[3] >= y0:
                channel.estimate.add(net)


# Groups of nets

class Tracer:
    def __init__(self, layout, macro_names):
        self.layout = layout
        self.macro_names = macro_names
        self.inst_nets = defaultdict(list)
        for net, pins in enumerate(layout.net_pins):
            for inst, pin in pins:
                if inst != "PIN":
                    self.inst_nets[inst].append(net)

    def ends(self, net):
        """Macro pins and logic units that a net joins, looking through buffers and unnamed logic."""
        layout = self.layout
        if layout.net_use[net] == "CLOCK":
            return ["clock tree"]
        labels = set()
        flat = []
        for inst, pin in layout.net_pins[net]:
            name = inst.replace("\\", "")
            if inst == "PIN":
                labels.add("port " + base_name(pin))
            elif inst in self.macro_names:
                labels.add(f"{self.macro_names[inst]} {base_name(pin)}")
            elif unit_of(name):
                labels.add(unit_of(name))
            else:
                flat.append(inst)
        if flat:
            labels |= self.trace(flat, net) or {"unnamed logic"}
        return sorted(labels, key=lambda label: (label.startswith("u_"), label))

    def trace(self, start, net):
        seen_insts, seen_nets = set(start), {net}
        frontier = start
        spent = 0
        for _ in range(TRACE_DEPTH):
            found, following = set(), []
            for inst in frontier:
                for other in self.inst_nets[inst]:
                    pins = self.layout.net_pins[other]
                    if other in seen_nets or len(pins) > TRACE_FANOUT or self.layout.net_use[other] == "CLOCK":
                        continue
                    seen_nets.add(other)
                    for next_inst, pin in pins:
                        if next_inst in seen_insts or next_inst == "PIN":
                            continue
                        seen_insts.add(next_inst)
                        spent += 1
                        name = next_inst.replace("\\", "")
                        if next_inst in self.macro_names:
                            found.add(f"{self.macro_names[next_inst]} {base_name(pin)}")
                        elif unit_of(name):
                            found.add(unit_of(name))
                        else:
                            following.append(next_inst)
            if found:
                return found
            if not following or spent > TRACE_BUDGET:
                return set()
            frontier = following
        return set()


# Macro edges

def edge_usage(layout, macro_lef, macro_names):
    connected = defaultdict(set)
    for pins in layout.net_pins:
        for inst, pin in pins:
            if inst in layout.macros:
                connected[inst].add(pin)
    usage = {}
    for inst, (master, x, y, orient) in layout.macros.items():
        lef = macro_lef[master]
        width, height = placed_size(*lef["size"], orient)
        table = {side: [0, 0, Counter()] for side in SIDES}
        for pin, point in lef["pins"].items():
            px, py = place_point(*point, *lef["size"], orient)
            distances = {"north": height - py, "south": py, "east": width - px, "west": px}
            side = min(SIDES, key=lambda name: distances[name])
            table[side][1] += 1
            if pin in connected[inst]:
                table[side][0] += 1
                table[side][2][base_name(pin)] += 1
        usage[macro_names[inst]] = table
    return usage


# Report

def rst_table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def write_report(path, args, layout, channels, usage, directions, routed, groups):
    um = layout.units
    layers = args.layers
    lines = ["Channel nets", "============", "",
             f"DEF: ``{args.def_file}``", "",
             f"Die {layout.die[2] / um:.2f} x {layout.die[3] / um:.2f} um, channels up to "
             f"{args.max_width:g} um wide, "
             + ("routed wires counted at each channel's centre cut." if routed else
                "placement only (no routed wires), estimate from pin positions."), ""]

    lines += ["Channels", "--------", ""]
    rows = []
    for channel in channels:
        x0, y0, x1, y1 = (value / um for value in channel.box)
        core = clip(channel.box, layout.core) if layout.core else None
        inner = "-" if core is None else f"{(core[2] - core[0] if channel.runs == 'V' else core[3] - core[1]) / um:.2f}"
        cut = (f"y = {channel.cut / um:.2f}, x {x0:.2f} to {x1:.2f}" if channel.runs == "V"
               else f"x = {channel.cut / um:.2f}, y {y0:.2f} to {y1:.2f}")
        rows.append([channel.name, "north-south" if channel.runs == "V" else "east-west",
                     f"{channel.width / um:.2f}", inner, f"{channel.length / um:.2f}", cut])
    lines += [rst_table(["Channel", "Runs", "Width (um)", "In core (um)", "Length (um)", "Centre cut"], rows), ""]

    lines += ["Nets across the centre cut", "--------------------------", "",
              "Each layer gives the nets that cross the cut on it, the tracks that the cut offers "
              "along the channel, and the share used. Preferred layers for the channel's direction "
              "are marked with an asterisk.", ""]
    rows = []
    for channel in channels:
        row = [channel.name]
        for layer in layers:
            tracks = tracks_across(layout, channel, layer)
            count = len(channel.routed[layer])
            share = f"{100 * count / tracks:.0f}%" if tracks and routed else "-"
            mark = "*" if directions.get(layer) == channel.runs else ""
            row.append(f"{count if routed else '-'}/{tracks}{mark} {share}")
        preferred = preferred_tracks(layout, channel, layers, directions)
        row += [len(channel.nets) if routed else "-", len(channel.estimate), preferred]
        rows.append(row)
    lines += [rst_table(["Channel"] + layers + ["Nets", "Estimate", "Tracks*"], rows), ""]

    lines += ["Groups of nets", "--------------", "",
              f"Nets across each cut by the macro pins and logic units they join (the {args.groups} "
              "largest groups of each channel).", ""]
    rows = []
    for channel in channels:
        total = len(channel.nets) if routed else len(channel.estimate)
        for index, (label, count) in enumerate(groups[channel.name].most_common(args.groups)):
            rows.append([channel.name if index == 0 else "", label, count])
        if total == 0:
            rows.append([channel.name, "(none)", 0])
    lines += [rst_table(["Channel", "Joins", "Nets"], rows), ""]

    lines += ["Macro edges", "-----------", "",
              "Signal pins with a net on each edge of each macro as placed, out of the edge's signal pins.", ""]
    rows = []
    for macro in sorted(usage):
        table = usage[macro]
        row = [macro] + [f"{table[side][0]}/{table[side][1]}" for side in SIDES]
        ports = []
        for side in SIDES:
            if table[side][2]:
                ports.append(side + " " + " ".join(f"{pin} {count}" for pin, count in sorted(table[side][2].items())))
        row.append(", ".join(ports))
        rows.append(row)
    lines += [rst_table(["Macro"] + SIDES + ["Ports"], rows), ""]
    Path(path).write_text("\n".join(lines))


def clip(box, core):
    clipped = (max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3]))
    return clipped if clipped[0] < clipped[2] and clipped[1] < clipped[3] else None


def preferred_tracks(layout, channel, layers, directions):
    chosen = [layer for layer in layers if directions.get(layer) == channel.runs] or layers
    return sum(tracks_across(layout, channel, layer) for layer in chosen)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--macro-lef", nargs="+", required=True, help="LEFs of the macros")
    parser.add_argument("--cell-lef", nargs="+", required=True, help="LEFs of the standard cells")
    parser.add_argument("--tech-lef", help="technology LEF for the layers' preferred directions")
    parser.add_argument("--report", required=True, help="rst file to write")
    parser.add_argument("--max-width", type=float, default=150.0, help="widest channel, um")
    parser.add_argument("--placement", action="store_true", help="count from pin positions only")
    parser.add_argument("--groups", type=int, default=8, help="groups listed for each channel")
    parser.add_argument("--layers", nargs="+", default=SIGNAL_LAYERS)
    args = parser.parse_args()
    started = time.time()

    macro_lef = {}
    for path in args.macro_lef:
        macro_lef.update(read_lef(path)[0])
    cell_lef = {}
    for path in args.cell_lef:
        cell_lef.update(read_lef(path)[0])
    directions = read_lef(args.tech_lef)[1] if args.tech_lef else {}

    layout = read_def(args.def_file, macro_lef, cell_lef)
    routed = layout.statements > 0 and not args.placement
    macro_names = {inst: short_macro_name(inst.replace("\\", "")) for inst in layout.macros}
    boxes = {}
    for inst, (master, x, y, orient) in layout.macros.items():
        width, height = placed_size(*macro_lef[master]["size"], orient)
        boxes[macro_names[inst]] = (x, y, x + round(width * layout.units), y + round(height * layout.units))
    if len(set(macro_names.values())) != len(macro_names):
        stop("two macros have the same short name")

    channels = find_channels(boxes, layout.die, args.max_width * layout.units)
    channels.sort(key=lambda channel: (channel.names[1].endswith("edge"), -channel.box[3], channel.box[0]))
    if routed:
        wire_directions = count_routed(layout, channels)
        directions = directions or wire_directions
    count_estimate(layout, channels, pin_positions(layout, macro_lef, cell_lef))

    tracer = Tracer(layout, macro_names)
    groups = {}
    for channel in channels:
        counter = Counter()
        for net in (channel.nets if routed else channel.estimate):
            counter[" + ".join(tracer.ends(net))] += 1
        groups[channel.name] = counter

    usage = edge_usage(layout, macro_lef, macro_names)
    write_report(args.report, args, layout, channels, usage, directions, routed, groups)

    um = layout.units
    print(f"{args.def_file}: {len(layout.macros)} macros, {len(layout.net_names)} nets, "
          f"{'routed' if routed else 'placement only'}, {len(channels)} channels up to {args.max_width:g} um")
    print(f"{'Channel':<28} {'Width':>7} " + " ".join(f"{layer:>5}" for layer in args.layers)
          + f" {'Nets':>5} {'Est':>5} {'Tracks':>6}")
    for channel in channels:
        counts = " ".join(f"{len(channel.routed[layer]) if routed else '-':>5}" for layer in args.layers)
        nets = len(channel.nets) if routed else "-"
        print(f"{channel.name:<28} {channel.width / um:>7.2f} {counts} {nets:>5} {len(channel.estimate):>5} "
              f"{preferred_tracks(layout, channel, args.layers, directions):>6}")
    print(f"report {args.report}, {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
