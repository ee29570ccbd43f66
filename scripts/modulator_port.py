#!/usr/bin/env python3
"""Modulator port timed against the modulator's clock in f48 and f44, setup at ss and hold at ff."""

import argparse
import concurrent.futures
import os
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path

MODES = ["f48", "f44"]
PORT = "mod_*"
CLOCK = "dsp_clk"

# The modulator's clock lands 3.3 ns after the PLL pins at ss (specification, Clock trees)
MODULATOR_LATENCY = 3.3

# Setup is timed at the slow corner and hold at the fast one, each in a session of
# its own. The ss session runs first, because the modulator's latency at ff is
# scaled by our own mean arrival at the port registers at ss.
CORNERS = {"ss": ("max", "setup"), "ff": ("min", "hold")}


def entries(limits, table, name, mode):
    """Entries of a limits table that name NAME and cover MODE, the first one first."""
    section = limits.get("timing", {}).get(table, [])
    found = []
    for entry in section:
        names = entry.get("name", [])
        names = [names] if isinstance(names, str) else names
        if name in names and mode in entry.get("modes", [mode]):
            found.append(entry)
    return found


def budgets(limits, mode):
    port = [entry for entry in entries(limits, "port", PORT, mode) if "input_ns" in entry or "output_ns" in entry]
    clock = [entry for entry in entries(limits, "clock", CLOCK, mode) if "uncertainty_ns" in entry]
    if not port or not clock:
        raise KeyError(f"the limits give no {PORT} port delays or {CLOCK} uncertainty for {mode}")
    input_min, input_max = port[0]["input_ns"]
    output_min, output_max = port[0]["output_ns"]
    hold, setup = clock[0]["uncertainty_ns"]
    return {"INPUT_MIN": input_min, "INPUT_MAX": input_max, "OUTPUT_MIN": output_min,
            "OUTPUT_MAX": output_max, "HOLD_UNCERTAINTY": hold, "SETUP_UNCERTAINTY": setup}


def run(options, mode, corner, values, slow_arrival=""):
    liberty, spef = options.corners[corner]
    report = (options.work / f"modulator_{mode}_{corner}.txt").resolve()
    log = options.work / f"modulator_{mode}_{corner}.log"
    report.unlink(missing_ok=True)
    environment = dict(os.environ, TIMING_MODE=mode, TIMING_CORNER=corner, PATH_DELAYS=CORNERS[corner][0],
                       DATABASE=str(options.database.resolve()), SDC=str(options.sdc.resolve()),
                       LIBERTY_FILES=" ".join([liberty] + options.macro_liberty),
                       LEF_FILES=" ".join(options.lef), SPEF=str(spef.resolve() if spef else ""),
                       REPORT=str(report), MODULATOR_LATENCY=str(options.latency), SLOW_ARRIVAL=str(slow_arrival),
                       **{key: str(value) for key, value in values.items()})
    script = Path(__file__).resolve().with_name("modulator_port.tcl")
    with open(log, "w") as stream:
        status = subprocess.run(shlex.split(options.timer) + [str(script)], env=environment,
                                stdout=stream, stderr=subprocess.STDOUT).returncode
    lines = report.read_text().splitlines() if report.exists() else []
    if status != 0 or not lines or lines[-1] != "end":
        tail = "".join(open(log).readlines()[-15:])
        raise RuntimeError(f"the timer failed in {mode} at {corner} (exit {status}); end of {log}:\n{tail}")
    return lines


def field(lines, name):
    found = [line.split()[1:] for line in lines if line.split()[:1] == [name]]
    if len(found) != 1:
        raise RuntimeError(f"the report has {len(found)} '{name}' lines, expected one")
    return found[0]


