#!/usr/bin/env python3
"""Hold a placed asrc layout and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

# The keep-out sizes are read from the floorplan generator, so that the two cannot differ
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from floorplan import CHANNEL_BLOCKAGE, CORNER_KEEPOUT, HALFBAND_NAME

ROW_HEIGHT = 2.72
# Release 3.0: the die-area goal, not the 46% start, sizes the core (specification, section Floorplan)
UTILIZATION = 57.5
UTILIZATION_TOLERANCE = 1.0
BUS_CLEARANCE = 60.0
SIDE_CLEARANCE = 30.0
EDGE_PITCH = 6.9
EDGE_OFFSET = 0.8
EDGE_TOLERANCE = 0.01
# South ports stand within this of scan_clk, the middle one of the clock pins
CLOCK_PIN_SPAN = 150.0
CHAINS = 8
ENABLE_FANOUT = 32
SIGNAL_LAYERS = {"li1", "met1", "met2", "met3", "met4"}
SUPPLY_LAYERS = {"met1", "met4", "met5"}
MACROS = {"sky130_sram_2kbyte_1rw1r_32x512_8": 5, "sky130_sram_1kbyte_1rw1r_32x256_8": 4}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}
ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}

# Interface edges, as in flow/pins.tcl
PIN_SIDES = [
    (r"pll4[48]_clk|scan_.*|dsp_rst_n", "south"),
    (r"i2s_.*|aes_.*|in_rst_n", "west"),
    (r"hclk|hresetn|hsel|haddr.*|htrans.*|hwrite|hsize.*|hready|hwdata.*|hrdata.*|hreadyout|hresp|irq", "north"),
    (r"mod_.*", "east"),
]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"ok   {message}")


def section(text, name):
    match = re.search(rf"^{name}\b.*?$(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


class Layout:
    def __init__(self, path, sizes):
        text = Path(path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = [int(v) / self.units for v in die.groups()]
        rows = [(int(x), int(y), int(n), int(step)) for x, y, n, step in
                re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
        self.core = None
        if rows:
            height = ROW_HEIGHT * self.units
            self.core = [min(r[0] for r in rows) / self.units, min(r[1] for r in rows) / self.units,
                         max(r[0] + r[2] * r[3] for r in rows) / self.units,
                         (max(r[1] for r in rows) + height) / self.units]

        self.components = {}
        for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                              match.group(3))
            entry = {"master": match.group(2), "placed": bool(place)}
            if place:
                entry["x"] = int(place.group(1)) / self.units
                entry["y"] = int(place.group(2)) / self.units
                entry["orient"] = place.group(3)
            self.components[match.group(1).replace("\\", "")] = entry

        self.pins = {}
        for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section(text, "PINS"), re.M | re.S):
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(2))
            net = re.search(r"\+\s+NET\s+(\S+)", match.group(2))
            if net and re.search(r"\+\s+USE\s+(POWER|GROUND)", match.group(2)):
                continue
            self.pins[match.group(1).replace("\\", "")] = (
                (int(place.group(1)) / self.units, int(place.group(2)) / self.units) if place else None)

        self.nets = {}
        self.pin_net = {}
        self.signal_layers = set()
        for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section(text, "NETS"), re.M | re.S):
            name = match.group(1).replace("\\", "")
            body = match.group(2)
            head = body.split("+")[0]
            members = [(a.replace("\\", ""), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            self.nets[name] = members
            for inst, pin in members:
                self.pin_net[(inst, pin)] = name
            self.signal_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", body))
        # Supply straps and rails, without the via stacks' fill patches
        self.supply_layers = set()
        for layer, shape, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW)\s+(\w+)\s+\d+\s+\+\s+SHAPE\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)",
                section(text, "SPECIALNETS")):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if shape != "DRCFILL" and abs(int(x1) - int(x0)) + abs(int(y1) - int(y0)) > 10 * self.units:
                self.supply_layers.add(layer)

        self.blockages = []
        for match in re.finditer(r"-\s+PLACEMENT\s+\+\s+SOFT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 section(text, "BLOCKAGES")):
            self.blockages.append([int(v) / self.units for v in match.groups()])


def check_utilization(layout, sizes):
    if layout.core is None:
        fail("utilization: the DEF has no rows")
        return
    area = 0.0
    for name, entry in layout.components.items():
        if entry["master"] not in sizes:
            fail(f"utilization: no LEF size for {entry['master']}")
            return
        width, height = sizes[entry["master"]]
        area += width * height
    x0, y0, x1, y1 = layout.core
    share = 100.0 * area / ((x1 - x0) * (y1 - y0))
    message = f"utilization {share:.2f}% (cells, taps and macros over the core), target {UTILIZATION} +- {UTILIZATION_TOLERANCE}"
    (passed if abs(share - UTILIZATION) <= UTILIZATION_TOLERANCE else fail)(message)


def check_macros(layout, sizes):
    macros = {name: entry for name, entry in layout.components.items() if entry["master"] in MACROS}
    counts = defaultdict(int)
    for entry in macros.values():
        counts[entry["master"]] += 1
    for master, count in MACROS.items():
        (passed if counts[master] == count else fail)(f"{counts[master]} of {count} {master}")

    boxes = {}
    for name, entry in sorted(macros.items()):
        if not entry["placed"]:
            fail(f"macro {name} is not placed")
            continue
        width, height = sizes[entry["master"]]
        if entry["orient"] not in ORIENTATIONS:
            fail(f"macro {name} has orientation {entry['orient']}, a quarter turn")
            width, height = height, width
        else:
            passed(f"macro {name} in {ORIENTATIONS[entry['orient']]}")
        box = (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)
        boxes[name] = box
        above = (box[3] - EDGE_OFFSET) / EDGE_PITCH
        off = abs(above - round(above)) * EDGE_PITCH
        (passed if off <= EDGE_TOLERANCE else fail)(
            f"macro {name} top edge {box[3]:.3f} um, {off:.3f} um from the 6.9 um pattern")

    if layout.core is None:
        fail("keep-outs: the DEF has no rows")
        return
    cx0, cy0, cx1, cy1 = layout.core
    # A macro may stand flush with the core's west or east edge, where the die's
    # margin carries the wires to its side pins, but never closer than the side
    # clearance without being flush
    for name, (x0, y0, x1, y1) in boxes.items():
        gaps = {"south": y0 - cy0, "north": cy1 - y1, "west": x0 - cx0, "east": cx1 - x1}
        for side, gap in gaps.items():
            need = BUS_CLEARANCE if side in ("north", "south") else SIDE_CLEARANCE
            if side in ("west", "east") and abs(gap) <= 1e-3:
                continue
            if gap < need - 1e-3:
                fail(f"macro {name} is {gap:.1f} um from the core's {side} edge, needs {need} or flush")

    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            overlap_x = min(a[2], b[2]) - max(a[0], b[0])
            overlap_y = min(a[3], b[3]) - max(a[1], b[1])
            if overlap_x > 0 and overlap_y > 0:
                fail(f"macros {first} and {second} overlap")
            elif overlap_y > 0:
                gap = max(a[0], b[0]) - min(a[2], b[2])
                if gap < SIDE_CLEARANCE:
                    fail(f"macros {first} and {second} are {gap:.1f} um apart side by side, need {SIDE_CLEARANCE}")
                elif gap < CHANNEL_BLOCKAGE:
                    channel = (min(a[2], b[2]), max(a[1], b[1]), max(a[0], b[0]), min(a[3], b[3]))
                    check_blockage(layout, channel, f"{gap:.2f} um channel between {first} and {second}")
            elif overlap_x > 0:
                gap = max(a[1], b[1]) - min(a[3], b[3])
                if gap < BUS_CLEARANCE:
                    fail(f"macros {first} and {second} are {gap:.1f} um apart one above the other, need {BUS_CLEARANCE}")

    # Band-side corners of the rows and hb_ram's east corners
    middle = (cy0 + cy1) / 2
    for name, (x0, y0, x1, y1) in sorted(boxes.items()):
        if HALFBAND_NAME in name:
            corners = [("south-east", x1, y0, -1), ("north-east", x1, y1, 1)]
        elif y0 > middle:
            corners = [("south-west", x0, y0, -1), ("south-east", x1, y0, -1)]
        else:
            corners = [("north-west", x0, y1, 1), ("north-east", x1, y1, 1)]
        for corner, x, y, side in corners:
            square = (max(x - CORNER_KEEPOUT, cx0), min(y, y + side * CORNER_KEEPOUT),
                      min(x + CORNER_KEEPOUT, cx1), max(y, y + side * CORNER_KEEPOUT))
            check_blockage(layout, square, f"{corner} corner of {name}, {square[2] - square[0]:.0f} x "
                           f"{CORNER_KEEPOUT:.0f} um at ({square[0]:.2f}, {square[1]:.2f})")
    passed(f"keep-outs checked on {len(boxes)} macros")


def check_blockage(layout, channel, label):
    x0, y0, x1, y1 = channel
    for bx0, by0, bx1, by1 in layout.blockages:
        if bx0 <= x0 + 0.5 and by0 <= y0 + 0.5 and bx1 >= x1 - 0.5 and by1 >= y1 - 0.5:
            passed(f"soft blockage over the {label}")
            return
    fail(f"no soft blockage over the {label}")


def check_pins(layout):
    x0, y0, x1, y1 = layout.die
    clock_pin = layout.pins.get("scan_clk")
    if clock_pin is None:
        fail("pin scan_clk is not placed, so the south ports have no reference")
        return
    centre = clock_pin[0]
    wrong = []
    for name, place in sorted(layout.pins.items()):
        side = next((side for pattern, side in PIN_SIDES if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name))), None)
        if side is None:
            wrong.append(f"{name} has no interface edge")
            continue
        if place is None:
            wrong.append(f"{name} is not placed")
            continue
        x, y = place
        found = min((("west", x - x0), ("east", x1 - x), ("south", y - y0), ("north", y1 - y)), key=lambda s: s[1])[0]
        if found != side:
            wrong.append(f"{name} on the {found} edge, belongs on the {side}")
        elif side == "south" and abs(x - centre) > CLOCK_PIN_SPAN:
            wrong.append(f"{name} is {x - centre:+.0f} um from scan_clk")
    for message in wrong:
        fail(f"pin {message}")
    if not wrong:
        passed(f"{len(layout.pins)} pins on their interface edges")


def check_chains(layout):
    flops = {name for name, entry in layout.components.items() if re.match(r"sky130_fd_sc_hd__se?df", entry["master"])}

    def follow(net, seen, inverted=False):
        """Scan data pins and scan outputs reached from a net, through buffers, inverters and lockups."""
        reached = []
        for inst, pin in layout.nets.get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    reached.append(("PIN", pin, inverted))
                continue
            master = layout.components.get(inst, {}).get("master", "")
            if pin == "SCD":
                reached.append((inst, pin, inverted))
            elif inst in seen or pin not in ("A", "D"):
                continue
            elif re.search(r"__(clk)?inv|__bufinv", master):
                seen.add(inst)
                output = layout.pin_net.get((inst, "Y"))
                reached += follow(output, seen, not inverted) if output else []
            elif re.search(r"__(clk)?(buf|dlygate|dlymetal|dlybuf)|__dlxtn", master):
                seen.add(inst)
                output = layout.pin_net.get((inst, "X")) or layout.pin_net.get((inst, "Q"))
                reached += follow(output, seen, inverted) if output else []
        return reached

    lengths = []
    on_chain = set()
    for chain in range(CHAINS):
        start = next((net for net, members in layout.nets.items() if ("PIN", f"scan_in[{chain}]") in members), None)
        if start is None:
            fail(f"chain {chain}: scan_in[{chain}] reaches nothing")
            lengths.append(0)
            continue
        net, count, last, ended = start, 0, None, False
        while count <= len(flops):
            reached = follow(net, set())
            if len(reached) != 1:
                fail(f"chain {chain}: after {count} flops the chain reaches {len(reached)} scan inputs")
                break
            inst, pin, inverted = reached[0]
            if inverted:
                fail(f"chain {chain} inverts ahead of {inst}")
            if inst == "PIN":
                ended = pin == f"scan_out[{chain}]"
                if not ended:
                    fail(f"chain {chain} ends at {pin}")
                break
            count += 1
            on_chain.add(inst)
            last = inst
            net = layout.pin_net.get((inst, "Q"))
            if net is None:
                fail(f"chain {chain}: {inst} has no output net")
                break
        lengths.append(count)
        if ended and last and re.search(r"stage1", last):
            fail(f"chain {chain} ends on the synchronizer first stage {last}")
    if lengths and max(lengths) - min(lengths) <= 1 and min(lengths) > 0:
        passed(f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops")
    else:
        fail(f"chain lengths {lengths} are not balanced to one flop")
    missing = flops - on_chain
    (passed if not missing else fail)(f"{len(flops) - len(missing)} of {len(flops)} scan flops on the chains")

    # Buffer tree on scan_en
    enable = next((net for net, members in layout.nets.items() if ("PIN", "scan_en") in members), None)
    if enable is None:
        fail("scan_en drives nothing")
        return
    widest, leaves, stack, visited = 0, 0, [enable], set()
    while stack:
        net = stack.pop()
        if net in visited:
            fail(f"scan_en tree loops through {net}")
            break
        visited.add(net)
        sinks = [(inst, pin) for inst, pin in layout.nets[net] if inst != "PIN" and pin not in OUTPUT_PINS]
        widest = max(widest, len(sinks))
        for inst, pin in sinks:
            master = layout.components.get(inst, {}).get("master", "")
            if re.search(r"__(clk)?buf_", master) and layout.pin_net.get((inst, "X")):
                stack.append(layout.pin_net[(inst, "X")])
            else:
                leaves += 1
    (passed if widest <= ENABLE_FANOUT else fail)(
        f"scan_en reaches {leaves} pins through buffers, widest fanout {widest} (limit {ENABLE_FANOUT})")


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def check_settings(config, pdn, layout):
    settings = read_settings(config)
    for name, value in (("MIN_ROUTING_LAYER", "met1"), ("MAX_ROUTING_LAYER", "met4")):
        (passed if settings.get(name) == value else fail)(f"{name} is {settings.get(name)}, needs {value}")
    layers = set(re.findall(r"add_pdn_stripe\b.*?-layer\s+\{?(\w+)", Path(pdn).read_text()))
    (passed if layers and layers <= SUPPLY_LAYERS else fail)(f"power grid straps on {sorted(layers)}")
    if layout.signal_layers:
        extra = layout.signal_layers - SIGNAL_LAYERS
        (passed if not extra else fail)(f"signal wires on {sorted(layout.signal_layers)}")
    if layout.supply_layers:
        extra = layout.supply_layers - SUPPLY_LAYERS
        (passed if not extra else fail)(f"supply wires on {sorted(layout.supply_layers)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed or later DEF")
    parser.add_argument("--floorplan", help="DEF of the floorplan, for its utilization")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--pdn", default="flow/pdn.tcl")
    parser.add_argument("--lef", action="append", default=[], help="LEF files with the cell and macro sizes")
    args = parser.parse_args()

    if not args.lef:
        kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref")
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/sky130hd/lef")
        args.lef = [os.path.join(platform, "sky130_fd_sc_hd_merged.lef")] + [
            os.path.join(kit, "sky130_sram_macros/lef", f"{master}.lef") for master in MACROS]
    for path in [args.layout, args.config, args.pdn] + args.lef + ([args.floorplan] if args.floorplan else []):
        if not os.path.isfile(path):
            print(f"FAIL {path} is missing")
            sys.exit(1)
    sizes = lef_sizes(args.lef)

    layout = Layout(args.layout, sizes)
    check_utilization(Layout(args.floorplan, sizes) if args.floorplan else layout, sizes)
    check_macros(layout, sizes)
    check_pins(layout)
    check_chains(layout)
    check_settings(args.config, args.pdn, layout)

    print(f"{len(failures)} failures" if failures else "floorplan and scan targets met")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
