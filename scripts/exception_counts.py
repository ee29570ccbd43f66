#!/usr/bin/env python3
"""Endpoints that each exception group of the constraints covers, by mode, on the routed database."""

import argparse
import concurrent.futures
import os
import shlex
import subprocess
import sys
import textwrap
from pathlib import Path

MODES = ["f48", "f44", "shift", "flow"]
SIGNOFF_MODES = ["f48", "f44", "shift"]

COMMANDS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_clock_groups",
            "set_disable_inferred_clock_gating")

# Exception groups: a name, a phrase of the reason written above the group's
# commands, the most endpoints with a check of their own that the group may
# cover in any one mode, and what the reason names. Each bound is the count of
# what the reason names on the layout of release 1.0, except those of aes_select
# and shift_mux_control, which are counted on release 1.2's, where the AES select
# also reaches the sample FIFO's write side.
GROUPS = [
    ("bclk_exclusive", "passes one bit clock at a time", 2999,
     "every register pin on the bit-clock mux output"),
    ("reset_ports", "released through the reset", 18,
     "both stages of the seven reset synchronizers and of the dsp clock mux's two reset counters"),
    ("reset_ports_shift", "In shift every reset synchronizer passes", 1298,
     "the reset pin of every flop with an asynchronous reset"),
    ("pll_handshake", "pass token, block and heartbeat bits", 13,
     "six synchronizers in each half of the dsp clock mux, and the running branch's AND"),
    ("family_select", "CLOCK_CTRL.FAMILY enters each half", 6,
     "the select synchronizers on both PLLs, four branch state synchronizers on hclk"),
    ("idle_branch", "state of the idle branch reaches", 1,
     "the family synchronizer of the idle PLL"),
    ("dsp_mux_and", "clears the running branch's AND", 1,
     "the running branch's AND"),
    ("register_access", "A request crosses to dsp_clk", 84,
     "request and acknowledge synchronizers, held address, data and direction (45), read data (32),"
     " four event toggles, one lockup latch link"),
    ("sample_fifo", "The Gray write pointer crosses", 39,
     "ten write and three read pointer synchronizers, half-band read of the storage (24),"
     " the overrun toggle, one lockup latch link"),
    ("bclk_control", "Branch requests and the mux reset come", 10,
     "both branches' enable and heartbeat flops, their four synchronizers and two ANDs"),
    ("switch_bounds", "A switch waits on three of these", 4,
     "both enable flops and their synchronizers"),
    ("bclk_mux_and", "The block bits clear a branch AND", 2,
     "the ANDs of both branches"),
    ("aes_select", "The retimed AES enable, held off", 989,
     "line samples (5), shift registers (192), framing flops (3) of input capture, and the sample"
     " FIFO's storage write enables (768), write count (10), Gray pointer (10) and overrun flag"),
    ("shift_mux_control", "scan_clk clocks every register but", 1003,
     "the synchronizers and enable flops of both clock muxes (14), and what the AES enable reaches"
     " in input capture and the FIFO's write side (989)"),
    ("scan_in", "scan_in reaches only the scan inputs", 8,
     "the scan input of the first flop of each chain"),
    ("scan_out", "scan_out shows the last flop", 8,
     "the eight scan_out ports"),
    ("lockup_latches", "A chain changes tree through a lockup latch", 2,
     "the scan input after each of the two lockup latches"),
    ("scan_en_flow", "Shift times scan_en against scan_clk", 5135,
     "the scan enable of every scan flop (5,103) and clock gate (32, of them 18 on the SRAM ports)"),
]


class Exception_:
    def __init__(self, line, text, reason):
        self.line = line
        self.text = text
        self.reason = reason
        self.group = None


def parse_constraints(path):
    """Every exception command with its line, its text and the comment block above it."""
    lines = path.read_text().splitlines()
    found = []
    block = []
    in_block = False
    number = 0
    while number < len(lines):
        stripped = lines[number].strip()
        if stripped.startswith("#"):
            if not in_block:
                block = []
            block.append(stripped.lstrip("#").strip())
            in_block = True
            number += 1
            continue
        in_block = False
        if stripped.split(" ", 1)[0] in COMMANDS:
            first = number
            text = [lines[number].rstrip()]
            while lines[number].rstrip().endswith("\\"):
                number += 1
                text.append(lines[number].rstrip())
            found.append(Exception_(first + 1, " ".join(part.strip(" \\") for part in text), " ".join(block)))
        number += 1
    return lines, found


def assign_groups(exceptions):
    problems = []
    for exception in exceptions:
        names = [name for name, phrase, bound, note in GROUPS if phrase in exception.reason]
        if len(names) != 1:
            problems.append(f"line {exception.line}: the reason above it matches {len(names)} groups"
                            f" ({exception.text[:60]})")
        else:
            exception.group = names[0]
    for name, phrase, bound, note in GROUPS:
        if not any(exception.group == name for exception in exceptions):
            problems.append(f"group {name}: no exception has a reason with '{phrase}'")
    return problems


