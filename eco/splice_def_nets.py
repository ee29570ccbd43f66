#!/usr/bin/env python3
"""Put the routes of an ECO's touched nets, from the routing session's DEF, into the
ECO's own DEF. Every other line of the ECO's DEF stays as it is."""

import argparse
import sys


def net_entries(lines):
    """Start and end line of each entry of the NETS section, by net name"""
    entries = {}
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    i = start + 1
    while i < end:
        if not lines[i].startswith("    - "):
            raise SystemExit(f"line {i + 1}: not a net entry: {lines[i].rstrip()}")
        name = lines[i].split()[1]
        first = i
        while not lines[i].rstrip().endswith(";"):
            i += 1
        entries[name] = (first, i + 1)
        i += 1
    return entries


def connections(entry):
    """The net's pins, which the entry gives ahead of its first '+'"""
    text = " ".join(line.strip() for line in entry)
    return text.split(" + ")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="base", required=True, help="the ECO's DEF, touched nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--nets", required=True, help="file with the touched nets, one a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.nets) as file:
        touched = [name for name in file.read().split() if name]
    with open(args.base) as file:
        base = file.readlines()
    with open(args.routed) as file:
        routed = file.readlines()

    base_entries = net_entries(base)
    routed_entries = net_entries(routed)
    if sorted(base_entries) != sorted(routed_entries):
        sys.exit("FAIL the two DEFs hold different nets")

    replacements = []
    for name in touched:
        if name not in base_entries or name not in routed_entries:
            sys.exit(f"FAIL touched net {name} is missing from a DEF")
        old = base[slice(*base_entries[name])]
        new = routed[slice(*routed_entries[name])]
        if connections(old) != connections(new):
            sys.exit(f"FAIL touched net {name} has other pins in the routing session")
        pins = connections(new).count("(")
        if pins > 1 and not any("ROUTED" in line for line in new):
            sys.exit(f"FAIL touched net {name} has no route")
        if any("ROUTED" in line for line in old):
            sys.exit(f"FAIL touched net {name} still has wires in the ECO's DEF")
        replacements.append((base_entries[name], new))

    output = list(base)
    for (first, end), new in sorted(replacements, key=lambda item: item[0][0], reverse=True):
        output[first:end] = new
    with open(args.output, "w") as file:
        file.writelines(output)
    for name in touched:
        print(f"spliced {name}")


if __name__ == "__main__":
    main()
