#!/usr/bin/env python3
"""Modulator and serial input arcs of the hand-off Liberty models against a full timing run of the routed database."""

import argparse
import bisect
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

FAMILY_CLOCKS = {"f48": "pll48_clk", "f44": "pll44_clk"}
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]

# Ports whose arcs are compared, each with the clock its arcs must relate to
# (None for the family's PLL clock)
INPUT_PORTS = {"mod_ready": None, "i2s_sd*": "i2s_bclk", "i2s_lrclk": "i2s_bclk",
               "aes_sd*": "aes_bclk", "aes_lrclk": "aes_bclk"}
OUTPUT_PORTS = {"mod_sample*": None, "mod_channel*": None, "mod_valid": None}

# Boundary of the comparison: input transitions at every input, clocks included,
# and the specification's 20 fF load on every output
SLEWS = [0.0, 0.2]
OUTPUT_LOAD = 0.020

# Larger of the two, in ns
TOLERANCE_ABSOLUTE = 0.005
TOLERANCE_RELATIVE = 0.01

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.DOTALL)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def read_liberty(path):
    """The library group of a Liberty file, with its attributes and nested groups."""
    tokens = [token for token in TOKEN.findall(Path(path).read_text())
              if not token.startswith("/*") and token != "\\\n"]
    position = 0

    def statement(parent):
        nonlocal position
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            value = tokens[position + 1]
            position += 2
            while tokens[position] != ";":
                value += " " + tokens[position]
                position += 1
            parent.attributes[name] = unquote(value)
            position += 1
            return
        if tokens[position] != "(":
            raise ValueError(f"{path}: unexpected {tokens[position]!r} after {name}")
        position += 1
        arguments = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(unquote(tokens[position]))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            group = Group(name, arguments)
            position += 1
            while tokens[position] != "}":
                statement(group)
            position += 1
            parent.groups.append(group)
        else:
            parent.complex.setdefault(name, []).append(arguments)
            if position < len(tokens) and tokens[position] == ";":
                position += 1

    root = Group("file", [])
    while position < len(tokens):
        statement(root)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.split(",") if value.strip()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.arguments[0]) if group.arguments else None
        self.variables = []
        self.indices = []
        for axis in (1, 2, 3):
            variable = template.attributes.get(f"variable_{axis}") if template else None
            if variable is None:
                break
            source = group if f"index_{axis}" in group.complex else template
            self.variables.append(variable)
            self.indices.append(numbers(source.complex[f"index_{axis}"][0]))
        self.values = [numbers([row]) for row in group.complex["values"][0]]

    def at(self, point):
        """Linear interpolation, and extrapolation past the edges, at a point given by variable."""
        if not self.indices:
            return self.values[0][0]
        weights = []
        for variable, index in zip(self.variables, self.indices):
            if variable not in point:
                raise KeyError(f"no value for the table variable {variable}")
            weights.append(span(index, point[variable]))
        if len(weights) == 1:
            (low, high, fraction), = weights
            row = self.values[0]
            return row[low] + (row[high] - row[low]) * fraction
        (row_low, row_high, row_fraction), (column_low, column_high, column_fraction) = weights[:2]

        def along(row):
            return self.values[row][column_low] + \
                (self.values[row][column_high] - self.values[row][column_low]) * column_fraction
        return along(row_low) + (along(row_high) - along(row_low)) * row_fraction


def span(index, value):
    if len(index) == 1:
        return 0, 0, 0.0
    high = min(max(bisect.bisect_right(index, value), 1), len(index) - 1)
    low = high - 1
    return low, high, (value - index[low]) / (index[high] - index[low])


def model_arcs(path):
    """{(port, kind, edge, clock, clock edge, side): Table} for every check and clock arc of the cell."""
    library = read_liberty(path)
    templates = {group.arguments[0]: group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: expected one cell, found {len(cells)}")
    pins = list(cells[0].children("pin"))
    for bus in cells[0].children("bus"):
        pins += bus.children("pin")

    arcs = {}
    capacitance = {}
    for pin in pins:
        port = pin.arguments[0]
        capacitance[port] = float(pin.attributes.get("capacitance", 0.0))
        timings = pin.children("timing")
        for timing in timings:
            clock = timing.attributes.get("related_pin", "")
            kind = timing.attributes.get("timing_type", "combinational")
            match = re.fullmatch(r"(setup|hold)_(rising|falling)", kind)
            if match:
                role = match.group(1)
                clock_edge = "rise" if match.group(2) == "rising" else "fall"
                for table_kind, edge in (("rise_constraint", "rise"), ("fall_constraint", "fall")):
                    for table in timing.children(table_kind):
                        arcs[(port, role, edge, clock, clock_edge, "max" if role == "setup" else "min")] = \
                            Table(table, templates)
                continue
            match = re.fullmatch(r"(rising|falling)_edge", kind)
            if match:
                clock_edge = "rise" if match.group(1) == "rising" else "fall"
                twins = [other for other in timings if other.attributes.get("related_pin") == clock
                         and other.attributes.get("timing_type") == kind]
                early = "sdf_cond" in timing.attributes
                sides = ["min", "max"] if len(twins) == 1 else (["min"] if early else ["max"])
                for table_kind, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    for table in timing.children(table_kind):
                        for side in sides:
                            arcs[(port, "output", edge, clock, clock_edge, side)] = Table(table, templates)
                continue
            if kind in ("min_pulse_width", "minimum_period"):
                continue
            arcs[(port, kind, "", clock, "", "")] = None
    return arcs, capacitance


def matches(port, patterns):
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", r"\[\d+\]"), port) or pattern == port
               for pattern in patterns)


