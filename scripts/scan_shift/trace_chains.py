#!/usr/bin/env python3
"""Scan chain trace on a netlist."""

import argparse
import math
import re
import sys

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|([()\[\]{}.,;:=]))")
DECLARATIONS = {"input", "output", "inout", "wire"}
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
AND_GATE = re.compile(r"sg13g2_and2_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            rest = text[position:].strip()
            if rest:
                line = text.count("\n", 0, position) + 1
                raise NetlistError(f"line {line}: cannot read {rest.splitlines()[0][:60]!r}")
            return tokens
        escaped, word, number, mark = match.groups()
        if escaped is not None:
            tokens.append(("name", escaped[1:]))
        elif word is not None:
            tokens.append(("name", word))
        elif number is not None:
            tokens.append(("const", number))
        else:
            tokens.append(("mark", mark))
        position = match.end()


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token == ("name", "endmodule") and not statement:
            yield [token]
            continue
        statement.append(token)
        if token == ("mark", ";"):
            yield statement
            statement = []
    if statement:
        raise NetlistError("netlist ends inside a statement")


def net_expression(tokens, index):
    """Read one net expression; return its bit names and the next index."""
    kind, value = tokens[index]
    if kind == "const":
        return [None], index + 1
    if (kind, value) == ("mark", "{"):
        bits = []
        index += 1
        while tokens[index] != ("mark", "}"):
            more, index = net_expression(tokens, index)
            bits.extend(more)
            if tokens[index] == ("mark", ","):
                index += 1
        return bits, index + 1
    if kind != "name":
        raise NetlistError(f"unexpected {value!r} in a connection")
    if tokens[index + 1] == ("mark", "["):
        if tokens[index + 3] == ("mark", "]"):
            return [f"{value}[{tokens[index + 2][1]}]"], index + 4
        raise NetlistError(f"part select of {value} is not read")
    return [value], index + 1


def read_netlist(path, top):
    with open(path) as handle:
        tokens = tokenize(handle.read())
    cells = {}
    aliases = {}
    widths = {}
    module = None
    found = False
    for statement in split_statements(tokens):
        head = statement[0][1]
        if head == "module":
            module = statement[1][1]
            found = found or module == top
            continue
        if head == "endmodule":
            module = None
            continue
        if module is None:
            raise NetlistError(f"statement outside a module: {head}")
        if module != top:
            continue
        if head in DECLARATIONS:
            width = 1
            if statement[1] == ("mark", "["):
                width = abs(int(statement[2][1]) - int(statement[4][1])) + 1
            for kind, value in statement[1:]:
                if kind == "name":
                    widths[value] = width
            continue
        if head == "assign":
            left, index = net_expression(statement, 1)
            if statement[index] != ("mark", "="):
                raise NetlistError(f"cannot read assign to {left}")
            right, index = net_expression(statement, index + 1)
            if len(left) != 1 or len(right) != 1 or statement[index] != ("mark", ";"):
                raise NetlistError(f"cannot read assign to {left}")
            aliases[left[0]] = right[0]
            continue

        # Instance with named connections
        if statement[1][0] != "name" or statement[2] != ("mark", "("):
            raise NetlistError(f"cannot read statement starting {head} {statement[1][1]}")
        name = statement[1][1]
        pins = {}
        index = 3
        while statement[index] != ("mark", ")"):
            if statement[index] != ("mark", ".") or statement[index + 2] != ("mark", "("):
                raise NetlistError(f"instance {name}: cannot read its connections")
            pin = statement[index + 1][1]
            if statement[index + 3] == ("mark", ")"):
                bits, index = [None], index + 3
            else:
                bits, index = net_expression(statement, index + 3)
            if statement[index] != ("mark", ")"):
                raise NetlistError(f"instance {name}: cannot read pin {pin}")
            pins[pin] = bits[0] if len(bits) == 1 else bits
            index += 1
            if statement[index] == ("mark", ","):
                index += 1
        cells[name] = (head, pins)
    if not found:
        raise NetlistError(f"module {top} not found")
    return cells, aliases, widths


def read_chain_file(path):
    chains = {}
    clocks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3 or not fields[0].isdigit():
                raise NetlistError(f"{path} line {number}: cannot read {line.strip()!r}")
            chain = int(fields[0])
            if clocks.setdefault(chain, fields[1]) != fields[1]:
                raise NetlistError(f"{path} line {number}: chain {chain} changes clock")
            chains.setdefault(chain, []).append(fields[2].replace("\\", ""))
    if not chains:
        raise NetlistError(f"{path} holds no chain")
    return chains, clocks


class Netlist:
    def __init__(self, cells, aliases, widths):
        self.cells = cells
        self.aliases = aliases
        self.widths = widths
        self.drivers = {}
        for name, (cell, pins) in cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and isinstance(net, str):
                    self.drivers[net] = name

    def resolve(self, net):
        for _ in range(1000):
            if net not in self.aliases:
                return net
            net = self.aliases[net]
        raise NetlistError(f"assign loop at {net}")

    def root(self, net, through_gates):
        """Follow buffers, inverters and optionally clock gates back to a port; return it and the inversion."""
        inverted = 0
        for _ in range(1000):
            net = self.resolve(net)
            if net is None:
                return "unconnected", inverted
            driver = self.drivers.get(net)
            if driver is None:
                return net, inverted
            cell, pins = self.cells[driver]
            if INVERTER.match(cell):
                inverted ^= 1
                net = pins["A"]
            elif BUFFER.match(cell):
                net = pins["A"]
            elif through_gates and CLOCK_GATE.match(cell):
                net = pins["CLK"]
            else:
                return f"{cell} {driver}", inverted
        raise NetlistError(f"no root found behind {net}")

    def trace(self, chain):
        """Walk from scan_out back to scan_in; return the flops from scan_in on and the inversion."""
        start = f"scan_in[{chain}]"
        net = f"scan_out[{chain}]"
        flops = []
        seen = set()
        inverted = 0
        load = f"port scan_out[{chain}]"
        while True:
            net = self.resolve(net)
            if net == start:
                flops.reverse()
                return flops, inverted
            if net is None:
                raise NetlistError(f"{load} is unconnected, {len(flops)} flops from scan_out")
            driver = self.drivers.get(net)
            if driver is None:
                raise NetlistError(f"net {net} at {load} has no driver, {len(flops)} flops from scan_out")
            if driver in seen:
                raise NetlistError(f"loop at {driver}")
            seen.add(driver)
            cell, pins = self.cells[driver]
            if SCAN_FLOP.match(cell):
                flops.append(driver)
                load = f"{driver} pin SCD"
                net = pins.get("SCD")
            elif INVERTER.match(cell):
                inverted ^= 1
                load = f"{driver} pin A"
                net = pins.get("A")
            elif BUFFER.match(cell):
                load = f"{driver} pin A"
                net = pins.get("A")
            elif AND_GATE.match(cell) and not flops and self.root(pins.get("B"), False)[0] == "scan_en":
                # scan_en holds scan_out at 0 in functional use
                load = f"{driver} pin A"
                net = pins.get("A")
            else:
                raise NetlistError(f"net {net} is driven by {cell} {driver} after {len(flops)} flops")


def latency(clock_inversions):
    """Shift cycles from scan_in, driven after a rising edge, to scan_out, sampled before the next one."""
    time = 0.0
    for inverted in clock_inversions:
        edge = 0.5 if inverted else 0.0
        time = math.floor(time - edge) + 1 + edge
    return math.floor(time)


def main():
    parser = argparse.ArgumentParser(description="Trace scan chains on a netlist")
    parser.add_argument("netlist")
    parser.add_argument("chain_file")
    parser.add_argument("include", help="SystemVerilog include written for the testbench")
    parser.add_argument("--top", default="whimbrel_fcc")
    parser.add_argument("--ignore-order", action="store_true",
                        help="compare chain lengths and clocks only, not flop order")
    options = parser.parse_args()

    try:
        print(f"trace: reading {options.chain_file}", flush=True)
        expected, clocks = read_chain_file(options.chain_file)
        chain_count = max(expected) + 1
        if sorted(expected) != list(range(chain_count)):
            raise NetlistError(f"chain file numbers chains {sorted(expected)}")
        print(f"trace: reading {options.netlist}", flush=True)
        netlist = Netlist(*read_netlist(options.netlist, options.top))
        ports = netlist.widths.get("scan_out", 0)
        if ports != chain_count:
            raise NetlistError(f"{ports} scan_out ports in the netlist, {chain_count} chains in the chain file")
    except (OSError, NetlistError) as error:
        print(f"FAIL trace: {error}")
        return 1
    print(f"trace: {len(netlist.cells)} instances, {chain_count} chains in the chain file", flush=True)

    failures = 0
    latencies = []
    for chain in range(chain_count):
        wanted = expected[chain]
        inversions = [0] * len(wanted)
        problems = []
        try:
            flops, inverted = netlist.trace(chain)
        except NetlistError as error:
            flops, inverted = None, 0
            problems.append(str(error))
        if flops is not None:
            if inverted:
                problems.append("scan path is inverted")
            if len(flops) != len(wanted):
                problems.append(f"{len(flops)} flops in the netlist, {len(wanted)} in the chain file")
            elif options.ignore_order:
                if set(flops) != set(wanted):
                    print(f"trace: chain {chain} holds other flops than the chain file (order not checked)")
            else:
                for position, (found, listed) in enumerate(zip(flops, wanted)):
                    if found != listed:
                        problems.append(f"position {position} holds {found}, chain file lists {listed}")
                        break

            # Check the clock and scan enable of every flop
            inversions = []
            for name in flops:
                pins = netlist.cells[name][1]
                clock, clock_inverted = netlist.root(pins["CLK"], True)
                enable, enable_inverted = netlist.root(pins["SCE"], False)
                inversions.append(clock_inverted)
                if clock != clocks[chain]:
                    problems.append(f"{name} is clocked from {clock}, not {clocks[chain]}")
                    break
                if enable != "scan_en" or enable_inverted:
                    problems.append(f"{name} takes SCE from {enable}, not scan_en")
                    break
            if len(inversions) != len(wanted):
                inversions = [0] * len(wanted)
        latencies.append(latency(inversions))
        if problems:
            failures += 1
            print(f"FAIL trace: chain {chain} on {clocks[chain]}: {'; '.join(problems)}")
        else:
            falling = sum(inversions)
            agreement = "length agrees with" if options.ignore_order else "agrees with"
            print(f"trace: chain {chain} on {clocks[chain]}: {len(flops)} flops ({falling} on the falling edge), "
                  f"shift latency {latencies[-1]} cycles, {agreement} the chain file", flush=True)

    # Write the expected lengths from the chain file for the testbench
    with open(options.include, "w") as handle:
        handle.write("// Scan chains under test\n\n")
        handle.write(f"localparam int CHAINS = {chain_count};\n")
        handle.write("localparam int CHAIN_FLOPS [CHAINS] = '{%s};\n"
                     % ", ".join(str(len(expected[chain])) for chain in range(chain_count)))
        handle.write("localparam int CHAIN_LATENCY [CHAINS] = '{%s};\n" % ", ".join(map(str, latencies)))
        handle.write("localparam string CHAIN_CLOCK [CHAINS] = '{%s};\n"
                     % ", ".join(f'"{clocks[chain]}"' for chain in range(chain_count)))
    print(f"trace: wrote {options.include}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
