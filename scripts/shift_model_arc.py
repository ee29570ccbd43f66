#!/usr/bin/env python3
"""Copy of a Liberty model with one arc moved by a fixed time, the bad input that the model comparison must reject."""

import argparse
import re
import sys
from pathlib import Path


def block_end(text, opening):
    """Index just past the brace that closes the one at OPENING."""
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def shifted(values, shift):
    rows = re.findall(r'"([^"]*)"', values)
    moved = [",".join(f"{float(value) + shift:.5f}" for value in row.split(",")) for row in rows]
    return "values(" + ", \\\n ".join(f'"{row}"' for row in moved) + ")"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", type=Path)
    parser.add_argument("copy", type=Path)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--related-pin", required=True)
    parser.add_argument("--timing-type", required=True)
    parser.add_argument("--shift", type=float, required=True, help="ns added to every value of the arc")
    options = parser.parse_args()

    text = options.model.read_text()
    pin = re.search(r'\bpin\s*\(\s*"?' + re.escape(options.pin) + r'"?\s*\)\s*\{', text)
    if not pin:
        sys.exit(f"shift_model_arc: no pin {options.pin} in {options.model}")
    pin_end = block_end(text, pin.end() - 1)

    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text[pin.start():pin_end]):
        start = pin.start() + timing.start()
        end = block_end(text, pin.start() + timing.end() - 1)
        group = text[start:end]
        related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', group)
        kind = re.search(r"timing_type\s*:\s*\"?([^\";]+)\"?\s*;", group)
        if related and kind and related.group(1) == options.related_pin and kind.group(1) == options.timing_type:
            group, count = re.subn(r"values\s*\((.*?)\)", lambda found: shifted(found.group(1), options.shift),
                                   group, flags=re.DOTALL)
            options.copy.write_text(text[:start] + group + text[end:])
            print(f"{options.pin} {options.timing_type} against {options.related_pin}: {count} tables"
                  f" moved by {options.shift * 1000:+.1f} ps")
            return 0
    sys.exit(f"shift_model_arc: {options.pin} has no {options.timing_type} arc against {options.related_pin}")


if __name__ == "__main__":
    sys.exit(main())
