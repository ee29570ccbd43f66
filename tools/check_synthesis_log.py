#!/usr/bin/env python3
"""Hold a gatesyn log to the list of expected warnings."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

VERSION = re.compile(r"generated-by: gatesyn \S+")
MESSAGE = re.compile(r"(ERROR|Warning|Note): \[([A-Z]+-\d+)\] (.*)$")
HELD_BACK = re.compile(r"(\d+) more like these")
CLOSING = "BASE-009"
LEVELS = {"Note": "note", "Warning": "warning"}

faults = []


def fail(message):
    faults.append(message)
    print(f"FAIL {message}")


def read_expected(path):
    """Code, level, count and reason of each listed class."""
    expected, code = {}, None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        if line[0].isspace():
            if code is None:
                raise ValueError(f"{path}:{number}: a reason before any code")
            expected[code]["reason"] += " " + line.strip()
            continue
        fields = line.split()
        if len(fields) != 3 or fields[1] not in LEVELS.values() or not fields[2].isdigit():
            raise ValueError(f"{path}:{number}: expected 'CODE warning|note COUNT', got '{line}'")
        code = fields[0]
        if code in expected:
            raise ValueError(f"{path}:{number}: {code} is listed twice")
        expected[code] = {"level": fields[1], "count": int(fields[2]), "reason": ""}
    for code, entry in expected.items():
        if not entry["reason"]:
            raise ValueError(f"{path}: {code} has no reason")
    if not expected:
        raise ValueError(f"{path} lists nothing")
    return expected


def read_log(path):
    """Messages by code, the highest level of each and its first text, or None."""
    if not path.is_file():
        fail(f"{path} is missing")
        return None
    try:
        lines = path.read_text(encoding="utf-8").splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"{path} cannot be read: {error}")
        return None
    if not lines or not VERSION.match(lines[0]):
        fail(f"{path} does not begin with the version line of synthesis")
        return None

    counts, levels, first = Counter(), {}, {}
    for number, line in enumerate(lines[1:], 2):
        match = MESSAGE.match(line)
        if not match:
            fail(f"{path}:{number}: line not understood: {line[:160]}")
            continue
        level, code, text = match.groups()
        if level == "ERROR":
            fail(f"{path}:{number}: {line}")
            continue
        held = HELD_BACK.fullmatch(text)
        if level == "Note" and held and code in counts:
            counts[code] += int(held.group(1))
            continue
        counts[code] += 1
        if levels.get(code) != "warning":
            levels[code] = LEVELS[level]
        first.setdefault(code, text)

    closing = MESSAGE.match(lines[-1])
    if not closing or closing.group(2) != CLOSING:
        fail(f"{path} ends without the closing note {CLOSING}, so the run did not finish")
    return counts, levels, first


def judge(path, found, expected):
    counts, levels, first = found
    for code in sorted(counts):
        level, count = levels[code], counts[code]
        if code not in expected:
            if level == "warning":
                fail(f"{path}: {code} is a warning class not on the list ({count} messages): {first[code][:160]}")
            continue
        listed = expected[code]
        if level != listed["level"]:
            fail(f"{path}: {code} is a {level} here and listed as a {listed['level']}")
        elif count != listed["count"]:
            fail(f"{path}: {code}, {count} messages where the list has {listed['count']}")
        else:
            print(f"ok   {path}: {code} {level}s, {count} as listed")
    for code in sorted(set(expected) - set(counts)):
        fail(f"{path}: {code} is listed with {expected[code]['count']} messages and the log has none")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--expected", required=True, type=Path, help="list of expected warnings")
    parser.add_argument("logs", nargs="+", type=Path, help="synthesis logs")
    args = parser.parse_args()

    try:
        expected = read_expected(args.expected)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(1)

    for path in args.logs:
        found = read_log(path)
        if found:
            judge(path, found, expected)

    print(f"{len(faults)} faults" if faults else f"every synthesis warning is on the list of {args.expected}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
