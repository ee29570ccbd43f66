#!/usr/bin/env python3
"""Outline and SRAM placement of asrc, derived from the synthesized netlist."""

import argparse
import math
import re
import sys
from pathlib import Path

UTILIZATION = 0.46
ASPECT = 1.5
MARGIN = 20.0
SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72

# Checkerboard taps every 14 um: one tap cell (0.46 x 2.72) per 28 um of row
TAP_SHARE = SITE_WIDTH / 28.0

# Clearances: met4 buses on the north and south edges, met3 pins on the sides
BUS_CLEARANCE = 60.0
SIDE_CLEARANCE = 30.0

# Each row holds two history banks on the west and two coefficient banks on the
# east, flush with the core's west and east edges. The channels between them
# take what the row's width leaves, in these shares (specification, section
# Floorplan, from the nets that crossed release 2.0's channels)
CHANNEL_SHARES = {"history": 0.2, "middle": 0.45, "coefficient": 0.35}

# Band under hb_ram, over the south history row, for the bit-clock mux and the
# input side. The FIFO hands the half-band a whole frame (192 bits) at once, and
# with the input side in a strip west of hb_ram those wires went round it and
# overflowed the strip (run A1 of the run record "Floorplan of release 3.0").
INPUT_BAND = 260.0

# Top edges of the macros sit this far above a multiple of the pitch, where SRAMs routed
EDGE_PITCH = 6.9
EDGE_OFFSET = 0.8

# Channels narrower than this between two banks of a row are kept free of cells.
# The middle channel (116 um) is among them: the 140 nets that size it crossed
# release 2.0's blocked 89.7 um channel, and logic placed in it adds to every turn
# at its mouths (design review F3-3).
CHANNEL_BLOCKAGE = 120.0

# Band-side corners of the macros where channel wires turn beside side pins
CORNER_KEEPOUT = 20.0

# A met3 track must cross each side pin of a macro at least this far inside the
# pin (0.38 um high). The 6.9 um pattern is ten met3 pitches and 0.1 um, so its
# steps reach the tracks at some positions only.
MET3_OFFSET = 0.34
MET3_PITCH = 0.68
TRACK_MARGIN = 0.05

COEFFICIENT = "sky130_sram_2kbyte_1rw1r_32x512_8"
HISTORY = "sky130_sram_1kbyte_1rw1r_32x256_8"
HALFBAND = COEFFICIENT

# Instance name patterns, matched against the flat hierarchical name
COEFFICIENT_NAME = "coef"
HISTORY_NAME = "hist"
HALFBAND_NAME = "hb_ram"

SCAN_EXCLUDED = "u_dsp_clock_mux"