def reference(options, family, corner, work):
    """Reference lines of one timing run: port, check and output records, by slew."""
    work.mkdir(parents=True, exist_ok=True)
    report = (work / "reference.txt").resolve()
    log = work / "reference.log"
    report.unlink(missing_ok=True)
    environment = dict(os.environ, DATABASE=str(options.database.resolve()),
                       SPEF=str(Path(options.spef.get(corner, options.views / f"asrc_{corner}.spef")).resolve()),
                       SDC=str((options.views / f"asrc_{family}.sdc").resolve()),
                       LIBERTY_FILES=" ".join([options.cell_liberty[corner]] + options.macro_liberty),
                       INPUT_PORTS=" ".join(INPUT_PORTS), OUTPUT_PORTS=" ".join(OUTPUT_PORTS),
                       SLEWS=" ".join(str(slew) for slew in options.slews), OUTPUT_LOAD=str(options.load),
                       WORK=str(work.resolve()), REPORT=str(report))
    script = Path(__file__).resolve().with_name("compare_models.tcl")
    with open(log, "w") as stream:
        status = subprocess.run(shlex.split(options.timer) + [str(script)], env=environment,
                                stdout=stream, stderr=subprocess.STDOUT).returncode
    lines = report.read_text().splitlines() if report.exists() else []
    if status != 0 or not lines or lines[-1] != "end":
        tail = "".join(open(log).readlines()[-15:])
        raise RuntimeError(f"the timer failed for {family} at {corner} (exit {status}); end of {log}:\n{tail}")
    return lines


def reference_arcs(lines):
    """{slew: {(port, kind, edge, clock, clock edge, side): (ns, endpoint)}} and the ports seen."""
    arcs = {}
    ports = {}
    slew = None
    for line in lines:
        words = line.split()
        if words[0] == "port":
            ports[words[1]] = words[2]
        elif words[0] == "slew":
            slew = float(words[1])
            arcs[slew] = {}
        elif words[0] == "check":
            port, edge, clock, clock_edge, role, side, margin, endpoint = words[1:9]
            key = (port, role, edge, clock, clock_edge, side)
            if key not in arcs[slew] or float(margin) > arcs[slew][key][0]:
                arcs[slew][key] = (float(margin), endpoint)
        elif words[0] == "output":
            port, edge, clock, clock_edge, side, arrival, start = words[1:8]
            key = (port, "output", edge, clock, clock_edge, side)
            value = float(arrival)
            if key not in arcs[slew] or (value > arcs[slew][key][0]) == (side == "max"):
                arcs[slew][key] = (value, start)
    return arcs, ports


