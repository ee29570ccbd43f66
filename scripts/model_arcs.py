#!/usr/bin/env python3
"""Pins and timing arcs of two timing models of the block, compared."""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"model_arcs: {message}")


def blocks(text, keyword):
    """Name and body of every group 'keyword (name) { ... }' at the top of text."""
    found = []
    for match in re.finditer(rf"\b{keyword}\s*\(\s*\"?([^\"\)]*)\"?\s*\)\s*\{{", text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        if depth:
            fail(f"unbalanced braces in {keyword} {match.group(1)}")
        found.append((match.group(1), text[match.end():index - 1]))
    return found


def attribute(body, name):
    found = re.search(rf"\b{name}\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return found.group(1).strip() if found else ""


def read_model(path, cell_name):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    cells = dict(blocks(text, "cell"))
    if cell_name not in cells:
        fail(f"{path} has no cell {cell_name}")
    cell = cells[cell_name]
    pins = {}
    arcs = set()
    for kind in ("pin", "bus"):
        for name, body in blocks(cell, kind):
            pins[name] = attribute(body, "direction")
            for _, timing in blocks(body, "timing"):
                # Clock tree path groups have no related pin
                related = attribute(timing, "related_pin") or name
                arcs.add((name, related, attribute(timing, "timing_type") or "combinational",
                          attribute(timing, "timing_sense")))
    if not pins:
        fail(f"{path}: cell {cell_name} has no pins")
    return pins, arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="the earlier release's model")
    parser.add_argument("model")
    parser.add_argument("--cell", default="asrc")
    args = parser.parse_args()

    reference_pins, reference_arcs = read_model(args.reference, args.cell)
    pins, arcs = read_model(args.model, args.cell)
    differences = []
    for name in sorted(set(reference_pins) | set(pins)):
        if name not in pins:
            differences.append(f"pin {name} is only in {args.reference}")
        elif name not in reference_pins:
            differences.append(f"pin {name} is only in {args.model}")
        elif pins[name] != reference_pins[name]:
            differences.append(f"pin {name} is {reference_pins[name]} in {args.reference} and {pins[name]} in {args.model}")
    for arc in sorted(reference_arcs - arcs):
        differences.append(f"arc {arc[1]} -> {arc[0]} ({arc[2]}, {arc[3] or 'no sense'}) is only in {args.reference}")
    for arc in sorted(arcs - reference_arcs):
        differences.append(f"arc {arc[1]} -> {arc[0]} ({arc[2]}, {arc[3] or 'no sense'}) is only in {args.model}")
    for line in differences:
        print(f"FAIL {line}")
    if differences:
        sys.exit(1)
    print(f"model_arcs: {len(pins)} pins and {len(arcs)} arcs, the same in both models")


if __name__ == "__main__":
    main()