def lef_size(lef, macro):
    text = Path(lef).read_text()
    match = re.search(rf"MACRO {macro}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        sys.exit(f"floorplan: {macro} has no SIZE in {lef}")
    return float(match.group(1)), float(match.group(2))


def lef_side_pins(lef, macro):
    """Lower and upper edges of the macro's met3 pins on its west and east sides, in R0."""
    text = Path(lef).read_text()
    found = re.search(rf"MACRO {macro}\b(.*?)END\s+{macro}\b", text, re.S)
    if not found:
        sys.exit(f"floorplan: no macro {macro} in {lef}")
    body = found.group(1)
    width = float(re.search(r"SIZE\s+([\d.]+)", body).group(1))
    pins = []
    for name, pin_body in re.findall(r"\n\s*PIN (\S+)(.*?)END \1", body, re.S):
        for x0, y0, x1, y1 in re.findall(r"LAYER met3\s*;\s*RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", pin_body):
            if float(x0) < 1.0 or float(x1) > width - 1.0:
                pins.append((float(y0), float(y1)))
    if not pins:
        sys.exit(f"floorplan: {macro} has no met3 side pins in {lef}")
    return pins


def on_tracks(y, height, pins, orient):
    """Whether a met3 track crosses every side pin of a macro placed at y."""
    for low, high in pins:
        if orient == "MX":
            low, high = height - high, height - low
        track = MET3_OFFSET + MET3_PITCH * math.ceil((y + low + TRACK_MARGIN - MET3_OFFSET) / MET3_PITCH)
        if track > y + high - TRACK_MARGIN:
            return False
    return True


def track_top(top, height, pins, orient, steps):
    """The first top edge, from the given one in the given steps of the 6.9 um
    pattern, where met3 tracks cross the side pins."""
    for step in steps:
        candidate = round(top + step * EDGE_PITCH, 3)
        if on_tracks(round(candidate - height, 3), height, pins, orient):
            return candidate
    sys.exit(f"floorplan: no top edge near {top} puts met3 tracks across the side pins")


def liberty_areas(path):
    areas = {}
    cell = None
    for line in Path(path).read_text().splitlines():
        found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if found:
            cell = found.group(1)
            continue
        found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
        if found and cell and cell not in areas:
            areas[cell] = float(found.group(1))
    return areas


def netlist_cells(path):
    """Master and instance name of every cell instance in a flat netlist."""
    text = Path(path).read_text()
    body = text.split("endmodule")[0]
    pattern = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    return [(m.group(1), m.group(2).lstrip("\\")) for m in pattern.finditer(body)]


def scan_twin(master):
    match = re.match(r"(sky130_fd_sc_hd__)(e?df\w+)$", master)
    return match.group(1) + "s" + match.group(2) if match else None


def die_area_goal(paths):
    """The smallest die_area_um2 goal of the given sign-off files."""
    goals = []
    for path in paths:
        goals += [float(value) for value in re.findall(r'figure\s*=\s*"die_area_um2"\s*\nmax\s*=\s*([\d.]+)', Path(path).read_text())]
    if not goals:
        sys.exit(f"floorplan: no die_area_um2 goal in {' '.join(paths)}")
    return min(goals)


def snap(value, step, mode="nearest"):
    count = value / step
    count = {"down": math.floor, "up": math.ceil}.get(mode, round)(count + (1e-9 if mode == "down" else 0))
    return round(count * step, 4)


def top_edge(top, mode):
    """Top edge moved onto the 6.9 um pattern, up or down."""
    steps = (top - EDGE_OFFSET) / EDGE_PITCH
    steps = math.floor(steps) if mode == "down" else math.ceil(steps)
    return round(steps * EDGE_PITCH + EDGE_OFFSET, 3)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, help="standard cell Liberty with the areas")
    parser.add_argument("--coefficient-lef", required=True)
    parser.add_argument("--history-lef", required=True)
    parser.add_argument("--outline", required=True, help="make include to write")
    parser.add_argument("--macros", required=True, help="Tcl to write")
    parser.add_argument("--limits", required=True, nargs="+", help="sign-off files with the die-area goals")
    args = parser.parse_args()

    areas = liberty_areas(args.liberty)
    coefficient_w, coefficient_h = lef_size(args.coefficient_lef, COEFFICIENT)
    history_w, history_h = lef_size(args.history_lef, HISTORY)
    halfband_w, halfband_h = coefficient_w, coefficient_h

    # Cell area after the scan swap
    cell_area = 0.0
    cell_count = 0
    swapped = 0
    macro_area = 0.0
    macros = {COEFFICIENT: 0, HISTORY: 0}
    for master, name in netlist_cells(args.netlist):
        if master in macros:
            macros[master] += 1
            macro_area += coefficient_w * coefficient_h if master == COEFFICIENT else history_w * history_h
            continue
        if master not in areas:
            sys.exit(f"floorplan: no Liberty area for {master}")
        twin = scan_twin(master)
        if twin and SCAN_EXCLUDED not in name:
            master = twin
            swapped += 1
        cell_area += areas[master]
        cell_count += 1
    if macros != {COEFFICIENT: 5, HISTORY: 4}:
        sys.exit(f"floorplan: expected five 32x512 and four 32x256 macros, found {macros}")

    # Core from the utilization rule: cells, macros and taps fill 46% of it, and the
    # taps take a fixed share of the area that the macros leave free
    core_target = (cell_area + macro_area * (1 - TAP_SHARE)) / (UTILIZATION - TAP_SHARE)

    # The die from the utilization rule, and no larger than the die-area goal
    die_h = (2 * MARGIN * (ASPECT + 1) + math.sqrt((2 * MARGIN * (ASPECT + 1)) ** 2
             - 4 * ASPECT * (4 * MARGIN * MARGIN - core_target))) / (2 * ASPECT)
    die_h = snap(die_h, 0.01, "up")
    goal = die_area_goal(args.limits)
    if die_h * die_h * ASPECT > goal:
        die_h = snap(math.sqrt(goal / ASPECT), 0.01, "down")
    die_w = snap(die_h * ASPECT, 0.01, "down")
    rows = math.floor((die_h - 2 * MARGIN) / ROW_HEIGHT)
    sites = math.floor((die_w - 2 * MARGIN) / SITE_WIDTH)
    core_w = round(sites * SITE_WIDTH, 3)
    core_h = round(rows * ROW_HEIGHT, 3)
    core_x = snap((die_w - core_w) / 2, SITE_WIDTH, "down")
    core_y = snap((die_h - core_h) / 2, ROW_HEIGHT, "down")
    core_area = core_w * core_h
    taps = (core_area - macro_area) * TAP_SHARE
    utilization = (cell_area + taps + macro_area) / core_area

    # Columns from west to east: history banks 0 and 1 over 2 and 3, then
    # coefficient banks 0 and 1 over 2 and 3, with the channels between them
    spare = core_w - 2 * history_w - 2 * coefficient_w
    channels = {name: snap(spare * share, SITE_WIDTH, "down") for name, share in CHANNEL_SHARES.items()}
    channels["middle"] = round(spare - channels["history"] - channels["coefficient"], 3)
    for name, width in channels.items():
        if width < SIDE_CLEARANCE:
            sys.exit(f"floorplan: the {name} channel of {width:.1f} um is too narrow")
    columns = [core_x]
    columns.append(columns[-1] + history_w + channels["history"])
    columns.append(columns[-1] + history_w + channels["middle"])
    columns.append(core_x + core_w - coefficient_w)
    columns = [snap(x, SITE_WIDTH, "down") for x in columns]

    # North row: the history banks mirrored, so that their R ports face the lanes
    # on the south edge, and the coefficient banks in R0 with their RW ports there.
    # South row: the same facing north, history banks in R0, coefficient banks
    # mirrored. Both rows leave the bus clearance to the core's edge, and a macro
    # moves away from the edge in steps of the pattern until met3 tracks cross its
    # side pins.
    history_pins = lef_side_pins(args.history_lef, HISTORY)
    coefficient_pins = lef_side_pins(args.coefficient_lef, COEFFICIENT)
    away = range(7)
    north_edge = top_edge(core_y + core_h - BUS_CLEARANCE, "down")
    history_north_top = track_top(north_edge, history_h, history_pins, "MX", [-step for step in away])
    coefficient_north_top = track_top(north_edge, coefficient_h, coefficient_pins, "R0", [-step for step in away])
    history_south_top = track_top(top_edge(core_y + BUS_CLEARANCE + history_h, "up"), history_h, history_pins, "R0", away)
    coefficient_south_top = track_top(top_edge(core_y + BUS_CLEARANCE + coefficient_h, "up"),
                                      coefficient_h, coefficient_pins, "MX", away)
    placements = [
        ("history", 0, HISTORY, columns[0], round(history_north_top - history_h, 3), "MX"),
        ("history", 1, HISTORY, columns[1], round(history_north_top - history_h, 3), "MX"),
        ("history", 2, HISTORY, columns[0], round(history_south_top - history_h, 3), "R0"),
        ("history", 3, HISTORY, columns[1], round(history_south_top - history_h, 3), "R0"),
        ("coefficient", 0, COEFFICIENT, columns[2], round(coefficient_north_top - coefficient_h, 3), "R0"),
        ("coefficient", 1, COEFFICIENT, columns[3], round(coefficient_north_top - coefficient_h, 3), "R0"),
        ("coefficient", 2, COEFFICIENT, columns[2], round(coefficient_south_top - coefficient_h, 3), "MX"),
        ("coefficient", 3, COEFFICIENT, columns[3], round(coefficient_south_top - coefficient_h, 3), "MX"),
    ]

    # hb_ram flush with the west edge, between the history rows, over the input band
    gap_bottom = history_south_top
    gap_top = history_north_top - history_h
    halfband_top = track_top(top_edge(gap_bottom + INPUT_BAND + halfband_h, "down"), halfband_h,
                             coefficient_pins, "R0", [0, -1, 1, -2, 2, -3, 3])
    halfband_x = core_x
    placements.append(("halfband", 0, HALFBAND, halfband_x, round(halfband_top - halfband_h, 3), "R0"))
    for below, above in ((gap_bottom, halfband_top - halfband_h), (halfband_top, gap_top)):
        if above - below < BUS_CLEARANCE:
            sys.exit(f"floorplan: hb_ram leaves {above - below:.1f} um to a history row")
    band = (coefficient_south_top, coefficient_north_top - coefficient_h)

    # Channels narrower than the blockage width between two banks of a row are kept free of cells
    sizes = {HISTORY: (history_w, history_h), COEFFICIENT: (coefficient_w, coefficient_h)}
    boxes = sorted((x, y, x + sizes[master][0], y + sizes[master][1])
                   for role, _, master, x, y, _ in placements if role != "halfband")
    blockages = []
    for left in boxes:
        for right in boxes:
            bottom, top = max(left[1], right[1]), min(left[3], right[3])
            if top > bottom and 0 < right[0] - left[2] < CHANNEL_BLOCKAGE:
                blockages.append((left[2], bottom, right[0], top))

    # The band-side corners of the rows and hb_ram's east corners, where channel
    # wires turn into the band beside the macros' side pins, are kept free of cells
    # too. Release 2.0's global-route overflow sat at two such corners.
    corners = []
    for role, _, master, x, y, orient in placements:
        width, height = sizes[master]
        if role == "halfband":
            corners += [(x + width, y, -1), (x + width, y + height, 1)]
        elif y > core_y + core_h / 2:
            corners += [(x, y, -1), (x + width, y, -1)]
        else:
            corners += [(x, y + height, 1), (x + width, y + height, 1)]
    for x, y, side in corners:
        box = (max(x - CORNER_KEEPOUT, core_x), min(y, y + side * CORNER_KEEPOUT),
               min(x + CORNER_KEEPOUT, core_x + core_w), max(y, y + side * CORNER_KEEPOUT))
        blockages.append(tuple(round(value, 3) for value in box))

    # Clock pins under the middle channel, input pins on the west edge of the input band
    clock_pin_x = snap(columns[1] + history_w + channels["middle"] / 2, SITE_WIDTH)
    input_low = gap_bottom + 20.0
    input_high = halfband_top - halfband_h - 20.0

    print(f"cells {cell_count}, {swapped} to scan flops, area {cell_area:.0f} um2; macros {macro_area:.0f} um2")
    print(f"die {die_w} x {die_h} um ({die_w * die_h:.0f} um2), core {core_w} x {core_h} um at "
          f"({core_x}, {core_y}), utilization {100 * utilization:.1f}% with {taps:.0f} um2 of taps")
    print("channels " + ", ".join(f"{name} {width:.2f} um" for name, width in channels.items())
          + f"; lane band {band[1] - band[0]:.1f} um high")

    write_outline(args.outline, die_w, die_h, core_x, core_y, core_w, core_h, cell_area, utilization,
                  clock_pin_x, input_low, input_high)
    write_macros(args.macros, placements, blockages, cell_area, utilization)


