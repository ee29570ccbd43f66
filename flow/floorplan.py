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

# The channel between coefficient banks 1 and 2 carries the AHB slave's traffic
# to the register block and the R port data of both banks, about five times what
# each outer channel carries (the R port data of one bank and a half), so the
# outer channels keep a fixed width and the centre one gets the rest of the row
OUTER_CHANNEL = 36.0
MIN_CENTRE_CHANNEL = 60.0

# The gap between hb_ram and the history row carries hb_ram's R port data, the
# half-band's writes into the history banks' south edges and its addresses to
# hb_ram's west pins, beside the sample FIFO's read side
HALFBAND_GAP = 95.0

# Least height of the lane band between the coefficient and history rows
LANE_BAND = 200.0

# Top edges of the macros sit this far above a multiple of the pitch, where SRAMs routed
EDGE_PITCH = 6.9
EDGE_OFFSET = 0.8

# Channels narrower than this between two macros, or a macro and the core edge, are kept free of cells
CHANNEL_BLOCKAGE = 100.0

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


def die_area_goal(path):
    match = re.search(r'figure\s*=\s*"die_area_um2"\s*\nmax\s*=\s*([\d.]+)', Path(path).read_text())
    if not match:
        sys.exit(f"floorplan: no die_area_um2 goal in {path}")
    return float(match.group(1))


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
    parser.add_argument("--limits", required=True, help="locked limits with the die-area goal")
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

    # The macro rows and their clearances must fit that die
    side_gap = SIDE_CLEARANCE + SITE_WIDTH
    row_width = 4 * coefficient_w + 2 * OUTER_CHANNEL + MIN_CENTRE_CHANNEL
    stack_height = 3 * BUS_CLEARANCE + HALFBAND_GAP + coefficient_h + history_h + halfband_h + LANE_BAND
    if die_h * ASPECT - 2 * MARGIN < row_width or die_h - 2 * MARGIN < stack_height:
        sys.exit(f"floorplan: the macro rows do not fit a die {die_h} um high")
    die_w = round(die_h * ASPECT, 3)
    rows = math.floor((die_h - 2 * MARGIN) / ROW_HEIGHT)
    sites = math.floor((die_w - 2 * MARGIN) / SITE_WIDTH)
    core_w = round(sites * SITE_WIDTH, 3)
    core_h = round(rows * ROW_HEIGHT, 3)
    core_x = snap((die_w - core_w) / 2, SITE_WIDTH, "down")
    core_y = snap((die_h - core_h) / 2, ROW_HEIGHT, "down")
    core_area = core_w * core_h
    taps = (core_area - macro_area) * TAP_SHARE
    utilization = (cell_area + taps + macro_area) / core_area

    # Coefficient row across the north in R0, so that the RW port (data in and out,
    # address and mask, 78 pins) faces the lanes and only the R port's 34 pins face
    # the north channel. Mirrored, the RW pins had to pass the channels between the
    # banks, and global routing could not finish there.
    # The outer banks stand flush with the core's edges
    centre_channel = core_w - 4 * coefficient_w - 2 * OUTER_CHANNEL
    if centre_channel < MIN_CENTRE_CHANNEL:
        sys.exit(f"floorplan: a centre channel of {centre_channel:.1f} um is too narrow")
    channels = [OUTER_CHANNEL, centre_channel, OUTER_CHANNEL]
    coefficient_top = top_edge(core_y + core_h - BUS_CLEARANCE, "down")
    coefficient_y = round(coefficient_top - coefficient_h, 3)
    placements = []
    for bank in range(4):
        x = core_x + bank * coefficient_w + sum(channels[:bank])
        if bank == 3:
            x = core_x + core_w - coefficient_w
        placements.append(("coefficient", bank, COEFFICIENT, snap(x, SITE_WIDTH, "down" if bank == 3 else "nearest"), coefficient_y, "R0"))

    # Half-band memory in the south band, west of the clock muxes
    halfband_top = top_edge(core_y + BUS_CLEARANCE + halfband_h, "up")
    halfband_y = round(halfband_top - halfband_h, 3)
    halfband_x = snap(core_x + 0.3 * core_w - halfband_w / 2, SITE_WIDTH)
    placements.append(("halfband", 0, HALFBAND, halfband_x, halfband_y, "R0"))

    # History row under the lanes, R ports on the north edge
    history_top = top_edge(halfband_top + HALFBAND_GAP + history_h, "up")
    history_y = round(history_top - history_h, 3)
    for bank in range(4):
        centre = placements[bank][3] + coefficient_w / 2
        placements.append(("history", bank, HISTORY, snap(centre - history_w / 2, SITE_WIDTH), history_y, "R0"))

    lane_band = coefficient_y - history_top
    if lane_band < LANE_BAND:
        sys.exit(f"floorplan: lane band of {lane_band:.1f} um is too low")

    # Channels between macros, and between a macro and the core edge
    blockages = []
    edges = [core_x] + [p[3] for p in placements[:4]] + [core_x + core_w]
    for index in range(5):
        left = edges[index] + (coefficient_w if index > 0 else 0)
        right = edges[index + 1]
        if 0.5 < right - left < CHANNEL_BLOCKAGE:
            blockages.append((left, coefficient_y, right, coefficient_top))
    blockages.append((halfband_x, halfband_top, halfband_x + halfband_w, history_y))


    print(f"cells {cell_count}, {swapped} to scan flops, area {cell_area:.0f} um2; macros {macro_area:.0f} um2")
    print(f"die {die_w} x {die_h} um ({die_w * die_h:.0f} um2), core {core_w} x {core_h} um at "
          f"({core_x}, {core_y}), utilization {100 * utilization:.1f}% with {taps:.0f} um2 of taps, "
          f"centre channel {centre_channel:.1f} um")

    write_outline(args.outline, die_w, die_h, core_x, core_y, core_w, core_h, cell_area, utilization)
    write_macros(args.macros, placements, blockages, cell_area, utilization)


def write_text(path, text):
    """Leave an unchanged file alone, so that make does not redo the floorplan."""
    target = Path(path)
    if not target.exists() or target.read_text() != text:
        target.write_text(text)


def write_outline(path, die_w, die_h, core_x, core_y, core_w, core_h, cell_area, utilization):
    text = f"""# Generated by flow/floorplan.py from the synthesized netlist; do not edit.
# Cells after the scan swap {cell_area:.0f} um2, utilization {100 * utilization:.1f}% with taps and macros

export DIE_AREA = 0 0 {die_w} {die_h}
export CORE_AREA = {core_x} {core_y} {round(core_x + core_w, 3)} {round(core_y + core_h, 3)}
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
