#!/usr/bin/env python3
"""Worst slack of the ECO's paths at each corner, from the router's reports: the AES3
word clock from its pin, and the paths through each net that the ECO added. Fails on
a negative slack, and on a report that gives no slack for a section."""

import argparse
import re
import sys


def sections(path):
    """Worst slack of each section of one report, by section name"""
    worst = {}
    name = "aes_lrclk"
    found_nets = None
    with open(path) as file:
        for line in file:
            match = re.match(r"ECO nets: (\d+)", line)
            if match:
                found_nets = int(match.group(1))
            match = re.match(r"== through (\S+)", line)
            if match:
                name = match.group(1)
                worst.setdefault(name, None)
                continue
            match = re.search(r"(-?\d+\.\d+)\s+(?:slack )?\((MET|VIOLATED)\)", line)
            if match:
                slack = float(match.group(1))
                worst[name] = slack if worst.get(name) is None else min(worst[name], slack)
            if line.startswith("Error") or "[ERROR" in line:
                sys.exit(f"FAIL {path}: {line.strip()}")
    if found_nets is None or found_nets == 0:
        sys.exit(f"FAIL {path}: no ECO nets found")
    if sum(1 for key in worst if key != "aes_lrclk") != found_nets:
        sys.exit(f"FAIL {path}: {found_nets} ECO nets, but {len(worst) - 1} reported")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("setup", help="report at ss (max delay)")
    parser.add_argument("hold", help="report at ff (min delay)")
    args = parser.parse_args()

    setup = sections(args.setup)
    hold = sections(args.hold)
    status = 0
    print(f"{'Path':34}  {'Setup ss (ns)':>13}  {'Hold ff (ns)':>12}")
    for name in sorted(set(setup) | set(hold), key=lambda key: (key != "aes_lrclk", key)):
        label = "from aes_lrclk" if name == "aes_lrclk" else f"through {name}"
        values = []
        for table in (setup, hold):
            slack = table.get(name)
            if slack is None:
                status = 1
                values.append("none")
            else:
                if slack < 0:
                    status = 1
                values.append(f"{slack:+.3f}")
        print(f"{label:34}  {values[0]:>13}  {values[1]:>12}")
    print("ECO PATHS " + ("PASS" if status == 0 else "FAIL"))
    sys.exit(status)


if __name__ == "__main__":
    main()