def write_text(path, text):
    """Leave an unchanged file alone, so that make does not redo the floorplan."""
    target = Path(path)
    if not target.exists() or target.read_text() != text:
        target.write_text(text)


def write_outline(path, die_w, die_h, core_x, core_y, core_w, core_h, cell_area, utilization,
                  clock_pin_x, input_low, input_high):
    text = f"""# Generated by flow/floorplan.py from the synthesized netlist; do not edit.
# Cells after the scan swap {cell_area:.0f} um2, utilization {100 * utilization:.1f}% with taps and macros

export DIE_AREA = 0 0 {die_w} {die_h}
export CORE_AREA = {core_x} {core_y} {round(core_x + core_w, 3)} {round(core_y + core_h, 3)}

# Clock pins under the middle channel, serial inputs at the input band
export CLOCK_PIN_X = {clock_pin_x}
export INPUT_PIN_SPAN = {input_low:.2f} {input_high:.2f}
"""
    write_text(path, text)


def write_macros(path, placements, blockages, cell_area, utilization):
    lines = [
        "# Generated by flow/floorplan.py from the synthesized netlist; do not edit.",
        f"# Cells after the scan swap {cell_area:.0f} um2, utilization {100 * utilization:.1f}% with taps and macros",
        "",
        "# Each macro is found by its master and by a part of its hierarchical name, and the bank",
        "# number is the last number in that name.",
        "proc find_macro { master part bank } {",
        "  set found {}",
        "  foreach inst [[ord::get_db_block] getInsts] {",
        "    set name [$inst getName]",
        "    if { [[$inst getMaster] getName] ne $master || [string first $part $name] < 0 } { continue }",
        "    if { $bank ne \"\" && [lindex [regexp -all -inline {\\d+} $name] end] != $bank } { continue }",
        "    lappend found $inst",
        "  }",
        "  if { [llength $found] != 1 } {",
        "    utl::error FLW 1 \"$master $part $bank: [llength $found] instances match\"",
        "  }",
        "  return [lindex $found 0]",
        "}",
        "",
        "proc place_sram { inst x y orient } {",
        "  $inst setOrient $orient",
        "  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]",
        "  $inst setPlacementStatus FIRM",
        "}",
        "",
        "proc soft_blockage { x0 y0 x1 y1 } {",
        "  set box [lmap value [list $x0 $y0 $x1 $y1] { ord::microns_to_dbu $value }]",
        "  [odb::dbBlockage_create [ord::get_db_block] {*}$box] setSoft",
        "}",
    ]
    parts = {"coefficient": COEFFICIENT_NAME, "history": HISTORY_NAME, "halfband": HALFBAND_NAME}
    labels = {"coefficient": "Coefficient banks", "history": "History banks", "halfband": "Half-band histories"}
    seen = set()
    for role, bank, master, x, y, orient in placements:
        if role not in seen:
            lines += ["", f"# {labels[role]}"]
            seen.add(role)
        number = bank if role != "halfband" else '""'
        lines.append(f"place_sram [find_macro {master} {parts[role]} {number}] {x} {y} {orient}")
    lines += ["", "# Soft blockages over the channels"]
    for box in blockages:
        lines.append("soft_blockage " + " ".join(f"{value:.3f}" for value in box))
    write_text(path, "\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
