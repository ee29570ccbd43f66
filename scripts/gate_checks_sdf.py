#!/usr/bin/env python3
"""Copy an SDF of the routed layout with only the clock gates' and macros' timing checks."""

import argparse
import re
import sys

CHECKS = ("SETUP", "HOLD", "SETUPHOLD", "RECOVERY", "REMOVAL", "RECREM", "WIDTH", "PERIOD", "SKEW", "NOCHANGE")
VALUE = re.compile(r"\((-?[0-9.]*(?::-?[0-9.]*){0,2})\)")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+$")
STANDARD_CELL = re.compile(r"sky130_fd_sc_hd__")


def fail(message):
    print(f"gate_checks_sdf.py: {message}", file=sys.stderr)
    sys.exit(1)


def read_overrides(path):
    """Lines of INSTANCE FROM TO RISE FALL; '#' starts a comment."""
    overrides = {}
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 5:
            fail(f"{path}:{number}: expected INSTANCE FROM TO RISE FALL")
        instance, source, target, rise, fall = words
        overrides[(instance, source, target)] = (float(rise), float(fall))
    return overrides


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdf", help="SDF of the whole layout")
    parser.add_argument("out", help="SDF to write")
    parser.add_argument("--override", help="file of IOPATH delays to replace, for a bad case")
    options = parser.parse_args()

    overrides = read_overrides(options.override) if options.override else {}
    applied = set()
    celltype = None
    instance = None
    in_checks = False
    kept = zeroed = 0

    # The flops and latches take their data from other clocks or from the
    # bench, where a violation is the synchronizers' business and their own
    # paths are timed at sign-off. Their notifiers would otherwise turn
    # crossings unknown and stop the mux. Limits go to zero rather than out,
    # since the cell models check widths of their own without an SDF entry.
    with open(options.sdf) as source, open(options.out, "w") as out:
        for number, line in enumerate(source, 1):
            text = line.strip()
            match = re.match(r'\(CELLTYPE "([^"]+)"\)', text)
            if match:
                celltype = match.group(1)
                instance = None
            match = re.match(r"\(INSTANCE\s*(\S*)\)", text)
            if match:
                instance = match.group(1).replace("\\", "")
            if text.startswith("(TIMINGCHECK"):
                in_checks = True
            elif in_checks and text == ")":
                in_checks = False
            elif in_checks:
                keyword = re.match(r"\((\w+)", text)
                if not keyword or keyword.group(1) not in CHECKS or not VALUE.search(text):
                    fail(f"{options.sdf}:{number}: unread timing check: {text[:80]}")
                if STANDARD_CELL.match(celltype) and not CLOCK_GATE.match(celltype):
                    line = VALUE.sub("(0)", line)
                    zeroed += 1
                else:
                    kept += 1
            elif text.startswith("(IOPATH") and instance is not None:
                words = text.split()
                key = (instance, words[1], words[2])
                if key in overrides:
                    rise, fall = overrides[key]
                    line = f"    (IOPATH {words[1]} {words[2]} ({rise:.4f}::{rise:.4f}) ({fall:.4f}::{fall:.4f}))\n"
                    applied.add(key)
            out.write(line)

    missing = set(overrides) - applied
    if missing:
        fail(f"no IOPATH row for {', '.join(' '.join(key) for key in sorted(missing))}")
    if kept == 0:
        fail("no clock gate or macro kept a timing check")
    print(f"gate_checks_sdf.py: {kept} checks kept on clock gates and macros, {zeroed} set to zero, "
          f"{len(applied)} delays replaced")


if __name__ == "__main__":
    main()
