#!/usr/bin/env python3
"""Write an SDF file that gives every clock-mux cell one unit delay."""

import argparse

CELLS = {
    "dlclkp": (["CLK"], "GCLK", ["1", "2", "4"]),
    "and2": (["A", "B"], "X", ["0", "1", "2", "4"]),
    "or3": (["A", "B", "C"], "X", ["1", "2", "4"]),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--delay", type=float, default=0.1, help="rise and fall delay in ns")
    parser.add_argument("--design", default="clock_mux_tb")
    parser.add_argument("--gate-setup", type=float, default=0.0,
                        help="setup of a clock gate's GATE before its CLK rises, in ns (0 leaves the check out)")
    parser.add_argument("output")
    args = parser.parse_args()

    lines = [
        "(DELAYFILE",
        ' (SDFVERSION "3.0")',
        f' (DESIGN "{args.design}")',
        " (TIMESCALE 1ns)",
    ]
    for cell, (inputs, output, sizes) in CELLS.items():
        for size in sizes:
            paths = " ".join(f"(IOPATH {pin} {output} ({args.delay}) ({args.delay}))" for pin in inputs)
            lines.append(f' (CELL (CELLTYPE "sky130_fd_sc_hd__{cell}_{size}") (INSTANCE *)')
            if cell == "dlclkp" and args.gate_setup > 0.0:
                # Hold stays 0 because the RTL flops that drive GATE have no clock-to-output delay
                checks = " ".join(f"(SETUPHOLD ({edge} GATE) (posedge CLK) ({args.gate_setup}) (0))"
                                  for edge in ("posedge", "negedge"))
                lines.append(f"  (DELAY (ABSOLUTE {paths}))")
                lines.append(f"  (TIMINGCHECK {checks}))")
            else:
                lines.append(f"  (DELAY (ABSOLUTE {paths})))")
    lines.append(")")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