def compare(options, family, corner):
    """Lines of findings for one model, and whether it passed."""
    name = f"asrc_{family}_{corner}"
    model_path = options.models / f"{name}.lib"
    findings = []
    if not model_path.exists():
        return [f"{name}: no model {model_path}"], False
    model, capacitance = model_arcs(model_path)
    lines = reference(options, family, corner, options.work / name)
    measured, ports = reference_arcs(lines)
    patterns = list(INPUT_PORTS) + list(OUTPUT_PORTS)
    failed = False

    # Every compared port is in the model, with the arcs its interface needs
    for port, direction in sorted(ports.items()):
        if port not in capacitance:
            findings.append(f"{name}: {port} is not a pin of the model")
            failed = True
            continue
        table = INPUT_PORTS if direction == "input" else OUTPUT_PORTS
        clock = next(table[pattern] for pattern in table if matches(port, [pattern])) or FAMILY_CLOCKS[family]
        kinds = [("setup", "max"), ("hold", "min")] if direction == "input" else [("output", "max"), ("output", "min")]
        for kind, side in kinds:
            for edge in ("rise", "fall"):
                if (port, kind, edge, clock, "rise", side) not in model:
                    findings.append(f"{name}: {port} has no {kind} {side} arc for a {edge} against {clock}")
                    failed = True
    if len(ports) != len([port for port in capacitance if matches(port, patterns)]):
        findings.append(f"{name}: the timing run found {len(ports)} compared ports, the model has"
                        f" {len([port for port in capacitance if matches(port, patterns)])}")
        failed = True

    compared = 0
    worst = (0.0, None)
    selected = {key: table for key, table in model.items() if key[0] in ports}
    for key, table in sorted(selected.items()):
        if table is None:
            findings.append(f"{name}: {key[0]} has a {key[1]} arc against {key[3]}, which no check compares")
            failed = True
    for slew, arcs in sorted(measured.items()):
        for key in sorted(set(arcs) - set(selected)):
            findings.append(f"{name}: slew {slew}: the timing run has {format_key(key)}"
                            f" ({arcs[key][0]:.4f} ns at {arcs[key][1]}), which the model lacks")
            failed = True
        for key, table in sorted(selected.items()):
            if table is None:
                continue
            if key not in arcs:
                findings.append(f"{name}: slew {slew}: the model has {format_key(key)}, which the timing run lacks")
                failed = True
                continue
            port = key[0]
            point = {"related_pin_transition": slew, "constrained_pin_transition": slew,
                     "input_net_transition": slew,
                     "total_output_net_capacitance": options.load + capacitance[port]}
            value = table.at(point)
            expected, where = arcs[key]
            difference = value - expected
            limit = max(TOLERANCE_ABSOLUTE, TOLERANCE_RELATIVE * abs(expected))
            compared += 1
            if abs(difference) > abs(worst[0]):
                worst = (difference, key)
            if abs(difference) > limit:
                findings.append(f"{name}: slew {slew}: {format_key(key)} is {value:.4f} ns in the model and"
                                f" {expected:.4f} ns in the timing run ({where}), {difference * 1000:+.1f} ps"
                                f" against a limit of {limit * 1000:.1f} ps")
                failed = True
    parasitics = next((line.split()[1] for line in lines if line.startswith("spef ")), "?")
    summary = f"{name}: on {parasitics}, {compared} arc values at slews {' '.join(str(slew) for slew in sorted(measured))} ns"
    if worst[1]:
        summary += f", largest difference {worst[0] * 1000:+.1f} ps ({format_key(worst[1])})"
    if not compared:
        failed = True
        summary += ", nothing compared"
    return [summary] + findings, not failed


def format_key(key):
    port, kind, edge, clock, clock_edge, side = key
    if kind == "output":
        return f"{port} {edge} after {clock} {clock_edge} ({side})"
    return f"{port} {edge} {kind} to {clock} {clock_edge}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the timer")
    parser.add_argument("--database", required=True, type=Path, help="routed database")
    parser.add_argument("--views", required=True, type=Path, help="folder of the SPEF by corner and SDC by mode")
    parser.add_argument("--models", type=Path, help="folder of the Liberty models; the views folder by default")
    parser.add_argument("--cell-liberty", nargs="+", required=True, metavar="CORNER=FILE",
                        help="cell library of each corner")
    parser.add_argument("--macro-liberty", nargs="*", default=[])
    parser.add_argument("--spef", nargs="*", default=[], metavar="CORNER=FILE",
                        help="parasitics of the timing run in place of the views' own")
    parser.add_argument("--families", nargs="+", default=list(FAMILY_CLOCKS))
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--slews", nargs="+", type=float, default=SLEWS, help="input transitions, ns")
    parser.add_argument("--load", type=float, default=OUTPUT_LOAD, help="output load, pF")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--work", required=True, type=Path)
    options = parser.parse_args()

    options.models = options.models or options.views
    options.cell_liberty = dict(entry.split("=", 1) for entry in options.cell_liberty)
    options.spef = dict(entry.split("=", 1) for entry in options.spef)
    missing = [corner for corner in options.corners if corner not in options.cell_liberty]
    if missing:
        sys.exit(f"compare_models: no cell library for {' '.join(missing)}")
    if not options.database.exists():
        sys.exit(f"compare_models: no database {options.database}")

    runs = [(family, corner) for family in options.families for corner in options.corners]
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = [pool.submit(compare, options, family, corner) for family, corner in runs]
        results = []
        for future in futures:
            try:
                results.append(future.result())
            except (RuntimeError, ValueError, KeyError, IndexError) as error:
                results.append(([f"compare_models: {error}"], False))

    print(f"Model arcs against the routed database, within {TOLERANCE_ABSOLUTE * 1000:.0f} ps"
          f" or {TOLERANCE_RELATIVE * 100:.0f}%, with a {options.load * 1000:.0f} fF load")
    passed = True
    for lines, ok in results:
        print("\n".join(lines))
        passed = passed and ok
    print("MODEL COMPARE PASS" if passed else "MODEL COMPARE FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
