#!/usr/bin/env python3
"""Slack, insertion delay and skew of every clock of the routed database, by mode."""

import argparse
import concurrent.futures
import os
import shlex
import statistics
import subprocess
import sys
import textwrap
from pathlib import Path

MODES = ["f48", "f44", "shift"]

# Clock trees, from the specification's section Clock trees: the dsp tree lies
# in a window around the modulator's clock, every other tree under a ceiling.
DSP_TREE = "dsp_mux"
DSP_WINDOW = (3.0, 3.6)
DSP_SKEW = 0.6
OTHER_CEILING = 3.5
OTHER_SKEW = 0.8

# In shift the dsp tree carries scan_clk, which is one of the other domains, so
# its sinks must also stay under their 3.5 ns ceiling. The window shrinks to 3.0
# to 3.5 ns there, and the dsp tree keeps its 0.6 ns skew in every mode.
DSP_WINDOWS = {"shift": (DSP_WINDOW[0], OTHER_CEILING)}

TREE_NAMES = {
    "dsp_mux": "dsp clock mux",
    "bclk_mux": "bit-clock mux",
    "hclk_mux": "hclk mux",
}


def run_timer(timer, script, environment, report, log):
    report.unlink(missing_ok=True)
    with open(log, "w") as stream:
        status = subprocess.run(shlex.split(timer) + [str(script)], env=environment,
                                stdout=stream, stderr=subprocess.STDOUT).returncode
    lines = report.read_text().splitlines() if report.exists() else []
    if status != 0 or not lines or lines[-1] != "end":
        tail = "".join(open(log).readlines()[-15:])
        raise RuntimeError(f"the timer failed on {report.name} (exit {status}); end of {log}:\n{tail}")
    return lines


def parse(lines):
    run = {"clocks": [], "checks": {}, "sinks": {}, "unclocked_sinks": {}, "trees": []}
    for line in lines:
        words = line.split()
        if words[0] in ("parasitics", "mode", "corner", "database"):
            run[words[0]] = words[1]
        elif words[0] == "clock":
            run["clocks"].append(words[1])
        elif words[0] == "check":
            side, clock, count, wns, tns = words[1:6]
            run["checks"][side, clock] = (int(count), float(wns), float(tns))
        elif words[0] == "sink":
            tree, clock = words[1], words[2]
            if tree not in run["trees"]:
                run["trees"].append(tree)
            if clock == "none":
                run["unclocked_sinks"][tree] = run["unclocked_sinks"].get(tree, 0) + 1
                continue
            early, late = float(words[4]), float(words[5])
            run["sinks"].setdefault((clock, tree), []).append((early + late) / 2)
    return run


def number(value, digits=2):
    return "" if value is None else f"{value:.{digits}f}"


def tree_label(tree):
    return TREE_NAMES.get(tree, f"{tree} pin")


def mode_rows(mode, slow, fast, misses):
    rows = []
    clocks = list(slow["clocks"])
    if any(clock == "unclocked" for side, clock in slow["checks"]):
        clocks.append("unclocked")

    for clock in clocks:
        setup = slow["checks"].get(("max", clock))
        hold = slow["checks"].get(("min", clock))
        fast_hold = fast["checks"].get(("min", clock))
        slack = [number(setup[1]) if setup else "", number(setup[2]) if setup else "",
                 number(hold[1]) if hold else "", number(fast_hold[1]) if fast_hold else ""]
        trees = [tree for tree in slow["trees"] if (clock, tree) in slow["sinks"]]
        if not trees:
            rows.append([mode, clock, ""] + slack + [""] * 7 + ["no sinks"])
            continue
        for tree in trees:
            delays = slow["sinks"][clock, tree]
            low, high = min(delays), max(delays)
            skew = high - low
            if tree == DSP_TREE:
                bottom, top = DSP_WINDOWS.get(mode, DSP_WINDOW)
                window = f"{bottom:.1f} to {top:.1f}"
                skew_limit = DSP_SKEW
                inside = bottom <= low and high <= top
            else:
                window = f"at most {OTHER_CEILING:.1f}"
                skew_limit = OTHER_SKEW
                inside = high <= OTHER_CEILING
            met = inside and skew <= skew_limit
            if not inside and tree == DSP_TREE:
                misses.append(f"{mode}: {clock} at the {tree_label(tree)} sinks spans {low:.3f} to {high:.3f} ns,"
                              f" outside the {window} ns window")
            elif not inside:
                misses.append(f"{mode}: {clock} at the {tree_label(tree)} sinks reaches {high:.3f} ns,"
                              f" over the {OTHER_CEILING:.1f} ns limit")
            if skew > skew_limit:
                misses.append(f"{mode}: {clock} at the {tree_label(tree)} sinks has {skew:.3f} ns of skew,"
                              f" over {skew_limit:.1f} ns")
            rows.append([mode, clock, tree_label(tree)] + slack +
                        [str(len(delays)), number(low), number(statistics.mean(delays)), number(high),
                         number(skew), window, f"{skew_limit:.1f}", "met" if met else "missed"])
            slack = [""] * 4

    for tree, count in slow["unclocked_sinks"].items():
        misses.append(f"{mode}: {count} sinks of the {tree_label(tree)} tree get no clock")
        rows.append([mode, "none", tree_label(tree)] + [""] * 4 + [str(count)] + [""] * 6 + ["missed"])
    if not any(tree == DSP_TREE for clock, tree in slow["sinks"]):
        misses.append(f"{mode}: no clock reaches the sinks of the {tree_label(DSP_TREE)}")
    return rows


