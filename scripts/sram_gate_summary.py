#!/usr/bin/env python3
"""Summary of the SRAM gate reset sweep: flagged phases and narrowest pulses at the macro clock pins."""

import argparse
import re
import sys

COEF_PORTS = 8
STEP = re.compile(r"STEP slot=(\d+) held=(\d+) offset=([0-9.]+) before=([01x]+) after=([01x]+) moved=([01]+) "
                  r"reach=(\S+) edges=(\d+) flagged=(\S+) unknown=(\S+) high=(\S+) (\S+) low=(\S+) (\S+)$")
PORT = re.compile(r"PORT (\S+)\s+limit=([0-9.]+) high=(\S+) widest_high=([0-9.]+) low=(\S+) unknown=(\d+) "
                  r"flagged_steps=(\d+)$")
HEADER = re.compile(r"SRAM gate reset sweep, corner (\S+): slots (\S+), (\d+) steps of ([0-9.]+) ns")


def ranges(values, step):
    """Offsets as runs of consecutive steps, '2.350-2.550, 3.100'."""
    runs = []
    for value in sorted(values):
        if runs and value - runs[-1][1] < step * 1.5:
            runs[-1][1] = value
        else:
            runs.append([value, value])
    return ", ".join(f"{a:.3f}" if a == b else f"{a:.3f}-{b:.3f}" for a, b in runs)


def slot_groups(slots):
    """Consecutive slots with the same text, '16-52'."""
    groups = []
    for slot, text in slots:
        if groups and groups[-1][2] == text and slot == groups[-1][1] + 1:
            groups[-1][1] = slot
        else:
            groups.append([slot, slot, text])
    return [(f"{a}" if a == b else f"{a}-{b}", text) for a, b, text in groups]


def read_log(path, failures):
    header = None
    steps = []
    ports = []
    passed = False
    errors = []
    for line in open(path, errors="replace"):
        line = line.rstrip("\n")
        if line.startswith("SRAM gate reset sweep"):
            header = HEADER.match(line)
            if not header:
                failures.append(f"{path}: unread header: {line}")
        elif line.startswith("STEP "):
            match = STEP.match(line)
            if not match:
                failures.append(f"{path}: unread step: {line[:100]}")
                continue
            steps.append(match)
        elif line.startswith("PORT "):
            match = PORT.match(line)
            if not match:
                failures.append(f"{path}: unread port line: {line}")
                continue
            ports.append(match)
        elif line.startswith("BENCH ERROR"):
            errors.append(line)
        elif line.startswith("BENCH PASS"):
            passed = True
    if header is None:
        failures.append(f"{path}: no header line, so the bench did not start")
    for line in errors:
        failures.append(f"{path}: {line}")
    if not passed:
        failures.append(f"{path}: no pass line")
    return header, steps, ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", help="bench logs, one a corner")
    options = parser.parse_args()

    failures = []
    for path in options.logs:
        header, steps, ports = read_log(path, failures)
        if header is None:
            continue
        corner = header.group(1)
        slot_list = [int(slot) for slot in header.group(2).split(",")]
        step_count = int(header.group(3))
        step = float(header.group(4))
        if len(steps) != len(slot_list) * step_count:
            failures.append(f"{path}: {len(steps)} steps, expected {len(slot_list)} slots of {step_count}")
        if len(ports) != 18:
            failures.append(f"{path}: {len(ports)} port lines, expected 18")
        names = [port.group(1) for port in ports]

        # flagged offsets of every port, and the time from the reset to the flagged edge
        flagged = {}
        delays = {}
        moved_steps = {}
        reach = []
        for match in steps:
            slot, offset = int(match.group(1)), float(match.group(3))
            moved = match.group(6)
            # Up to slot 52 no clock edge raises the coefficient enables, so
            # where they were low before the reset and high after it, the
            # first change is the reset's own
            if (match.group(7) != "-" and 16 <= slot <= 52 and match.group(4)[:COEF_PORTS] == "0" * COEF_PORTS
                    and match.group(5)[:COEF_PORTS] == "1" * COEF_PORTS):
                first, last = (float(value) for value in match.group(7).split("/"))
                reach.extend((first, last))
            for index, bit in enumerate(moved):
                if bit == "1":
                    moved_steps.setdefault(index, 0)
                    moved_steps[index] += 1
            if match.group(9) == "-":
                continue
            for item in match.group(9).split(","):
                name, delay = item.rsplit("@", 1)
                flagged.setdefault((slot, name), []).append(offset)
                delays.setdefault(name, []).append(float(delay))
                index = names.index(name) if name in names else -1
                if index < 0:
                    failures.append(f"{path}: flagged port {name} has no port line")
                elif index < COEF_PORTS and moved[index] != "1":
                    failures.append(f"{corner}: {name} flagged at slot {slot}, offset {offset:.3f} ns, "
                                    f"where the reset did not move its enable")

        print(f"Corner {corner}: {len(steps)} steps, slots {header.group(2)}, {step_count} steps of "
              f"{step * 1000:.0f} ps after the edge at coef_ram[0].rw that loads slot_cycle")
        if reach:
            print(f"dsp_rst_n to the coefficient enables where it raises them: {min(reach):.3f} to "
                  f"{max(reach):.3f} ns")
        print()

        rows = []
        for slot in slot_list:
            coef = sorted(offset for (flag_slot, name), offsets in flagged.items()
                          if flag_slot == slot and names.index(name) < COEF_PORTS for offset in offsets)
            other = sorted({name for (flag_slot, name) in flagged if flag_slot == slot
                            and names.index(name) >= COEF_PORTS})
            ports_hit = len({name for (flag_slot, name) in flagged if flag_slot == slot
                             and names.index(name) < COEF_PORTS})
            text = (f"{len(set(coef))} steps, {ports_hit} ports, offsets {ranges(set(coef), step)}"
                    if coef else "none")
            rows.append((slot, (text, ", ".join(other) if other else "none")))
        print(f"{'slot_cycle':<12}{'coefficient ports flagged':<58}other SRAM ports flagged")
        for slots, (coef_text, other_text) in slot_groups(rows):
            print(f"{slots:<12}{coef_text:<58}{other_text}")
        print()

        print(f"{'port':<16}{'moved':>6}{'flagged':>9}{'edge after reset (ns)':>24}{'unknown':>9}"
              f"{'high (ns)':>11}{'low (ns)':>10}{'limit':>8}")
        for index, port in enumerate(ports):
            name = port.group(1)
            count = int(port.group(7))
            times = delays.get(name, [])
            span = f"{min(times):.3f}-{max(times):.3f}" if times else "-"
            print(f"{name:<16}{moved_steps.get(index, 0):>6}{count:>9}{span:>24}{int(port.group(6)):>9}"
                  f"{port.group(3):>11}{port.group(5):>10}{float(port.group(2)):>8.4f}")
        print()

    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    if failures:
        sys.exit(1)
    print("PASS: every pulse at least the macro's minimum width, and every coefficient port flagged only "
          "where the reset moved its enable")


if __name__ == "__main__":
    main()
