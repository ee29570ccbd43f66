#!/usr/bin/env python3
"""Fail on constraint, placement and supply faults in the flow's logs up to placement."""

import argparse
import re
import sys
from pathlib import Path

STAGES = [
    "1_synth", "2_1_floorplan", "2_2_floorplan_macro", "2_3_floorplan_tapcell", "2_4_floorplan_pdn",
    "3_1_place_gp_skip_io", "3_2_place_iop", "3_3_place_gp", "3_4_place_resized", "3_5_place_dp",
]
MODES = ["f48", "f44", "shift"]
LAYOUT_SECTIONS = ["placement", "macros", "supply"]
SHOWN = 10

# Ports without a delay and endpoints without a check are each held to an exception below
JUDGED_BELOW = re.compile(r"ports missing set_(input|output)_delay|unconstrained endpoints")
UNMATCHED = re.compile(r"not found|matches nothing|no objects? match", re.I)

faults = []


def fail(message):
    faults.append(message)
    print(f"FAIL {message}")


def sections(path):
    """Lines between CHECK BEGIN and CHECK END markers, by name."""
    found, current = {}, None
    for line in path.read_text(errors="replace").splitlines():
        begin = re.match(r"CHECK BEGIN (.+?)\s*$", line)
        end = re.match(r"CHECK END (.+?)\s*$", line)
        if begin:
            current = begin.group(1)
            found[current] = []
        elif end and end.group(1) == current:
            found[current + " done"] = True
            current = None
        elif current:
            found[current].append(line)
    return found


def complete(found, name, log):
    if name not in found:
        fail(f"{log}: no '{name}' report")
        return False
    if not found.get(name + " done"):
        fail(f"{log}: the '{name}' report stops early")
        return False
    return True


def check_stage_logs(folder):
    for stage in STAGES:
        path = folder / f"{stage}.log"
        if not path.is_file():
            fail(f"{path} is missing")
            continue
        text = path.read_text(errors="replace")
        if not re.search(r"^Elapsed time:", text, re.M):
            fail(f"{path} has no closing time line, so the stage did not finish")
        for line in text.splitlines():
            if line.startswith("[ERROR") or line.startswith("Error:"):
                fail(f"{stage}: {line}")
            elif re.match(r"\[WARNING|Warning:", line) and UNMATCHED.search(line):
                fail(f"{stage}: a constraint matches nothing: {line}")
            elif re.match(r"Warning: There are \d+ unconstrained endpoints", line):
                # The stages time the flow's own mode, which frees scan_en, so they
                # are only reported here; every sign-off mode is judged on the
                # placed design below.
                print(f"note {stage}: {line}")
    print(f"ok   {len(STAGES)} stage logs read")


def check_constraints(found, log, mode):
    if complete(found, f"sdc {mode}", log):
        unmatched = [line for line in found[f"sdc {mode}"] if UNMATCHED.search(line) or line.startswith("[ERROR")]
        for line in unmatched:
            fail(f"{mode}: a constraint matches nothing: {line}")
        if not unmatched:
            print(f"ok   {mode}: every constraint matches")

    if complete(found, f"setup {mode}", log):
        lines = found[f"setup {mode}"]
        warned = False
        for index, line in enumerate(lines):
            match = re.match(r"Warning: (.*)", line)
            if not match:
                continue
            if JUDGED_BELOW.search(line):
                print(f"note {mode}: {match.group(1)}")
                continue
            warned = True
            items = []
            for item in lines[index + 1:]:
                if not item.startswith(" "):
                    break
                items.append(item.strip())
            fail(f"{mode}: {match.group(1)} {' '.join(items[:SHOWN])}{' ...' if len(items) > SHOWN else ''}")
        if not warned:
            print(f"ok   {mode}: no unclocked register, loop or loose generated clock")

    for kind in ("ports", "endpoints"):
        if not complete(found, f"{kind} {mode}", log):
            continue
        groups = bounds(found[f"{kind} {mode}"])
        total = next((int(line.split()[1]) for line in found[f"{kind} {mode}"] if line.startswith("endpoints ")), len(groups))
        if total > len(groups):
            fail(f"{mode}: {total} unconstrained endpoints, more than can be looked at one by one")
        loose = [name for name, names in groups.items() if "unconstrained" in names or not names and kind == "endpoints"]
        for name in loose:
            fail(f"{mode}: {name} has a path that no constraint or exception bounds")
        if not loose and total <= len(groups):
            print(f"ok   {mode}: {len(groups)} {kind} without their own delay or check, each bounded by an exception")


def bounds(lines):
    """Path groups of the worst late paths through each listed port or endpoint."""
    groups, name = {}, None
    for line in lines:
        match = re.match(r"(?:port|endpoint) (\S+)", line)
        if match:
            name = match.group(1)
            groups[name] = []
            continue
        group = re.search(r"group (.+?)\s*$", line)
        if group and name:
            groups[name].append(group.group(1))
    return groups


def check_layout(found, log):
    for name in LAYOUT_SECTIONS:
        if not complete(found, name, log):
            continue
        lines = found[name]
        found_faults = [line.removeprefix("FAULT ") for line in lines if line.startswith(("FAULT", "[ERROR"))]
        for line in found_faults[:SHOWN]:
            fail(f"{name}: {line}")
        if len(found_faults) > SHOWN:
            fail(f"{name}: {len(found_faults) - SHOWN} more like these")
        if name == "macros" and not any(re.fullmatch(r"macros [1-9]\d*", line) for line in lines):
            fail("macros: no macro was found")
        if name == "supply":
            grids = [line.split()[1] for line in lines if line.startswith("grid ")]
            connected = [line for line in lines if "are connected" in line]
            if not grids or len(connected) != len(grids):
                fail(f"supply: {len(connected)} of {len(grids)} supply nets reported connected")
        if not found_faults:
            print(f"ok   {name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage-logs", required=True, type=Path, help="the flow's log folder")
    parser.add_argument("--checks", required=True, type=Path, help="folder of the logs CHECK_MODE.log")
    args = parser.parse_args()

    check_stage_logs(args.stage_logs)
    for mode in MODES:
        log = args.checks / f"{mode}.log"
        if not log.is_file():
            fail(f"{log} is missing")
            continue
        found = sections(log)
        check_constraints(found, log, mode)
        if mode == MODES[0]:
            check_layout(found, log)

    print(f"{len(faults)} faults" if faults else "no faults in the flow's logs")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
