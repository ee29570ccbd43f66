#!/usr/bin/env python3
"""Copy of a netlist with one chain broken, the bad input that the scan shift simulation must reject."""

import argparse
import re
import sys
from pathlib import Path

from scan_shift import Library, Netlist, trace_chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("copy", type=Path)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="asrc")
    parser.add_argument("--chain", type=int, default=3, help="scan_in bit of the chain to break")
    parser.add_argument("--fault", choices=["enable", "data"], default="enable",
                        help="scan enable of the middle flop tied low, or its scan input tied to its own output")
    options = parser.parse_args()

    netlist = Netlist(options.netlist, options.top)
    chains = trace_chains(netlist, Library(options.liberty), "scan_in", "scan_out")
    chain = next(chain for chain in chains if chain[0] == f"scan_in[{options.chain}]")
    flop = chain[2][len(chain[2]) // 2]
    cell, pins = netlist.instances[flop]

    # The instance's statement, found by its cell and escaped or plain name
    text = options.netlist.read_text()
    name = re.escape("\\" + flop + " ") if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", flop) else \
        re.escape(flop) + r"\b"
    match = re.search(re.escape(cell) + r"\s+" + name + r"\s*\(.*?\);", text, re.DOTALL)
    if not match:
        sys.exit(f"break_scan_chain: no statement for {flop}")
    statement = match.group()
    if options.fault == "enable":
        broken = re.sub(r"\.SCE\((.*?)\)", ".SCE(1'b0)", statement, count=1)
    else:
        output = re.search(r"\.Q\((.*?)\)", statement).group(1)
        broken = re.sub(r"\.SCD\((.*?)\)", lambda found: f".SCD({output})", statement, count=1)
    if broken == statement:
        sys.exit(f"break_scan_chain: {flop} has no pin to break")
    options.copy.write_text(text[:match.start()] + broken + text[match.end():])
    print(f"chain {options.chain}: {options.fault} fault at flop {chain[2].index(flop) + 1} of {len(chain[2])}, {flop}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
