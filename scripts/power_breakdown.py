#!/usr/bin/env python3
"""Power of a sign-off power run by unit and by kind, with the SRAM ports' activity."""

import argparse
import csv
import json
import re
import sys
import textwrap
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

CELL_PREFIX = "sky130_fd_sc_hd__"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO", "Z", "dout0", "dout1"}
CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N", "clk0", "clk1"}
SCAN_PINS = {"SCD", "SCE"}
PHYSICAL_CELLS = re.compile(r"^(fill|tapvpwrvgnd|decap|diode)")
REGISTER = re.compile(r"^(s?e?df|dl[xr])")
CLOCK_GATE = re.compile(r"^s?dlclkp")
TOLERANCE_MW = 0.01

SCAN = "scan and test logic"
TREE_TOP = "clock tree top"
PHYSICAL = "taps, fill and antenna diodes"
OTHER = "other"

# Units by instance name, first match wins
UNIT_NAMES = [
    (r"u_input_capture\.|u_sample_fifo\.|u_bclk_mux\.", "input capture and FIFO"),
    (r"u_dsp_core\.u_halfband\.", "half-band"),
    (r"u_dsp_core\.u_polyphase\.g_lane\[\d+\]\.u_interpolator\.", "coefficient interpolation"),
    (r"u_dsp_core\.u_polyphase\.g_coef_ram\[", "coefficient SRAMs"),
    (r"u_dsp_core\.u_polyphase\.", "polyphase control and lane sum"),
    (r"u_dsp_core\.g_lane\[(\d+)\]\.u_mac_lane\.", "MAC lane {}"),
    (r"u_dsp_core\.g_hist_ram\[", "history SRAMs"),
    (r"u_dsp_core\.u_ratio_loop\.", "ratio loop"),
    (r"u_dsp_core\.u_output_stage\.", "output stage and port"),
    (r"u_dsp_core\.u_regs\.|u_dsp_port\.|u_ahb_slave\.", "registers and AHB bus"),
    (r"u_dsp_clock_mux\.", "dsp clock mux"),
    (r"u_reset_|u_sync_family_|u_pulse_", "resets and synchronizers"),
    (r"scan_|u_hclk_mux\.", SCAN),
    (r"spare_", "spare cells"),
]
UNIT_NAMES = [(re.compile(pattern), unit) for pattern, unit in UNIT_NAMES]

PORT_UNITS = [
    (re.compile(r"mod_"), "output stage and port"),
    (re.compile(r"scan_"), SCAN),
    (re.compile(r"h|irq"), "registers and AHB bus"),
]

KINDS = ["clock network", "register", "combinational", "leakage", "SRAM clock pins", "SRAM fixed"]

MACRO_LABELS = [
    (re.compile(r"u_dsp_core\.g_hist_ram\[(\d+)\]"), "history {}"),
    (re.compile(r"u_dsp_core\.u_polyphase\.g_coef_ram\[(\d+)\]"), "coefficient {}"),
    (re.compile(r"u_dsp_core\.u_halfband\."), "half-band"),
]


def named_unit(name):
    for pattern, unit in UNIT_NAMES:
        match = pattern.match(name)
        if match:
            return unit.format(*match.groups())
    return None


def unit_order(unit):
    names = [unit for _, unit in UNIT_NAMES]
    lanes = re.match(r"MAC lane (\d+)", unit)
    if lanes:
        return (names.index("MAC lane {}"), int(lanes.group(1)))
    if unit in names:
        return (names.index(unit), 0)
    return (len(names) + [TREE_TOP, PHYSICAL, OTHER].index(unit), 0)


def port_unit(port):
    return next((unit for pattern, unit in PORT_UNITS if pattern.match(port)), OTHER)


def macro_label(name):
    for pattern, label in MACRO_LABELS:
        match = pattern.match(name)
        if match:
            return label.format(*match.groups())
    return name


class Cell:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.macro = not master.startswith(CELL_PREFIX)
        self.function = master if self.macro else re.sub(r"_\d+$", "", master[len(CELL_PREFIX):])
        self.register = not self.macro and bool(REGISTER.match(self.function))
        self.clock_gate = not self.macro and bool(CLOCK_GATE.match(self.function))
        self.clock = False
        self.unit = named_unit(name)
        self.traced = False
        self.inputs = []
        self.outputs = []