def trimmed_constraints(lines, exceptions, kept):
    """The constraints with every exception outside KEPT blanked, and each kept one noting its line."""
    text = list(lines)
    for exception in exceptions:
        first = exception.line - 1
        last = first
        while text[last].rstrip().endswith("\\"):
            last += 1
        if exception.line in kept:
            indent = text[first][:len(text[first]) - len(text[first].lstrip())]
            text[first] = f"{indent}lappend ::exception_lines {exception.line}; {text[first].lstrip()}"
        else:
            for index in range(first, last + 1):
                text[index] = ""
    return "\n".join(text) + "\n"


def run_timer(options, mode, name, sdc_text):
    folder = options.work / mode
    folder.mkdir(parents=True, exist_ok=True)
    sdc = folder / f"{name}.sdc"
    sdc.write_text(sdc_text)
    report = (folder / f"{name}.txt").resolve()
    log = folder / f"{name}.log"
    report.unlink(missing_ok=True)
    environment = dict(os.environ, TIMING_MODE=mode, TIMING_CORNER="ss",
                       DATABASE=str(options.database.resolve()), SDC=str(sdc.resolve()),
                       LIBERTY_FILES=" ".join([options.liberty] + options.macro_liberty),
                       LEF_FILES=" ".join(options.lef), SPEF=str(options.spef.resolve()), REPORT=str(report))
    with open(log, "w") as stream:
        status = subprocess.run(shlex.split(options.timer) + [str(Path(__file__).with_name("exception_counts.tcl"))],
                                env=environment, stdout=stream, stderr=subprocess.STDOUT).returncode
    lines = report.read_text().splitlines() if report.exists() else []
    if status != 0 or not lines or lines[-1] != "end_of_report":
        tail = "".join(open(log).readlines()[-15:])
        raise RuntimeError(f"the timer failed on {mode} {name} (exit {status}); end of {log}:\n{tail}")
    read = set()
    checks = {}
    owners = {}
    for line in lines[:-1]:
        words = line.split()
        if words[0] == "read":
            read.add(int(words[1]))
        elif words[0] == "path" and len(words) == 8:
            checks.setdefault(words[1], set()).add(tuple(words[3:]))
            owners[words[1]] = words[2]
        elif words[0] not in ("parasitics", "mode", "database"):
            raise RuntimeError(f"{report}: unexpected line '{line}'")
    if "parasitics" not in lines[0]:
        raise RuntimeError(f"{report}: no parasitics line")
    return read, checks, owners


def covered(base, changed):
    """Endpoints timed differently in CHANGED than in BASE, and which sides (max, min) changed."""
    ends = {}
    for pin in base.keys() | changed.keys():
        difference = base.get(pin, set()) ^ changed.get(pin, set())
        if difference:
            ends[pin] = {entry[1] for entry in difference}
    return ends


