#!/usr/bin/env python3
"""Each mode's hand-off constraints must read on their own: no helper, no path into the project, no warning."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

PORT_CLOCKS = ["pll48_clk", "pll44_clk", "i2s_bclk", "aes_bclk", "hclk", "scan_clk"]
FAMILY_CLOCKS = {"f48": "pll48_clk", "f44": "pll44_clk"}
HELPER = re.compile(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival::)")


def text_findings(path, forbidden):
    findings = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if words and words[0] == "source":
            findings.append(f"line {number} sources {' '.join(words[1:])}")
        if HELPER.search(line):
            findings.append(f"line {number} calls the port budget helper")
        if "::env" in line:
            findings.append(f"line {number} reads the environment")
        for text in forbidden:
            if text in line:
                findings.append(f"line {number} names {text}")
    return findings


def read_findings(options, path, mode):
    work = options.work / mode
    work.mkdir(parents=True, exist_ok=True)
    report = (work / "clocks.txt").resolve()
    log = work / "read.log"
    report.unlink(missing_ok=True)
    environment = dict(os.environ, LIBERTY_FILES=" ".join(options.liberty), NETLIST=str(options.netlist.resolve()),
                       SDC=str(path.resolve()), REPORT=str(report))
    script = Path(__file__).resolve().with_name("read_view_sdc.tcl")
    with open(log, "w") as stream:
        status = subprocess.run(shlex.split(options.timer) + [str(script)], env=environment,
                                stdout=stream, stderr=subprocess.STDOUT).returncode

    findings = []
    for line in log.read_text().splitlines():
        if re.search(r"\berror\b", line, re.IGNORECASE):
            findings.append(f"error when read: {line.strip()}")
        elif re.search(r"\bwarning\b", line, re.IGNORECASE) and \
                not any(code in line for code in options.allowed_warnings):
            findings.append(f"warning when read: {line.strip()}")
    lines = report.read_text().splitlines() if report.exists() else []
    if status != 0 or not lines or lines[-1] != "end":
        findings.append(f"the read did not finish (exit {status}), see {log}")
        return findings, 0

    periods = {}
    for line in lines[:-1]:
        words = line.split()
        periods[words[1]] = float(words[2])
    for clock in PORT_CLOCKS:
        if clock not in periods:
            findings.append(f"no clock {clock}")
    if mode in FAMILY_CLOCKS:
        family = FAMILY_CLOCKS[mode]
        if "dsp_clk" not in periods or periods["dsp_clk"] != periods.get(family):
            findings.append(f"dsp_clk does not follow {family}")
    return findings, len(periods)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the timer")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--allowed-warnings", nargs="*", default=[], help="message codes that may appear")
    parser.add_argument("--forbidden", nargs="*", default=[], help="paths that the files must not name")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("sdc", nargs="+", type=Path)
    options = parser.parse_args()

    if not options.netlist.exists():
        sys.exit(f"check_view_sdc: no netlist {options.netlist}")
    options.forbidden = [text for text in options.forbidden if text]

    failed = False
    print(f"Hand-off constraints read with {options.netlist.name} in a fresh session")
    for path in options.sdc:
        match = re.fullmatch(r"asrc_(\w+)\.sdc", path.name)
        if not match or not path.exists():
            print(f"{path.name}: no constraints file of a mode at {path}")
            failed = True
            continue
        mode = match.group(1)
        findings = text_findings(path, options.forbidden)
        read, clocks = read_findings(options, path, mode)
        findings += read
        for finding in findings:
            print(f"{path.name}: {finding}")
        if findings:
            failed = True
        else:
            print(f"{path.name}: mode {mode}, {clocks} clocks, read with no other warning")
    print("VIEW SDC FAIL" if failed else "VIEW SDC PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