def port_registers(lines, mode, corner):
    """Count and mean dsp_clk arrival of the port registers, which must all be on dsp_clk."""
    stray = [line.split()[1] for line in lines if line.startswith("stray ")]
    if stray:
        raise RuntimeError(f"{mode} at {corner}: port registers not on the rising edge of dsp_clk: {' '.join(stray)}")
    count, mean = field(lines, "arrival")
    if int(count) == 0 or float(mean) <= 0:
        raise RuntimeError(f"{mode} at {corner}: no dsp_clk arrival at the port registers ({count} found)")
    return int(count), float(mean)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the timer")
    parser.add_argument("--database", required=True, type=Path, help="routed database or DEF")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files, for a DEF")
    parser.add_argument("--spef", type=Path, help="parasitics at ss; estimated from placement when absent")
    parser.add_argument("--fast-spef", type=Path, help="parasitics at ff; estimated from placement when absent")
    parser.add_argument("--sdc", required=True, type=Path)
    parser.add_argument("--limits", required=True, type=Path)
    parser.add_argument("--slow-liberty", required=True, help="cell library at ss")
    parser.add_argument("--fast-liberty", required=True, help="cell library at ff")
    parser.add_argument("--macro-liberty", nargs="*", default=[], help="typical views, read at both corners")
    parser.add_argument("--latency", type=float, default=MODULATOR_LATENCY,
                        help="modulator clock edge after the PLL pins, ns")
    parser.add_argument("--modes", nargs="*", default=MODES)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=2)
    options = parser.parse_args()

    if not options.database.exists():
        sys.exit(f"modulator_port: no database {options.database}")
    for spef in (options.spef, options.fast_spef):
        if spef and not spef.exists():
            sys.exit(f"modulator_port: no parasitics {spef}")
    options.corners = {"ss": (options.slow_liberty, options.spef), "ff": (options.fast_liberty, options.fast_spef)}
    options.work.mkdir(parents=True, exist_ok=True)
    limits = tomllib.loads(options.limits.read_text())

    try:
        values = {mode: budgets(limits, mode) for mode in options.modes}
    except KeyError as error:
        sys.exit(f"modulator_port: {error}")
    runs = {}
    registers = {}
    try:
        with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
            slow = {mode: pool.submit(run, options, mode, "ss", values[mode]) for mode in options.modes}
            fast = {}
            for mode in options.modes:
                runs[mode, "ss"] = slow[mode].result()
                registers[mode, "ss"] = port_registers(runs[mode, "ss"], mode, "ss")
                fast[mode] = pool.submit(run, options, mode, "ff", values[mode], registers[mode, "ss"][1])
            for mode in options.modes:
                runs[mode, "ff"] = fast[mode].result()
                registers[mode, "ff"] = port_registers(runs[mode, "ff"], mode, "ff")
                if registers[mode, "ff"][0] != registers[mode, "ss"][0]:
                    raise RuntimeError(f"{mode}: {registers[mode, 'ss'][0]} port registers at ss "
                                       f"but {registers[mode, 'ff'][0]} at ff")
    except RuntimeError as error:
        sys.exit(f"modulator_port: {error}")

    failed = False
    print(f"Modulator port, setup at ss against a modulator clock {options.latency} ns after the PLL pins, "
          f"hold at ff against that latency scaled by our own mean arrival at the port registers")
    print(f"{'mode':6} {'check':6} {'port':16} {'endpoint':56} {'slack':>7}")
    for mode in options.modes:
        print(f"{mode}: input delay {values[mode]['INPUT_MAX']} ns, output delay {values[mode]['OUTPUT_MAX']} ns")
        for corner, (side, check) in CORNERS.items():
            lines = runs[mode, corner]
            ports = field(lines, "ports")
            expected = int(ports[0]) + int(ports[2])
            count, mean = registers[mode, corner]
            latency = float(field(lines, "latency")[0])

            timed = {}
            for line in lines:
                words = line.split()
                if words[0] != "path" or words[1] != side:
                    continue
                port, finish, slack = words[2], words[4], float(words[5])
                if port not in timed or slack < timed[port][1]:
                    timed[port] = (finish, slack)

            print(f"{mode:6} {check:6} at {corner}, parasitics {lines[0].split()[1]}")
            print(f"{mode:6} {check:6} dsp_clk mean arrival {mean:.3f} ns at {count} port registers, "
                  f"modulator clock {latency:.3f} ns after the PLL pins")
            if len(timed) != expected:
                print(f"{mode:6} {check:6} only {len(timed)} of {expected} ports are timed")
                failed = True
            for port, (finish, slack) in sorted(timed.items(), key=lambda item: item[1][1])[:3]:
                mark = "" if slack >= 0 else "  VIOLATED"
                print(f"{mode:6} {check:6} {port:16} {finish:56} {slack:7.3f}{mark}")
            negative = [port for port, (finish, slack) in timed.items() if slack < 0]
            if negative:
                print(f"{mode:6} {check:6} {len(negative)} ports with negative slack")
                failed = True

    print("MODULATOR PORT FAIL" if failed else "MODULATOR PORT PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
