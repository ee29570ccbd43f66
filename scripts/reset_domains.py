#!/usr/bin/env python3
"""Registers that take a value from a register of another reset domain."""

import argparse
import re
import sys
from collections import defaultdict

# Pins by role; every other pin of a cell is an input
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM",
               "dout0", "dout1"}
CLOCK_PINS = {"CLK", "CLK_N", "GATE_N", "clk0", "clk1"}
RESET_PINS = {"RESET_B", "SET_B"}
SCAN_PINS = {"SCD", "SCE"}
FLOP = re.compile(r"sky130_fd_sc_hd__(dfrtp|dfrtn|dfstp|dfxtp|dfxbp|edfxtp|sdfrtp|sdfstp|sdfxtp|sedfxtp|dfbbp)")
CLOCK_CELL = re.compile(r"sky130_fd_sc_hd__(dlclkp|sdlclkp)")
MACRO = re.compile(r"sky130_sram_")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
FUNCTION = re.compile(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', re.S)


def stop(message):
    sys.exit(f"reset_domains: {message}")


# Liberty functions, for the constants of the test inputs

def read_functions(path):
    functions = {}
    text = open(path).read()
    for match in re.finditer(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        depth = 0
        start = match.end() - 1
        for position in range(start, len(text)):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    break
        body = text[start:position]
        functions[match.group(1)] = dict(FUNCTION.findall(body))
    if not functions:
        stop(f"{path}: no cells read")
    return functions


def tokens(expression):
    return re.findall(r"[A-Za-z_]\w*|[01]|[!&|^()'*+]", expression)


def evaluate(expression, values):
    """Three-valued value of a Liberty function; None is unknown."""
    items = tokens(expression)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def inverse(value):
        return None if value is None else 1 - value

    def atom():
        token = take()
        if token == "!":
            value = inverse(atom())
        elif token == "(":
            value = either()
            if take() != ")":
                raise ValueError(expression)
        elif token in ("0", "1"):
            value = int(token)
        else:
            value = values.get(token)
        while peek() == "'":
            take()
            value = inverse(value)
        return value

    def both():
        value = atom()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", "^", ")")):
            if peek() in ("&", "*"):
                take()
            other = atom()
            value = 0 if 0 in (value, other) else (None if None in (value, other) else 1)
        return value

    def differ():
        value = both()
        while peek() == "^":
            take()
            other = both()
            value = None if None in (value, other) else value ^ other
        return value

    def either():
        value = differ()
        while peek() in ("|", "+"):
            take()
            other = differ()
            value = 1 if 1 in (value, other) else (None if None in (value, other) else 0)
        return value

    return either()


# Netlist

def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+\w+.*?;(.*?)\bendmodule", text, re.S)
    if not module:
        stop(f"{path}: no module")
    body = module.group(1)
    ports = set()
    for declaration in re.finditer(r"^\s*(input|output)\s+(\[[^\]]+\]\s*)?([^;]+);", body, re.M):
        for name in declaration.group(3).split(","):
            ports.add(name.strip())
    cells = []
    for match in INSTANCE.finditer(body):
        kind, name, pins = match.groups()
        if kind in ("input", "output", "wire", "assign", "module"):
            continue
        cells.append((kind, name.lstrip("\\").strip(), dict(PIN.findall(pins))))
    if not cells:
        stop(f"{path}: no cells")
    return ports, cells


def port_base(net):
    return re.sub(r"\[\d+\]$", "", net)


def register_name(pins, instance):
    return pins.get("Q", instance).lstrip("\\").strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--constant", action="append", default=[],
                        help="PORT=VALUE held in the functional modes")
    parser.add_argument("--synchronous", action="append", default=[],
                        help="reset port that is asserted and released on its clock")
    parser.add_argument("--synchronizer", default=r"u_sync\w*\.stage1$",
                        help="first stages, which take foreign values by design")
    parser.add_argument("--allow", action="append", default=[],
                        help="ROOT=REGEX: registers that may take values cleared by ROOT")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    functions = read_functions(options.liberty)
    ports, cells = read_netlist(options.netlist)
    constants = {}
    for item in options.constant:
        port, value = item.split("=")
        if port not in ports:
            stop(f"constant {port} is not a port")
        constants[port] = int(value)

    # drivers and constant nets
    driver = {}
    for index, (kind, name, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                for bit in net.strip("{} ").split(","):
                    driver[bit.strip()] = (index, pin)
    value = {net: level for net, level in constants.items()}
    value.update({"1'b0": 0, "1'h0": 0, "1'b1": 1, "1'h1": 1})
    changed = True
    while changed:
        changed = False
        for kind, name, pins in cells:
            if FLOP.match(kind) or MACRO.match(kind) or kind not in functions:
                continue
            for pin, expression in functions[kind].items():
                net = pins.get(pin)
                if not net or net in value:
                    continue
                inputs = {p: value.get(n) for p, n in pins.items() if p not in OUTPUT_PINS}
                level = evaluate(expression, inputs)
                if level is not None:
                    value[net] = level
                    changed = True

    def sources(net, seen):
        """Registers, macros and ports behind a net, through logic that the constants leave open."""
        found = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if not net or net in seen or net in value:
                continue
            seen.add(net)
            if net not in driver:
                base = port_base(net)
                if base in ports:
                    found.add(("port", base))
                    continue
                stop(f"net {net} has no driver")
            index, pin = driver[net]
            kind, name, pins = cells[index]
            if FLOP.match(kind):
                found.add(("register", register_name(pins, name)))
            elif MACRO.match(kind):
                found.add(("macro", name))
            elif CLOCK_CELL.match(kind):
                found.add(("clock", name))
            elif kind not in functions:
                stop(f"cell {kind} ({name}) is not in the Liberty")
            else:
                stack.extend(pins[input_pin] for input_pin in open_inputs(kind, pins, pin))
        return found

    def open_inputs(kind, pins, output):
        """Inputs whose change can reach the output with the constants applied."""
        known = {p: value[n] for p, n in pins.items() if p not in OUTPUT_PINS and n in value}
        free = [p for p in pins if p not in OUTPUT_PINS and p not in known]
        expression = functions[kind].get(output)
        if expression is None:
            stop(f"cell {kind} has no function for {output}")
        reached = []
        for pin in free:
            others = [p for p in free if p != pin]
            for code in range(1 << len(others)):
                levels = dict(known)
                levels.update({p: (code >> bit) & 1 for bit, p in enumerate(others)})
                low = evaluate(expression, {**levels, pin: 0})
                high = evaluate(expression, {**levels, pin: 1})
                if low != high:
                    reached.append(pin)
                    break
        return reached

    # reset roots of every register
    registers = {}
    for kind, name, pins in cells:
        if not FLOP.match(kind):
            continue
        roots = set()
        for pin in RESET_PINS & pins.keys():
            roots |= sources(pins[pin], set())
        registers[register_name(pins, name)] = (kind, pins, roots)

    # a root clears at once when it is a port or a register cleared by one
    def asynchronous(root):
        kind, name = root
        if kind == "port":
            return name not in constants and name not in options.synchronous
        return kind == "register" and name in registers and bool(registers[name][2])

    def domain(roots):
        return tuple(sorted(name for kind, name in roots if asynchronous((kind, name))))

    findings = defaultdict(set)
    for destination, (kind, pins, roots) in registers.items():
        if re.search(options.synchronizer, destination) or not roots:
            continue
        own = {name for _, name in roots}
        seen = set()
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin in CLOCK_PINS or pin in RESET_PINS:
                continue
            if pin in SCAN_PINS and "scan_en" in constants:
                continue
            for source_kind, source in sources(net, seen):
                if source_kind != "register" or source == destination:
                    continue
                foreign = [root for root in domain(registers[source][2]) if root not in own]
                for root in foreign:
                    findings[(root, tuple(sorted(name for _, name in roots)))].add((destination, source))

    with open(options.report, "w") as report:
        details = open(options.report + ".pairs", "w")
        for (root, resets), pairs in sorted(findings.items()):
            for destination, source in sorted(pairs):
                details.write(f"{root}\t{destination}\t{source}\n")
        details.close()
        report.write("clearing root\tdestination resets\tregisters\tfirst destination\tits source\n")
        for (root, resets), pairs in sorted(findings.items()):
            destinations = sorted({destination for destination, _ in pairs})
            first = sorted(pairs)[0]
            report.write(f"{root}\t{' & '.join(resets) or 'none'}\t{len(destinations)}\t{first[0]}\t{first[1]}\n")
        report.write(f"total\t\t{sum(len({d for d, _ in p}) for p in findings.values())}\n")
    print(open(options.report).read(), end="")

    allowed = [item.split("=", 1) for item in options.allow]
    faults = 0
    for (root, resets), pairs in sorted(findings.items()):
        for destination, source in sorted(pairs):
            if not any(root == name and re.search(pattern, destination) for name, pattern in allowed):
                faults += 1
                if faults <= 20:
                    print(f"FAIL {destination} takes {source}, which {root} clears at any time")
    for name, pattern in allowed:
        if not any(root == name and re.search(pattern, d) for (root, _), pairs in findings.items() for d, _ in pairs):
            faults += 1
            print(f"FAIL allowed {name}={pattern} matches nothing")
    if faults:
        sys.exit(f"reset_domains: {faults} faults")
    print("no register takes a value that another domain's reset clears at any time, beyond the allowed list")


if __name__ == "__main__":
    main()
