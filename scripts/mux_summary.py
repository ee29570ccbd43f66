#!/usr/bin/env python3
"""Narrowest pulses and slowest switches of each mux over a set of bench logs."""

import argparse
import re
import sys

MUXES = ["dsp clock mux", "bit-clock mux"]
NARROWEST = re.compile(r"^  (.+) narrowest high ([0-9.]+) ns, narrowest low ([0-9.]+) ns, (\d+) violations$")
SWITCHES = re.compile(r"^(.+): (\d+) switches with the old clock running, (\d+) with it stopped")
ROW = re.compile(r"^    (.+?)\s+(\d+)\s+([0-9.]+)\s+([0-9.]+)\s+(-|-?[0-9.]+)$")
SEED = re.compile(r"^Clock mux switching: seed (\d+)")


def read_log(path):
    text = open(path).read().splitlines()
    run = {"seed": None, "passed": False, "muxes": {}}
    mux = None
    for line in text:
        if SEED.match(line):
            run["seed"] = int(SEED.match(line).group(1))
        elif line.startswith("BENCH PASS"):
            run["passed"] = True
        elif SWITCHES.match(line):
            match = SWITCHES.match(line)
            mux = match.group(1)
            run["muxes"][mux] = {"switches": int(match.group(2)) + int(match.group(3)), "rows": []}
        elif mux and ROW.match(line):
            label, count, mean, worst, slack = ROW.match(line).groups()
            run["muxes"][mux]["rows"].append((label, float(worst), None if slack == "-" else float(slack)))
        elif NARROWEST.match(line):
            name, high, low, violations = NARROWEST.match(line).groups()
            if name in run["muxes"]:
                run["muxes"][name].update(high=float(high), low=float(low), violations=int(violations))
    return run


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--title", default="", help="first line of the summary")
    options = parser.parse_args()

    failed = []
    runs = []
    for path in options.logs:
        try:
            run = read_log(path)
        except OSError as error:
            failed.append(f"{path}: {error.strerror}")
            continue
        missing = [mux for mux in MUXES if "high" not in run["muxes"].get(mux, {})]
        if run["seed"] is None or missing:
            failed.append(f"{path}: no summary of {', '.join(missing) or 'the run'}")
        elif not run["passed"]:
            failed.append(f"{path}: seed {run['seed']} did not pass")
        else:
            runs.append(run)

    if options.title:
        print(options.title)
    for mux in MUXES:
        figures = [(run["seed"], run["muxes"][mux]) for run in runs]
        if not figures:
            continue
        high = min(figures, key=lambda item: item[1]["high"])
        low = min(figures, key=lambda item: item[1]["low"])
        running = [(worst, seed, label) for seed, data in figures for label, worst, slack in data["rows"]
                   if slack is not None and "stopped" not in label]
        stopped = [(worst, seed, label) for seed, data in figures for label, worst, slack in data["rows"]
                   if slack is not None and "stopped" in label]
        slack = min(slack for seed, data in figures for label, worst, slack in data["rows"] if slack is not None)
        print(f"{mux}: {len(figures)} runs, {sum(data['switches'] for seed, data in figures)} timed switches, "
              f"{sum(data['violations'] for seed, data in figures)} violations")
        print(f"  narrowest high {high[1]['high']:.3f} ns (seed {high[0]}), "
              f"narrowest low {low[1]['low']:.3f} ns (seed {low[0]})")
        if running:
            worst = max(running)
            print(f"  slowest switch with the old clock running {worst[0]:.2f} cycles (seed {worst[1]}, {worst[2]})")
        if stopped:
            worst = max(stopped)
            print(f"  slowest switch with the old clock stopped {worst[0]:.2f} cycles (seed {worst[1]}, {worst[2]})")
        print(f"  least slack against a switch limit {slack:.2f} cycles")

    for line in failed:
        print(f"FAIL {line}")
    if failed or not runs:
        sys.exit(1)


if __name__ == "__main__":
    main()
