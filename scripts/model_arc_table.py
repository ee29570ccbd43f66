#!/usr/bin/env python3
"""Worst arc of each port group in every timing model of a views folder, for the
table in the integration notes (section Timing models)."""

import argparse
import re
import sys
from pathlib import Path

from compare_models import model_arcs

FAMILIES = ("f48", "f44")
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
SERIAL = re.compile(r"(i2s|aes)_(sd|lrclk)")
OUTPUTS = re.compile(r"mod_(sample|channel|valid)")


def value(table, slew, load):
    point = {variable: load if "capacitance" in variable else slew for variable in table.variables}
    return table.at(point)


def worst_arcs(path, slew, load):
    arcs, capacitance = model_arcs(path)
    groups = {name: [] for name in ("ready_setup", "ready_hold", "late", "early", "serial_setup", "serial_hold")}
    for (port, kind, _edge, _clock, _clock_edge, side), table in arcs.items():
        if table is None:
            continue
        if port == "mod_ready" and kind in ("setup", "hold"):
            groups[f"ready_{kind}"].append(value(table, slew, 0.0))
        elif SERIAL.match(port) and kind in ("setup", "hold"):
            groups[f"serial_{kind}"].append(value(table, slew, 0.0))
        elif kind == "output" and OUTPUTS.match(port):
            groups["late" if side == "max" else "early"].append(value(table, slew, load + capacitance[port]))
    for name, values in groups.items():
        if not values:
            raise ValueError(f"{path}: no arc in group {name}")
    return [max(groups["ready_setup"]), max(groups["ready_hold"]), max(groups["late"]), min(groups["early"]),
            max(groups["serial_setup"]), max(groups["serial_hold"])]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", type=Path, help="folder with asrc_FAMILY_CORNER.lib")
    parser.add_argument("--slew", type=float, default=0.2, help="input and clock transition, ns")
    parser.add_argument("--load", type=float, default=0.02, help="output load beside the pin's own, pF")
    options = parser.parse_args()

    rows = []
    for family in FAMILIES:
        for corner in CORNERS:
            path = options.views / f"asrc_{family}_{corner}.lib"
            if not path.is_file():
                sys.exit(f"model_arc_table: no model {path}")
            rows.append((family, corner, worst_arcs(path, options.slew, options.load)))

    rule = "======  ==============  " + "  ".join(["========="] * 2 + ["=========="] * 2 + ["========="] * 2)
    widths = (9, 9, 10, 10, 9, 9)
    print(rule)
    print("Family  Corner          mod_ready  mod_ready  Outputs,    Outputs,    Serial     Serial")
    print("                        setup, ns  hold, ns   late, ns    early, ns   setup, ns  hold, ns")
    print(rule)
    for family, corner, values in rows:
        cells = "  ".join(f"{number:<{width}.3f}" for number, width in zip(values, widths))
        print(f"{family.upper():<6}  {corner:<14}  {cells}".rstrip())
    print(rule)

if __name__ == "__main__":
    main()
