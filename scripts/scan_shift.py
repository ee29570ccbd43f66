#!/usr/bin/env python3
"""Scan chains of a flat netlist, traced from scan_in to scan_out, and a shift testbench for them."""

import argparse
import json
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{},.;:=#])
  | (?P<space>\s+)
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}


class Netlist:
    """Instances of one flat module: cell, name and the net on each pin."""

    def __init__(self, path, top):
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        tokens = [(kind, text) for kind, text in self.tokens(Path(path).read_text())]
        self.parse(tokens, top)

    @staticmethod
    def tokens(text):
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind in ("comment", "space"):
                continue
            value = match.group()
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            yield kind, value

    def parse(self, tokens, top):
        position = 0
        while position < len(tokens) and tokens[position] != ("name", "module"):
            position += 1
        while position < len(tokens):
            if tokens[position] == ("name", "module") and tokens[position + 1][1] == top:
                break
            position += 1
        else:
            raise ValueError(f"no module {top}")
        position = self.skip_statement(tokens, position)

        while position < len(tokens):
            kind, text = tokens[position]
            if text == "endmodule":
                return
            if text in DECLARATIONS:
                end = self.skip_statement(tokens, position)
                if text in ("input", "output", "inout"):
                    self.declare_ports(tokens[position:end], text)
                position = end
            elif text == "assign":
                end = self.skip_statement(tokens, position)
                equals = next(index for index in range(position, end) if tokens[index][1] == "=")
                left = self.bits(tokens[position + 1:equals])
                right = self.bits(tokens[equals + 1:end - 1])
                for target, source in zip(left, right):
                    self.aliases[target] = source
                position = end
            elif kind == "name":
                position = self.instance(tokens, position)
            else:
                raise ValueError(f"unexpected '{text}' in module {top}")
        raise ValueError(f"module {top} has no endmodule")

    @staticmethod
    def skip_statement(tokens, position):
        while tokens[position][1] != ";":
            position += 1
        return position + 1

    def declare_ports(self, statement, direction):
        texts = [text for kind, text in statement]
        low = high = None
        if "[" in texts:
            opening = texts.index("[")
            high, low = int(texts[opening + 1]), int(texts[opening + 3])
            texts = texts[opening + 5:]
        else:
            texts = texts[1:]
        for name in texts:
            if name in (",", ";", "wire", "reg", "logic"):
                continue
            if low is None:
                self.ports[name] = direction
            else:
                for bit in range(min(low, high), max(low, high) + 1):
                    self.ports[f"{name}[{bit}]"] = direction

    @staticmethod
    def bits(expression):
        """Single-bit nets of an expression, most significant first; constants become None."""
        texts = [text for kind, text in expression]
        if not texts:
            return [None]
        if texts[0] == "{":
            found = []
            depth = 0
            part = []
            for kind, text in expression[1:-1]:
                if text == "," and depth == 0:
                    found += Netlist.bits(part)
                    part = []
                    continue
                depth += {"{": 1, "}": -1}.get(text, 0)
                part.append((kind, text))
            return found + Netlist.bits(part)
        if "'" in texts[0] or texts[0].isdigit():
            return [None]
        if len(texts) == 4 and texts[1] == "[":
            return [f"{texts[0]}[{texts[2]}]"]
        return [texts[0]]

    def instance(self, tokens, position):
        cell = tokens[position][1]
        position += 1
        if tokens[position][1] == "#":
            depth = 0
            position += 1
            while True:
                depth += {"(": 1, ")": -1}.get(tokens[position][1], 0)
                position += 1
                if depth == 0:
                    break
        name = tokens[position][1]
        position += 2
        pins = {}
        while tokens[position][1] != ")":
            if tokens[position][1] == ",":
                position += 1
                continue
            if tokens[position][1] != ".":
                raise ValueError(f"{name}: connections by position are not read")
            pin = tokens[position + 1][1]
            position += 3
            depth = 1
            start = position
            while depth:
                depth += {"(": 1, ")": -1}.get(tokens[position][1], 0)
                position += 1
            pins[pin] = self.bits(tokens[start:position - 1])
        self.instances[name] = (cell, pins)
        return self.skip_statement(tokens, position)

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