def simple_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", type=Path, help="reStructuredText table to write")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the timer")
    parser.add_argument("--database", required=True, type=Path, help="routed database or DEF")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files, for a DEF")
    parser.add_argument("--spef", type=Path, help="parasitics at ss; estimated from placement when absent")
    parser.add_argument("--fast-spef", type=Path, help="parasitics at ff; those at ss when absent")
    parser.add_argument("--sdc", required=True, type=Path)
    parser.add_argument("--slow-liberty", required=True)
    parser.add_argument("--fast-liberty", required=True)
    parser.add_argument("--macro-liberty", nargs="*", default=[], help="typical views, read at both corners")
    parser.add_argument("--modes", nargs="*", default=MODES)
    parser.add_argument("--work", type=Path, required=True, help="folder for the timer's reports and logs")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--generated-by", help="command named in the first lines of the table")
    parser.add_argument("--commit", help="commit that the layout was built from")
    parser.add_argument("--sdc-commit", help="commit of the constraints, when it differs from the layout's")
    options = parser.parse_args()

    if not options.database.exists():
        sys.exit(f"clock_table: no database {options.database}")
    options.fast_spef = options.fast_spef or options.spef
    for spef in (options.spef, options.fast_spef):
        if spef and not spef.exists():
            sys.exit(f"clock_table: no parasitics {spef}")
    options.work.mkdir(parents=True, exist_ok=True)
    script = Path(__file__).resolve().with_name("clock_table.tcl")
    corners = {"ss": (options.slow_liberty, options.spef), "ff": (options.fast_liberty, options.fast_spef)}

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        for mode in options.modes:
            for corner, (liberty, spef) in corners.items():
                environment = dict(os.environ, TIMING_MODE=mode, TIMING_CORNER=corner,
                                   DATABASE=str(options.database.resolve()), SDC=str(options.sdc.resolve()),
                                   LIBERTY_FILES=" ".join([liberty] + options.macro_liberty),
                                   LEF_FILES=" ".join(options.lef), SPEF=str(spef.resolve() if spef else ""),
                                   REPORT=str((options.work / f"{mode}_{corner}.txt").resolve()))
                jobs[mode, corner] = pool.submit(run_timer, options.timer, script, environment,
                                                 options.work / f"{mode}_{corner}.txt",
                                                 options.work / f"{mode}_{corner}.log")
    runs = {}
    for key, job in jobs.items():
        try:
            runs[key] = parse(job.result())
        except RuntimeError as error:
            sys.exit(f"clock_table: {error}")

    misses = []
    rows = []
    for mode in options.modes:
        rows += mode_rows(mode, runs[mode, "ss"], runs[mode, "ff"], misses)

    header = ["Mode", "Clock", "Tree", "WNS", "TNS", "Hold ss", "Hold ff", "Sinks", "Min", "Mean", "Max",
              "Skew", "Insertion limit", "Skew limit", "Result"]
    parasitics = {corner: runs[options.modes[0], corner]["parasitics"] for corner in corners}
    if parasitics["ss"] == "estimated":
        source = "parasitics estimated from placement, since no SPEF was given"
    elif parasitics["ff"] == parasitics["ss"]:
        source = f"parasitics from {parasitics['ss']} at both corners"
    else:
        source = f"parasitics from {parasitics['ss']} at ss and from {parasitics['ff']} at ff"
    layout = f"{options.database.name} (layout of commit {options.commit})" if options.commit \
        else options.database.name
    text = []
    if options.generated_by:
        database = f"{options.database}" + (f" of commit {options.commit}" if options.commit else "")
        constraints = f"{options.sdc}" + (f" of commit {options.sdc_commit}" if options.sdc_commit else "")
        note = (f"Generated by ``{options.generated_by}`` (scripts/clock_table.py and scripts/clock_table.tcl)"
                f" from the layout {database}, the constraints {constraints}, and the parasitics"
                f" {options.spef or 'estimated from placement'} at ss and"
                f" {options.fast_spef or 'estimated from placement'} at ff. Run the target again to change it.")
        lines = textwrap.wrap(note, width=96)
        text += [".. " + lines[0]] + ["   " + line for line in lines[1:]] + [""]
    summary = (f"Database {layout}, {source}. Setup slack is at ss_100C_1v60, and hold at ss_100C_1v60 and"
               " ff_n40C_1v95, the SRAMs on their typical view at both. Times are in ns. A clock's slack counts"
               " every endpoint that it captures, and the unclocked row holds the bounds set without a clock.")
    method = ("Insertion delay runs from the clock's source pin to each sink of the tree at ss, the clock mux"
              " included. It is taken midway between the early and late arrival, so the 5% derates cancel, and"
              " skew is the spread of these figures over the tree. In shift the dsp tree carries scan_clk, so"
              " its window closes at the 3.5 ns that holds for scan_clk as one of the other domains.")
    text += [
        "Timing by mode and clock",
        "========================",
        "",
        textwrap.fill(summary, width=96),
        "",
        textwrap.fill(method, width=96),
        "",
        simple_table(header, rows),
        "",
    ]
    if misses:
        text += ["Misses:", ""] + [f"- {miss}" for miss in misses] + [""]
    else:
        text += ["Every clock tree is within its limits in every mode.", ""]
    options.table.parent.mkdir(parents=True, exist_ok=True)
    options.table.write_text("\n".join(text))
    print("\n".join(text))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