def read_netlist(path):
    text = Path(path).read_text()

    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        for port in names.split(","):
            port = port.strip()
            if not width:
                ports[port] = direction
                continue
            high, low = (int(bound) for bound in re.findall(r"\d+", width))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{port}[{bit}]"] = direction

    cells = {}
    instance = re.compile(r"^\s*(sky130\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\{.*?\}|\\\S+\s|[^)\s]+)\s*\)", re.S)
    for master, name, body in instance.findall(text):
        cell = Cell(name.lstrip("\\"), master)
        for pin, nets in connection.findall(body):
            nets = [net.strip().lstrip("\\") for net in nets.strip("{}").split(",")]
            side = cell.outputs if pin in OUTPUT_PINS else cell.inputs
            side.extend((pin, net) for net in nets if net)
        cells[cell.name] = cell
    if not cells:
        sys.exit(f"{path}: no cells read")
    return ports, cells


def read_activity(path):
    activity = {}
    line = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for text in Path(path).read_text().splitlines():
        match = line.match(text)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def clock_pin_energy(path):
    """Mean energy per clock edge in pJ for clk0 and clk1, and whether every when clause has it."""
    text = Path(path).read_text()
    cell = re.search(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", text).group(1)
    energies = {}
    for pin in ("clk0", "clk1"):
        start = text.index(f"pin({pin})")
        block = text[start:text.index("timing()", start)]
        values = [float(value) for value in re.findall(r'values\("([-\d.e+]+)"\)', block)]
        whens = re.findall(r'when\s*:\s*"([^"]+)"', block)
        energies[pin] = (sum(values) / len(values), len(set(values)) == 1 and len(whens) > 1)
    return cell, energies


def mask_counts(bits, masks):
    return {unit: (bits & mask).bit_count() for unit, mask in masks.items()}


def trace_clocks(ports, cells, loads, clock_ports, tree_share):
    """Mark the clock network from the clock ports and give each unnamed clock cell a unit."""
    frontier = [port for port in clock_ports if port in ports]
    clock_nets = set(frontier)
    while frontier:
        net = frontier.pop()
        for cell, pin in loads[net]:
            if cell.register or cell.macro or (cell.clock_gate and pin != "CLK"):
                continue
            cell.clock = True
            for _, out in cell.outputs:
                if out not in clock_nets:
                    clock_nets.add(out)
                    frontier.append(out)

    sink_bits = {}
    sink_units = defaultdict(int)
    for cell in cells.values():
        if cell.register or cell.macro:
            for pin, net in cell.inputs:
                if pin in CLOCK_PINS and net in clock_nets:
                    sink_bits[(cell.name, pin)] = 1 << len(sink_bits)
                    sink_units[cell.unit] |= sink_bits[(cell.name, pin)]

    below = {}

    def sinks(cell):
        if cell.name not in below:
            bits = 0
            for _, out in cell.outputs:
                for load, pin in loads[out]:
                    if load.clock:
                        bits |= sinks(load)
                    else:
                        bits |= sink_bits.get((load.name, pin), 0)
            below[cell.name] = bits
        return below[cell.name]

    # Cells that reach no clock pin carry a clock as data only. Dummy loads
    # (no output) stay in the network and take their driver's unit later.
    for cell in cells.values():
        if not cell.clock or not cell.outputs:
            continue
        bits = sinks(cell)
        if not bits:
            cell.clock = False
        elif not cell.unit:
            counts = Counter(mask_counts(bits, sink_units))
            unit, count = counts.most_common(1)[0]
            cell.unit = unit if count >= tree_share * bits.bit_count() else TREE_TOP
            cell.traced = True


def trace_data(ports, cells, loads, drivers):
    """Give each remaining cell the unit that most of its fan-out cone's endpoints belong to.

    Returns the cells where two or more units held the most endpoints; the first
    unit of the table takes them.
    """
    endpoint_bits = {}
    endpoint_units = defaultdict(int)

    def endpoint(key, unit):
        if key not in endpoint_bits:
            endpoint_bits[key] = 1 << len(endpoint_bits)
            endpoint_units[unit] |= endpoint_bits[key]
        return endpoint_bits[key]

    def stops(cell):
        return cell.register or cell.macro or cell.clock_gate or cell.clock or (cell.unit and not cell.traced)

    reached = {}

    def cone(cell):
        if cell.name not in reached:
            bits = 0
            for _, out in cell.outputs:
                if ports.get(out) == "output":
                    bits |= endpoint(("port", out), port_unit(out))
                for load, pin in loads[out]:
                    if pin in CLOCK_PINS and (load.register or load.macro):
                        continue
                    if stops(load):
                        scan = pin in SCAN_PINS
                        bits |= endpoint((load.name, scan), SCAN if scan else load.unit or OTHER)
                    else:
                        bits |= cone(load)
            reached[cell.name] = bits
        return reached[cell.name]

    unreached = []
    ties = []
    for cell in cells.values():
        if cell.unit:
            continue
        bits = cone(cell)
        if not bits:
            unreached.append(cell)
            continue
        counts = mask_counts(bits, endpoint_units)
        cell.unit = min(counts, key=lambda unit: (-counts[unit], unit_order(unit)))
        cell.traced = True
        if sorted(counts.values())[-2:].count(counts[cell.unit]) == 2:
            ties.append(cell)

    # Dummy loads and open outputs follow the cells that drive them
    for cell in unreached:
        units = Counter(drivers[net].unit for _, net in cell.inputs if net in drivers and drivers[net].unit)
        cell.unit = units.most_common(1)[0][0] if units else OTHER
        cell.traced = True
    return ties


def read_instances(path):
    rows = {}
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            rows[row["instance"]] = (row["cell"], float(row["internal_w"]) * 1e3,
                                     float(row["switching_w"]) * 1e3, float(row["leakage_w"]) * 1e3)
    return rows


def table(header, rows, align=None):
    """A reStructuredText simple table; align holds one of l or r a column."""
    align = align or ["l"] + ["r"] * (len(header) - 1)
    widths = [max(len(str(line[column])) for line in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        cells = [str(value).ljust(width) if side == "l" else str(value).rjust(width)
                 for value, width, side in zip(values, widths, align)]
        return "  ".join(cells).rstrip()

    lines = [rule, line(header), rule]
    lines.extend(line(row) for row in rows)
    lines.append(rule)
    return "\n".join(lines)


def power_corner(path):
    """The run, mode and corner of sign-off's power total, as its report states them."""
    checks = json.loads(Path(path).read_text()).get("checks", {})
    for item in checks.get("power", {}).get("items", []):
        match = re.search(r"on the (run .*)", item.get("text", ""))
        if item.get("name") == "total" and match:
            return match.group(1)
    return "its corner"


def wrap(text):
    """Fill a paragraph, and leave tables, headings and short lines as they are."""
    if len(text) <= 88 or text.startswith("="):
        return text
    return textwrap.fill(text, 88, break_on_hyphens=False)


def register_group(name):
    base, _, leaf = name.rpartition(".")
    leaf = re.sub(r"(\[\d+\])+$", "", leaf.split("$")[0])
    return f"{base}.{leaf}" if base else leaf


def pattern_group(name):
    return re.sub(r"\d+", "N", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="sign-off's per-instance power (tsv)")
    parser.add_argument("--netlist", required=True, help="final netlist that sign-off read")
    parser.add_argument("--activity", required=True, help="annotated activity (Tcl)")
    parser.add_argument("--limits", required=True, help="limits file with power.macro_mw")
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--sram-lib", nargs="+", required=True, help="typical Liberty of each SRAM")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--clock-mhz", type=float, help="dsp_clk (default: pll48_clk in design.json)")
    parser.add_argument("--frame-khz", type=float, default=192.0, help="output frame rate")
    parser.add_argument("--tree-share", type=float, default=0.9,
                        help="share of the clock pins below a clock cell that one unit must hold to own it")
    parser.add_argument("--title", default="Power by unit and kind")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    clock_ports = [clock["port"] for clock in design["clocks"]]
    if args.clock_mhz is None:
        args.clock_mhz = 1e3 / next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "pll48_clk")
    macro_mw = tomllib.loads(Path(args.limits).read_text())["power"]["macro_mw"]
    figures = json.loads(Path(args.report).read_text())["figures"]
    activity = read_activity(args.activity)
    energies = dict(clock_pin_energy(path) for path in args.sram_lib)

    # Netlist and attribution
    ports, cells = read_netlist(args.netlist)
    drivers = {}
    loads = defaultdict(list)
    for cell in cells.values():
        for _, net in cell.outputs:
            drivers[net] = cell
        for pin, net in cell.inputs:
            loads[net].append((cell, pin))

    trace_clocks(ports, cells, loads, clock_ports, args.tree_share)
    ties = trace_data(ports, cells, loads, drivers)

    # Power by unit and kind
    rows = read_instances(args.instances)
    power = defaultdict(float)
    groups = {kind: defaultdict(lambda: [0.0, 0, set()]) for kind in KINDS[:3]}
    signoff_groups = defaultdict(float)
    traced_mw = tied_mw = macro_switching = repair_mw = 0.0
    tied = {cell.name for cell in ties}
    macros = []
    for name, (master, internal, switching, leakage) in rows.items():
        cell = cells.get(name)
        if cell is None:
            function = re.sub(r"_\d+$", "", master[len(CELL_PREFIX):])
            unit = PHYSICAL if PHYSICAL_CELLS.match(function) else OTHER
            power[(unit, "combinational")] += internal + switching
            power[(unit, "leakage")] += leakage
            signoff_groups["combinational"] += internal + switching + leakage
            continue

        unit = cell.unit
        if cell.traced:
            traced_mw += internal + switching + leakage
        if name in tied:
            tied_mw += internal + switching + leakage
        power[(unit, "leakage")] += leakage

        if cell.macro:
            if master not in macro_mw:
                sys.exit(f"{args.limits}: no macro_mw for {master}")
            macros.append(cell)
            power[(unit, "SRAM clock pins")] += internal
            power[(unit, "combinational")] += switching
            power[(unit, "SRAM fixed")] += macro_mw[master]
            macro_switching += switching
            signoff_groups["macro"] += internal + switching + leakage + macro_mw[master]
            continue

        if cell.clock or cell.clock_gate:
            kind, group, signoff_group = "clock network", pattern_group(name), "clock"
        elif cell.register:
            kind, group, signoff_group = "register", register_group(name), "sequential"
        else:
            repair = not name.startswith("_") and cell.traced
            kind, signoff_group = "combinational", "combinational"
            group = f"{pattern_group(name) if repair else cell.function} ({unit})"
            repair_mw += (internal + switching) if repair else 0.0
        power[(unit, kind)] += internal + switching
        signoff_groups[signoff_group] += internal + switching + leakage
        entry = groups[kind][group]
        entry[0] += internal + switching
        entry[1] += 1
        entry[2].add(unit)

    units = sorted({unit for unit, _ in power}, key=unit_order)
    unit_totals = {unit: sum(power[(unit, kind)] for kind in KINDS) for unit in units}
    kind_totals = {kind: sum(power[(unit, kind)] for unit in units) for kind in KINDS}
    total = sum(unit_totals.values())
    difference = total - figures["power_mw"]
    passed = abs(difference) <= TOLERANCE_MW
    missing = [name for name in cells if name not in rows]

    out = [args.title, "-" * len(args.title), ""]
    source = Path(args.report).parent.name
    out.append(
        f"Figures are in mW, from sign-off's power check of {source} ({power_corner(args.report)}). "
        f"The rows and the columns add up to {total:.2f} mW, and sign-off's power_mw is "
        f"{figures['power_mw']:.2f} mW. The total check requires the two to agree within "
        f"{TOLERANCE_MW} mW and {'passed' if passed else 'FAILED'} (difference {difference:+.4f} mW).")
    out.append("")
    lines = [[unit] + [f"{power[(unit, kind)]:.2f}" for kind in KINDS] + [f"{unit_totals[unit]:.2f}"]
             for unit in units]
    lines.append(["Total"] + [f"{kind_totals[kind]:.2f}" for kind in KINDS] + [f"{total:.2f}"])
    out.append(table(["Unit"] + KINDS + ["Total"], lines))
    out.append("")

    counts = Counter("traced" if cell.traced else "named" for cell in cells.values())
    out.append(
        f"A cell whose instance name lies in a unit belongs to it. Of the {len(cells)} cells of the "
        f"netlist, {counts['named']} are placed that way and {counts['traced']} by connectivity, "
        f"and the cells placed by connectivity draw {traced_mw:.2f} mW of the total. A data cell "
        f"follows its output forward through other unnamed cells to the register, clock gate and "
        f"macro inputs and the output ports that it reaches, and takes the unit that holds most of "
        f"them. A scan input (SCD or SCE) counts for the scan and test logic. Where units tie, the "
        f"one listed first takes the cell ({len(ties)} cells, {tied_mw:.2f} mW). A clock cell takes "
        f"the unit of the register and macro clock pins below it where one unit holds at least "
        f"{args.tree_share:.0%} of them, and the clock tree top otherwise. Clock network means "
        f"every cell reached from a clock port before a register or macro clock pin, clock gates "
        f"included. The macros' switching power (their read data nets, {macro_switching:.2f} mW) "
        f"is counted as combinational. Of the combinational power, {repair_mw:.2f} mW is drawn by "
        f"cells that repair in the layout added or remapped (data cells whose name neither names "
        f"a unit nor starts with an underscore, such as rebuffer, remap and hold cells).")
    out.append("")
    if missing:
        out.append(f"Cells of the netlist without a row in the power file: {len(missing)} "
                   f"({', '.join(missing[:3])}{', ...' if len(missing) > 3 else ''}).")
        out.append("")

    out.append("Sign-off's own groups count leakage in each group and the macros' switching power "
               "as macro power. Grouped that way, the figures compare as follows.")
    out.append("")
    lines = [[group, f"{figures[group + '_power_mw']:.2f}", f"{signoff_groups[group]:.2f}"]
             for group in ("clock", "sequential", "combinational", "macro")]
    out.append(table(["Group", "Sign-off (mW)", "This report (mW)"], lines))
    out.append("")

    # SRAM ports
    title = "SRAM ports"
    out.extend([title, "-" * len(title), ""])
    cycles_per_frame = args.clock_mhz * 1e3 / args.frame_khz
    lines = []
    pin_total = selected_total = internal_total = 0.0
    for cell in sorted(macros, key=lambda cell: macro_label(cell.name)):
        for port, (pin, chip_select) in enumerate((("clk0", "csb0"), ("clk1", "csb1"))):
            try:
                density, _ = activity[f"{cell.name}.{pin}"]
                _, duty = activity[f"{cell.name}.{chip_select}"]
            except KeyError as key:
                sys.exit(f"{args.activity}: no activity for {key}")
            energy, _ = energies[cell.master][pin]
            pin_mw = energy * density * 1e-9
            selected = 1.0 - duty
            clocked = density / (2e6 * args.clock_mhz)
            selected_mw = energy * 2e6 * args.clock_mhz * selected * 1e-9
            pin_total += pin_mw
            selected_total += selected_mw
            lines.append([macro_label(cell.name), f"{port} ({'RW' if port == 0 else 'R'})",
                          f"{100 * selected:.1f}", f"{100 * clocked:.1f}", f"{selected * cycles_per_frame:.1f}",
                          f"{pin_mw:.2f}", f"{selected_mw:.2f}"])
        internal_total += rows[cell.name][1]
    lines.append(["Total", "", "", "", "", f"{pin_total:.2f}", f"{selected_total:.2f}"])
    out.append(table(["Macro", "Port", "Selected (%)", "Clocked (%)", "Accesses per frame", "Clock pin (mW)",
                      "Clocked when selected (mW)"], lines, ["l", "l", "r", "r", "r", "r", "r"]))
    out.append("")
    same = all(flag for pins in energies.values() for _, flag in pins.values())
    energy_text = " and ".join(f"{energies[master]['clk0'][0]:.2f} pJ ({master})" for master in sorted(energies))
    out.append(
        f"A port is selected in a cycle where its chip select (csb0 or csb1) is low, and its "
        f"accesses per frame are that share of the {cycles_per_frame:.1f} dsp_clk cycles of an output "
        f"frame ({args.clock_mhz:.3f} MHz, {args.frame_khz:g} kHz). The Liberty gives each clock "
        f"edge {energy_text}, "
        f"{'the same under every when clause, selected or not' if same else 'with energies that differ between when clauses'}. "
        f"That energy times the annotated clock activity gives {pin_total:.2f} mW, and sign-off "
        f"gives the macros {internal_total:.2f} mW of internal power. Clocked is the share of "
        f"cycles in which the port's clock pin has a pulse, and the last column is what "
        f"each port would draw if its clock ran in selected cycles only.")
    out.append("")

    # Largest consumers
    title = "Largest consumers"
    out.extend([title, "-" * len(title), ""])
    out.append("These are the 15 largest groups of each kind, without leakage. Registers are grouped "
               "by name without the bit index, clock cells by name with the numbers replaced by N, "
               "and other cells by cell type or repair buffer name within their unit. Every SRAM "
               "is in the table above.")
    for kind in KINDS[:3]:
        largest = sorted(groups[kind].items(), key=lambda item: -item[1][0])[:15]
        lines = [[group, str(count), next(iter(owners)) if len(owners) == 1 else f"{len(owners)} units",
                  f"{mw:.3f}"] for group, (mw, count, owners) in largest]
        out.extend(["", f"{kind[0].upper()}{kind[1:]}:", ""])
        out.append(table(["Group", "Cells", "Unit", "mW"], lines, ["l", "r", "l", "r"]))
    out.append("")
    out.append(f"Total check: {'PASS' if passed else 'FAIL'}, {total:.4f} mW against power_mw "
               f"{figures['power_mw']:.4f} mW")

    print("\n".join(wrap(line) for line in out))
    if not passed:
        sys.exit(1)


if __name__ == "__main__":
    main()
