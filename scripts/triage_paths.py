#!/usr/bin/env python3
"""Group the worst setup paths of timing reports by start and end unit."""

import argparse
import re
import sys
from collections import defaultdict


def split_hierarchy(name):
    """Hierarchy levels of a flat instance or pin name, brackets kept whole."""
    name = name.replace("\\", "")
    levels, depth, part = [], 0, ""
    for char in name:
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        if char == "." and depth == 0:
            levels.append(part)
            part = ""
        else:
            part += char
    levels.append(part)
    return levels


def unit_of(point, kind, depth, keep_index):
    if kind == "port":
        return "port " + re.sub(r"\[\d+\]$", "", point.replace("\\", ""))
    levels = split_hierarchy(point)[:-1]
    unit = ".".join(levels[:depth]) if levels else "asrc"
    if not keep_index:
        unit = re.sub(r"\[\d+\]", "[*]", unit)
    return unit or "asrc"


def read_paths(path):
    text = open(path).read()
    mode = re.search(r"^mode (\S+)", text, re.M)
    wns = re.search(r"^wns (\S+)", text, re.M)
    tns = re.search(r"^tns (\S+)", text, re.M)
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = re.match(r"(\S+)\s+\(([^)]*)\)", block)
        end = re.search(r"^Endpoint: (\S+)\s+\(([^)]*)\)", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        group = re.search(r"^Path Group: (\S+)", block, re.M)
        if not (start and end and slack):
            continue
        paths.append({
            "start": start.group(1),
            "start_kind": "port" if "port" in start.group(2) else "cell",
            "end": end.group(1),
            "end_kind": "port" if "port" in end.group(2) else "cell",
            "slack": float(slack.group(1)),
            "group": group.group(1) if group else "",
        })
    return (mode.group(1) if mode else path,
            float(wns.group(1)) if wns else None,
            float(tns.group(1)) if tns else None,
            paths)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="timing reports of flow/report_timing.tcl")
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels that name a unit")
    parser.add_argument("--keep-index", action="store_true", help="keep lanes and banks apart")
    parser.add_argument("--worst", type=int, default=20, help="groups to list")
    parser.add_argument("--slack", type=float, default=0.0, help="count paths below this slack")
    args = parser.parse_args()

    for report in args.reports:
        mode, wns, tns, paths = read_paths(report)
        if not paths:
            sys.exit(f"triage: no paths in {report}")
        groups = defaultdict(list)
        for path in paths:
            if path["slack"] >= args.slack or path["group"] == "asynchronous":
                continue
            key = (unit_of(path["start"], path["start_kind"], args.depth, args.keep_index),
                   unit_of(path["end"], path["end_kind"], args.depth, args.keep_index),
                   path["group"])
            groups[key].append(path)

        print(f"Mode {mode}: WNS {wns:.3f} ns, TNS {tns:.3f} ns, "
              f"{sum(len(g) for g in groups.values())} endpoints below {args.slack} ns")
        rows = sorted(groups.items(), key=lambda item: min(p["slack"] for p in item[1]))
        print(f"{'start unit':32} {'end unit':32} {'clock':12} {'paths':>6} {'worst':>8} {'tns':>9}  worst path")
        for (start, end, group), members in rows[:args.worst]:
            worst = min(members, key=lambda p: p["slack"])
            total = sum(min(p["slack"], 0.0) for p in members)
            print(f"{start:32.32} {end:32.32} {group:12.12} {len(members):6d} {worst['slack']:8.3f} {total:9.2f}"
                  f"  {worst['start']} -> {worst['end']}")
        print()


if __name__ == "__main__":
    main()
