#!/usr/bin/env python3
"""Count the components of a placed or routed DEF by kind."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

CELL_PREFIX = "sky130_fd_sc_hd__"

# The first pattern that matches a component's master or name gives its kind
KINDS = [
    ("spare ties", lambda name, cell: name.startswith("spare_") and cell.startswith("conb_")),
    ("spare cells", lambda name, cell: name.startswith("spare_")),
    ("taps", lambda name, cell: cell.startswith("tapvpwrvgnd_")),
    ("fill", lambda name, cell: cell.startswith("fill_")),
    ("decap", lambda name, cell: cell.startswith("decap_")),
    ("antenna diodes", lambda name, cell: cell.startswith("diode_")),
    ("macros", lambda name, cell: cell == ""),
    ("logic", lambda name, cell: True),
]


def components(path):
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"{path}: no COMPONENTS section")
    found = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(found) != int(section.group(1)):
        sys.exit(f"{path}: COMPONENTS says {section.group(1)}, {len(found)} read")
    return [(name.replace("\\", ""), master) for name, master in found]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    counts = Counter()
    spare_masters = Counter()
    for name, master in components(args.def_file):
        cell = master[len(CELL_PREFIX):] if master.startswith(CELL_PREFIX) else ""
        kind = next(kind for kind, matches in KINDS if matches(name, cell))
        counts[kind] += 1
        if kind == "spare cells":
            spare_masters[cell] += 1

    total = sum(counts.values())
    print(f"{'Kind':<16} {'Cells':>8}")
    for kind, _ in KINDS:
        print(f"{kind:<16} {counts[kind]:>8}")
    print(f"{'total':<16} {total:>8}")
    placed = total - counts["taps"] - counts["fill"] - counts["decap"] - counts["macros"]
    print(f"placed standard cells without taps, fill and decap: {placed}")
    if counts["logic"]:
        print(f"spare cells per logic cell: {100.0 * counts['spare cells'] / counts['logic']:.2f}%")
    print("spare mix: " + ", ".join(f"{cell} {count}" for cell, count in sorted(spare_masters.items())))


if __name__ == "__main__":
    main()
