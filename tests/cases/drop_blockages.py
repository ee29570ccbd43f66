#!/usr/bin/env python3
"""Copy a DEF without the soft placement blockages that contain the given points."""

import argparse
import re
import sys
from pathlib import Path

BLOCKAGE = re.compile(r"^\s*-\s+PLACEMENT\s+\+\s+SOFT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                      r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;\n", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--at", nargs=2, type=float, action="append", required=True, metavar=("X", "Y"),
                        help="a point in um inside a blockage to drop")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.layout).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit(f"drop_blockages: {args.layout} has no UNITS line")
    units = int(units.group(1))

    # Blockages that hold each point, macro halos aside
    dropped = []
    for x, y in args.at:
        hits = [match for match in BLOCKAGE.finditer(text)
                if int(match.group(1)) < x * units < int(match.group(3))
                and int(match.group(2)) < y * units < int(match.group(4))]
        if not hits:
            sys.exit(f"drop_blockages: no soft placement blockage contains ({x}, {y}) in {args.layout}")
        dropped += [match.span() for match in hits if match.span() not in dropped]

    for start, end in sorted(dropped, reverse=True):
        text = text[:start] + text[end:]
    count = re.search(r"^BLOCKAGES (\d+) ;", text, re.M)
    text = text[:count.start(1)] + str(int(count.group(1)) - len(dropped)) + text[count.end(1):]
    Path(args.out).write_text(text)
    print(f"{len(dropped)} blockages dropped")


if __name__ == "__main__":
    main()