def without_check(pin, owners, *runs):
    """A cell pin that only bounds without a capture clock end at: a diode, or an input cut by case analysis."""
    if owners.get(pin) != "cell":
        return False
    entries = set().union(*(run.get(pin, set()) for run in runs))
    return all(entry[2] == "none" and entry[3] == "path_delay" for entry in entries)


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
    parser.add_argument("--spef", required=True, type=Path, help="parasitics at ss")
    parser.add_argument("--sdc", required=True, type=Path)
    parser.add_argument("--liberty", required=True, help="cell Liberty at ss")
    parser.add_argument("--macro-liberty", nargs="*", default=[], help="typical views of the macros")
    parser.add_argument("--modes", nargs="*", default=MODES)
    parser.add_argument("--work", type=Path, required=True, help="folder for trimmed constraints, reports and logs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--generated-by", help="command named in the first lines of the table")
    parser.add_argument("--commit", help="commit that the layout was built from")
    parser.add_argument("--release", help="release whose layout it is, when not the checkout's")
    parser.add_argument("--sdc-commit", help="commit of the constraints")
    options = parser.parse_args()

    if not options.database.exists():
        sys.exit(f"exception_counts: no database {options.database}")
    if not options.spef.exists():
        sys.exit(f"exception_counts: no parasitics {options.spef}")
    lines, exceptions = parse_constraints(options.sdc)
    problems = assign_groups(exceptions)
    if problems:
        sys.exit("exception_counts: " + "\n".join(problems))
    every_line = {exception.line for exception in exceptions}
    options.work.mkdir(parents=True, exist_ok=True)

    # Each mode with every exception and with none, then with each group alone
    # and each command alone on top of none
    def runs(pool, variants):
        jobs = {key: pool.submit(run_timer, options, key[0], key[1], trimmed_constraints(lines, exceptions, kept))
                for key, kept in variants.items()}
        results = {}
        for key, job in jobs.items():
            try:
                results[key] = job.result()
            except RuntimeError as error:
                sys.exit(f"exception_counts: {error}")
        return results

    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        variants = {}
        for mode in options.modes:
            variants[mode, "all"] = every_line
            variants[mode, "none"] = set()
        results = runs(pool, variants)
        variants = {}
        for mode in options.modes:
            read = results[mode, "all"][0]
            for name, phrase, bound, note in GROUPS:
                kept = {exception.line for exception in exceptions if exception.group == name} & read
                if kept:
                    variants[mode, name] = kept
            for line in sorted(read):
                variants[mode, f"line_{line}"] = {line}
        results.update(runs(pool, variants))

    counts = {}
    idle = {}
    failures = []
    for mode in options.modes:
        read_all, all_checks, owners = results[mode, "all"]
        none_checks = results[mode, "none"][1]
        counts[mode, "timed"] = len(all_checks)
        counts[mode, "excepted"] = len(covered(none_checks, all_checks))
        commands = 0
        for line in sorted(read_all):
            alone = len(covered(none_checks, results[mode, f"line_{line}"][1]))
            commands += alone
            if not alone:
                idle.setdefault(line, []).append(mode)
        counts[mode, "commands"] = commands
        for name, phrase, bound, note in GROUPS:
            if (mode, name) not in results:
                continue
            group_checks = results[mode, name][1]
            ends = covered(none_checks, group_checks)
            open_ends = {pin for pin in ends if without_check(pin, owners, none_checks, group_checks)}
            counts[mode, name] = (len(ends), len(open_ends))
            with open(options.work / mode / f"{name}.ends", "w") as stream:
                for pin in sorted(ends):
                    label = " no check" if pin in open_ends else ""
                    stream.write(f"{pin} {' '.join(sorted(ends[pin]))}{label}\n")
            checked = len(ends) - len(open_ends)
            if not checked:
                failures.append(f"{mode}: {name} covers no endpoint with a check")
            elif checked > bound:
                failures.append(f"{mode}: {name} covers {checked} endpoints with a check, over its bound of {bound}")

    for name, phrase, bound, note in GROUPS:
        if not any((mode, name) in counts for mode in options.modes):
            failures.append(f"{name} is read in none of the modes {', '.join(options.modes)}")

    def cell(mode, name):
        if (mode, name) not in counts:
            return ""
        total, open_ends = counts[mode, name]
        return f"{total} ({open_ends})" if open_ends else str(total)

    rows = []
    for name, phrase, bound, note in GROUPS:
        lines_of = ", ".join(str(exception.line) for exception in exceptions if exception.group == name)
        rows.append([name, lines_of] + [cell(mode, name) for mode in options.modes] + [str(bound), note])
    rows.append(["any group", ""] + [str(counts[mode, "excepted"]) for mode in options.modes] + ["", ""])
    rows.append(["timed", ""] + [str(counts[mode, "timed"]) for mode in options.modes] + ["", ""])
    header = ["Group", "Lines"] + list(options.modes) + ["Bound", "What the reason names"]

    text = []
    if options.generated_by:
        database = f"{options.database}" + (f" of commit {options.commit}" if options.commit else "")
        layout = f"release {options.release}'s layout" if options.release else "the layout"
        constraints = f"{options.sdc}" + (f" of commit {options.sdc_commit}" if options.sdc_commit else "")
        note = (f"Generated by ``{options.generated_by}`` (scripts/exception_counts.py and"
                f" scripts/exception_counts.tcl) from {layout} {database}, the constraints {constraints}"
                f" and the parasitics {options.spef} at ss. Run the target again to change it.")
        wrapped = textwrap.wrap(note, width=96)
        text += [".. " + wrapped[0]] + ["   " + line for line in wrapped[1:]] + [""]
    text += [simple_table(header, rows), ""]

    signoff_modes = [mode for mode in options.modes if mode in SIGNOFF_MODES]
    by_group = sum(counts[mode, name][0] for mode in signoff_modes for name, *rest in GROUPS
                   if (mode, name) in counts)
    by_command = sum(counts[mode, "commands"] for mode in signoff_modes)
    timed = sum(counts[mode, "timed"] for mode in signoff_modes)
    summary = (f"Over the modes {', '.join(signoff_modes)} the timer sees {timed} endpoints. The groups cover"
               f" {by_group} of them, counted once for each group and mode, and the exception commands one at a"
               f" time cover {by_command}, counted once for each command and mode.")
    text += [textwrap.fill(summary, width=96), ""]
    if idle:
        lines_idle = ", ".join(f"{line} ({' '.join(modes)})" for line, modes in sorted(idle.items()))
        text += [textwrap.fill(f"Commands that change no endpoint on their own: {lines_idle}.", width=96), ""]
    if failures:
        text += ["Misses:", ""] + [f"- {failure}" for failure in failures] + [""]
    else:
        text += ["Every group covers at least one endpoint with a check and no more than its bound.", ""]
    options.table.parent.mkdir(parents=True, exist_ok=True)
    options.table.write_text("\n".join(text))
    print("\n".join(text))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
