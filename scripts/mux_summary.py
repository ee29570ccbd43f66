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
STEP = re.compile(r"^    (switch, old running|switch, old stopped|reversals|reset|scan_mode)\s+"
                  r"(?:([0-9.]+)\s+[0-9.]+\s+([0-9.]+)\s+[0-9.]+|-\s+-\s+-\s+-)$")
STEADY = re.compile(r"^  (.+) steady (\S+): high ([0-9.]+) ns, low ([0-9.]+) ns, (\d+) pulses$")
STEADY_SOURCES = {"dsp clock mux": ["pll48_clk", "pll44_clk", "scan_clk"],
                  "bit-clock mux": ["i2s_bclk", "aes_bclk", "scan_clk"]}
STEPS = ["switch, old running", "switch, old stopped", "reversals", "reset", "scan_mode"]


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
            run["muxes"][mux] = {"switches": int(match.group(2)) + int(match.group(3)), "rows": [], "steps": {}}
        elif mux and STEP.match(line):
            label, high, low = STEP.match(line).groups()
            run["muxes"][mux]["steps"][label] = None if high is None else (float(high), float(low))
        elif mux and ROW.match(line):
            label, count, mean, worst, slack = ROW.match(line).groups()
            run["muxes"][mux]["rows"].append((label, float(worst), None if slack == "-" else float(slack)))
        elif NARROWEST.match(line):
            name, high, low, violations = NARROWEST.match(line).groups()
            if name in run["muxes"]:
                run["muxes"][name].update(high=float(high), low=float(low), violations=int(violations))
    return run


def read_steady(path):
    phases = {}
    passed = False
    for line in open(path).read().splitlines():
        if line.startswith("BENCH PASS case steady"):
            passed = True
        elif STEADY.match(line):
            mux, source, high, low, pulses = STEADY.match(line).groups()
            phases.setdefault(mux, {})[source] = (float(high), float(low))
    return passed, phases


# A pulse of a step is held to the narrowest steady phase of the same polarity
# among the sources that can reach the output in that step. scan_clk reaches it
# only around scan_mode.
def steady_limits(phases, step):
    sources = [source for source in phases if step == "scan_mode" or source != "scan_clk"]
    return min(phases[source][0] for source in sources), min(phases[source][1] for source in sources)


def compare_steady(mux, figures, phases, tolerance, failed):
    print("  steady phase, high / low: " +
          ", ".join(f"{source} {high:.3f} / {low:.3f} ns" for source, (high, low) in phases.items()))
    print(f"    {'step':24} {'switching high / low (ns)':>27} {'steady high / low (ns)':>24}")
    misses = 0
    for step in STEPS:
        seen = [(data["steps"][step], seed) for seed, data in figures if data["steps"].get(step)]
        if not seen:
            print(f"    {step:24} {'-':>27} {'-':>24}")
            continue
        high = min((item[0][0], item[1]) for item in seen)
        low = min((item[0][1], item[1]) for item in seen)
        steady_high, steady_low = steady_limits(phases, step)
        print(f"    {step:24} {high[0]:>17.3f} / {low[0]:7.3f} {steady_high:>14.3f} / {steady_low:7.3f}")
        for polarity, (width, seed), steady in (("high", high, steady_high), ("low", low, steady_low)):
            if width < steady - tolerance:
                misses += 1
                failed.append(f"{mux}, {step}: {polarity} pulse of {width:.3f} ns (seed {seed}) is narrower than "
                              f"the steady {polarity} phase of {steady:.3f} ns")
    if misses == 0:
        print(f"  no switching pulse narrower than the steady phase of the same polarity "
              f"(tolerance {tolerance:.3f} ns)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--title", default="", help="first line of the summary")
    parser.add_argument("--steady", help="log of the steady case, against which the pulses are held")
    parser.add_argument("--tolerance", type=float, default=0.001,
                        help="ns by which a pulse may fall short of the steady phase (one time step)")
    options = parser.parse_args()

    failed = []
    steady = {}
    if options.steady:
        try:
            passed, steady = read_steady(options.steady)
        except OSError as error:
            failed.append(f"{options.steady}: {error.strerror}")
            passed = False
            steady = None
        if steady is not None:
            for mux, sources in STEADY_SOURCES.items():
                missing = [source for source in sources if source not in steady.get(mux, {})]
                if missing:
                    failed.append(f"{options.steady}: no steady phase of {mux} from {', '.join(missing)}")
                    steady.pop(mux, None)
            if not passed:
                failed.append(f"{options.steady}: the steady case did not pass")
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
        if options.steady and steady and mux in steady:
            missing = [seed for seed, data in figures if set(data["steps"]) != set(STEPS)]
            if missing:
                failed.append(f"{mux}: no table of narrowest pulses by step in seeds {missing}")
            compare_steady(mux, figures, steady[mux], options.tolerance, failed)

    for line in failed:
        print(f"FAIL {line}")
    if failed or not runs:
        sys.exit(1)


if __name__ == "__main__":
    main()
