#!/usr/bin/env python3
"""Picture of the global router's overflowed gcell edges over the macros of a DEF."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

import numpy as np

SCALE = 2.0
MARGIN = 8

VIOLATION = re.compile(
    r"violation type: (\w+) congestion\n\s*srcs:.*\n"
    r"\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n"
    r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        text = Path(lef).read_text()
        for match in re.finditer(r"MACRO (\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def read_def(path, sizes):
    """Die size and the boxes of the macros named in sizes."""
    units, die, boxes = 1000.0, None, []
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith("END COMPONENTS"):
                break
            else:
                match = re.match(r"\s*- \S+ (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (\d+) (\d+) \) (\w+)", line)
                if match and match.group(1) in sizes:
                    width, height = sizes[match.group(1)]
                    if match.group(4) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = int(match.group(2)) / units, int(match.group(3)) / units
                    boxes.append((x, y, x + width, y + height))
    if die is None:
        sys.exit(f"congestion_map: no DIEAREA in {path}")
    return die, boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the router's congestion report")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the macros")
    parser.add_argument("--title", default="")
    parser.add_argument("--output", required=True, help="PNG to write")
    args = parser.parse_args()

    text = Path(args.report).read_text()
    violations = VIOLATION.findall(text)
    if text.count("violation type") != len(violations):
        sys.exit(f"congestion_map: {text.count('violation type') - len(violations)} entries not parsed")
    (die_w, die_h), boxes = read_def(args.def_file, macro_sizes(args.lef))

    width = int(die_w / SCALE) + 2 * MARGIN
    height = int(die_h / SCALE) + 2 * MARGIN
    image = np.full((height, width, 3), 40, dtype=np.uint8)

    def pixels(x0, y0, x1, y1):
        columns = slice(MARGIN + int(x0 / SCALE), MARGIN + max(int(x1 / SCALE), int(x0 / SCALE) + 1))
        rows = slice(height - MARGIN - max(int(y1 / SCALE), int(y0 / SCALE) + 1), height - MARGIN - int(y0 / SCALE))
        return rows, columns

    image[pixels(0, 0, die_w, die_h)] = (90, 90, 90)
    for box in boxes:
        image[pixels(*box)] = (150, 110, 120)

    # Overflowed edges: red for upright (met2, met4), blue for level (met1, met3),
    # brighter with more tracks over
    total = 0
    for kind, capacity, usage, overflow, *box in violations:
        overflow = int(overflow)
        total += overflow
        level = min(255, 120 + 45 * overflow)
        colour = (level, 30, 30) if kind == "Vertical" else (40, 80, level)
        image[pixels(*(float(value) for value in box))] = colour

    ppm = Path(args.output).with_suffix(".ppm")
    with open(ppm, "wb") as stream:
        stream.write(f"P6 {width} {height} 255\n".encode())
        stream.write(image.tobytes())
    subprocess.run(["convert", str(ppm), "-colors", "32", f"PNG8:{args.output}"], check=True)
    ppm.unlink()
    print(f"{args.title}: {len(violations)} overflowed gcell edges, {total} tracks over")


if __name__ == "__main__":
    main()