class Library:
    """Pin directions and the functions that matter for chains, from Liberty."""

    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            cell = pin = None
            for line in Path(path).read_text().splitlines():
                line = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    cell = self.cells.setdefault(match.group(1), {"pins": {}, "latch": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    pin = cell["pins"].setdefault(match.group(1), {})
                elif re.match(r"latch\s*\(", line):
                    cell["latch"] = True
                elif pin is not None:
                    match = re.match(r'(direction|function)\s*:\s*"?([^";]+)"?\s*;', line)
                    if match:
                        pin[match.group(1)] = match.group(2).strip()

    def kind(self, cell):
        """'buffer', 'inverter', 'scan', 'latch' or None."""
        entry = self.cells.get(cell)
        if entry is None:
            return None
        pins = entry["pins"]
        inputs = [name for name, pin in pins.items() if pin.get("direction") == "input"]
        outputs = [pin for pin in pins.values() if pin.get("direction") == "output"]
        if "SCD" in pins and "SCE" in pins:
            return "scan"
        if entry["latch"] and "D" in pins:
            return "latch"
        if len(inputs) == 1 and len(outputs) == 1:
            function = outputs[0].get("function", "").replace("(", "").replace(")", "").replace(" ", "")
            if function == inputs[0]:
                return "buffer"
            if function == "!" + inputs[0]:
                return "inverter"
        return None

    def outputs(self, cell):
        return [name for name, pin in self.cells[cell]["pins"].items() if pin.get("direction") == "output"]


def trace_chains(netlist, library, inputs, outputs):
    """Each chain as (scan_in bit, scan_out bit, flops, lockup latches, inverted)."""
    loads = {}
    for name, (cell, pins) in netlist.instances.items():
        if cell not in library.cells:
            continue
        directions = library.cells[cell]["pins"]
        for pin, bits in pins.items():
            if directions.get(pin, {}).get("direction") == "input" and bits[0] is not None:
                loads.setdefault(netlist.net(bits[0]), []).append((name, pin))
    output_bits = {netlist.net(port): port for port in netlist.ports if re.fullmatch(rf"{outputs}\[\d+\]", port)}

    def output_net(name, pin):
        bits = netlist.instances[name][1].get(pin)
        return netlist.net(bits[0]) if bits and bits[0] is not None else None

    def successors(net, inverted):
        found = []
        pending = [(net, inverted)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if net in output_bits:
                found.append(("port", output_bits[net], inverted))
            for name, pin in loads.get(net, []):
                cell = netlist.instances[name][0]
                kind = library.kind(cell)
                if kind in ("buffer", "inverter"):
                    pending.append((output_net(name, library.outputs(cell)[0]), inverted ^ (kind == "inverter")))
                elif kind == "scan" and pin == "SCD":
                    found.append(("flop", name, inverted))
                elif kind == "latch" and pin == "D":
                    found.append(("latch", name, inverted))
        return found

    chains = []
    in_ports = sorted((port for port in netlist.ports if re.fullmatch(rf"{inputs}\[\d+\]", port)),
                      key=lambda port: int(port.split("[")[1][:-1]))
    if not in_ports:
        raise ValueError(f"the netlist has no {inputs} port")
    for port in in_ports:
        flops = []
        lockups = []
        visited = set()
        net, inverted = netlist.net(port), False
        while True:
            found = successors(net, inverted)
            if len(found) != 1:
                where = f"after {flops[-1]}" if flops else f"at {port}"
                what = ", ".join(f"{kind} {name}" for kind, name, flag in found) or "nothing"
                raise ValueError(f"the chain from {port} reaches {what} {where}")
            kind, name, inverted = found[0]
            if kind == "port":
                chains.append((port, name, flops, lockups, inverted))
                break
            if name in visited:
                raise ValueError(f"the chain from {port} loops at {name}")
            visited.add(name)
            if kind == "latch":
                lockups.append(name)
                net = output_net(name, "Q")
                continue
            flops.append(name)
            cell_pins = netlist.instances[name][1]
            if "Q" in cell_pins:
                net = output_net(name, "Q")
            else:
                net, inverted = output_net(name, "Q_N"), not inverted
    ends = [chain[1] for chain in chains]
    if len(set(ends)) != len(ends):
        raise ValueError("two chains end on one scan output")
    return chains


def bit_index(port):
    return int(port.split("[")[1][:-1])


def testbench(netlist, chains, held, top, bench, extra_cycles):
    """A testbench that shifts a pseudo-random pattern through every chain and checks each bit out."""
    longest = max(len(chain[2]) for chain in chains)
    cycles = 2 * longest + extra_cycles
    count = len(chains)
    ins = ", ".join(str(bit_index(chain[0])) for chain in chains)
    outs = ", ".join(str(bit_index(chain[1])) for chain in chains)
    lengths = ", ".join(str(len(chain[2])) for chain in chains)
    inverted = ", ".join("1'b1" if chain[4] else "1'b0" for chain in chains)

    buses = {}
    for port, direction in netlist.ports.items():
        base = port.split("[")[0]
        buses.setdefault(base, [direction, 0])[1] += 1
    connections = []
    for base, (direction, width) in sorted(buses.items()):
        if base in ("scan_in", "scan_out", "scan_clk"):
            connections.append(f"    .{base}({base})")
        elif direction != "input":
            connections.append(f"    .{base}()")
        elif base in held:
            value = held[base]
            connections.append(f"    .{base}({width}'b{str(value) * width})")
        else:
            connections.append(f"    .{base}({width}'b0)")
    macros = [name for name, (cell, pins) in netlist.instances.items() if cell.startswith("sky130_sram_")]
    quiet = "\n".join(f"  defparam dut.\\{name} .VERBOSE = 0;" for name in macros)
    width_in = buses["scan_in"][1]
    ports = ",\n".join(connections)

    return f"""// Scan shift through every chain of the {top} netlist
`timescale 1ns/1ps

module {bench};
  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int IN_BIT [CHAINS] = '{{{ins}}};
  localparam int OUT_BIT [CHAINS] = '{{{outs}}};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{inverted}}};

  logic scan_clk = 1'b0;
  logic [{width_in - 1}:0] scan_in = '0;
  wire [{buses["scan_out"][1] - 1}:0] scan_out;

  {top} dut (
{ports}
  );

  // The SRAM models print every access unless told otherwise
{quiet}

  always #20 scan_clk = ~scan_clk;

  bit driven [CHAINS][CYCLES + 1];
  logic [15:0] pattern [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  int total_errors;

  // One 16-bit LFSR a chain, each from its own seed
  function automatic logic next_bit(int chain);
    logic feedback;
    feedback = pattern[chain][15] ^ pattern[chain][13] ^ pattern[chain][12] ^ pattern[chain][10];
    pattern[chain] = {{pattern[chain][14:0], feedback}};
    return feedback;
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 16'hace1 ^ (16'h1357 * (chain + 1));
      driven[chain][0] = next_bit(chain);
      scan_in[IN_BIT[chain]] = driven[chain][0];
    end

    // After rising edge p the last flop of a chain of length L holds the bit driven before edge p - L + 1
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          logic expected;
          expected = driven[chain][cycle - LENGTH[chain]] ^ INVERTED[chain];
          checked[chain]++;
          if (scan_out[OUT_BIT[chain]] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 5) begin
              $display("chain %0d: scan_out[%0d] is %b after %0d edges, expected %b", chain, OUT_BIT[chain],
                       scan_out[OUT_BIT[chain]], cycle, expected);
            end
          end
        end
        driven[chain][cycle] = next_bit(chain);
        scan_in[IN_BIT[chain]] = driven[chain][cycle];
      end
    end

    total_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: scan_in[%0d] to scan_out[%0d], %0d flops, %0d bits checked, %0d wrong", chain,
               IN_BIT[chain], OUT_BIT[chain], LENGTH[chain], checked[chain], errors[chain]);
      total_errors += errors[chain];
    end
    if (total_errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("SCAN SHIFT FAIL: %0d bits wrong", total_errors);
    end
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--liberty", nargs="+", required=True, help="cell libraries of the netlist")
    parser.add_argument("--top", default="asrc")
    parser.add_argument("--design", type=Path, help="design.json, whose resets are held inactive")
    parser.add_argument("--chains", type=int, default=8, help="number of chains expected")
    parser.add_argument("--bench", type=Path, help="testbench to write")
    parser.add_argument("--report", type=Path, help="chain listing to write")
    parser.add_argument("--extra-cycles", type=int, default=16)
    options = parser.parse_args()

    netlist = Netlist(options.netlist, options.top)
    library = Library(options.liberty)
    try:
        chains = trace_chains(netlist, library, "scan_in", "scan_out")
    except ValueError as error:
        sys.exit(f"scan_shift: {error}")
    if len(chains) != options.chains:
        sys.exit(f"scan_shift: {len(chains)} chains traced, {options.chains} expected")

    # Scan mode and enable high, every reset inactive, every other input low
    held = {"scan_mode": 1, "scan_en": 1}
    if options.design:
        design = json.loads(options.design.read_text())
        for reset in [design.get("reset")] + design.get("more_resets", []):
            if reset:
                held[reset["port"]] = 1 if reset.get("active", "low") == "low" else 0

    for port, end, flops, lockups, inverted in chains:
        print(f"{port} to {end}: {len(flops)} flops, {len(lockups)} lockup latches"
              f"{', inverted' if inverted else ''}")
    if options.report:
        with open(options.report, "w") as stream:
            for port, end, flops, lockups, inverted in chains:
                stream.write(f"chain {port} {end} {len(flops)}\n")
                stream.writelines(f"  {flop}\n" for flop in flops)
    if options.bench:
        options.bench.write_text(testbench(netlist, chains, held, options.top, options.bench.stem,
                                           options.extra_cycles))
    return 0


if __name__ == "__main__":
    sys.exit(main())
