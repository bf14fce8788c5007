#!/usr/bin/env python3
"""Trace the scan chains of a gate netlist and write their lengths and inversions for the shift bench."""

import argparse
import gzip
import re
import sys
from collections import defaultdict


def read_liberty(paths):
    """Pin directions of every cell, and which cells are plain buffers or inverters."""
    directions = {}
    repeaters = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as text:
            for line in text:
                if "cell (" in line:
                    match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                    if match:
                        cell = match.group(1)
                        directions[cell] = {}
                        pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if pin is None:
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match:
                    directions[cell][pin] = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match:
                    function = match.group(1).replace(" ", "").replace("(", "").replace(")", "")
                    repeaters.setdefault(cell, []).append((pin, function))

    # Single input, single output, function the input or its inverse
    kinds = {}
    for cell, functions in repeaters.items():
        inputs = [p for p, d in directions[cell].items() if d == "input"]
        outputs = [p for p, d in directions[cell].items() if d == "output"]
        if len(inputs) != 1 or len(outputs) != 1 or len(functions) != 1:
            continue
        output, function = functions[0]
        if function == inputs[0]:
            kinds[cell] = ("buffer", inputs[0], output)
        elif function in ("!" + inputs[0], inputs[0] + "'"):
            kinds[cell] = ("inverter", inputs[0], output)
    return directions, kinds


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []


def bits(range_text, name):
    if not range_text:
        return [name]
    high, low = (int(v) for v in range_text.strip("[]").split(":"))
    step = -1 if high >= low else 1
    return ["%s[%d]" % (name, i) for i in range(high, low + step, step)]


TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ]+|[{}(),;.:\[\]]|\S")


def net_name(token):
    return token[1:].strip() if token.startswith("\\") else token


def read_netlist(path):
    """Flat structural Verilog as OpenROAD writes it: instances with named pins, nets as bits."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    modules = {}
    for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S):
        tokens = TOKEN.findall(body)
        module = Module(net_name(tokens[0]))
        modules[module.name] = module
        vectors = {}
        position = tokens.index(";") + 1
        while position < len(tokens):
            statement = []
            while tokens[position] != ";":
                statement.append(tokens[position])
                position += 1
            position += 1
            keyword = statement[0]
            if keyword in ("input", "output", "inout", "wire"):
                range_text = ""
                names = statement[1:]
                if names[0] == "[":
                    close = names.index("]")
                    range_text = "[" + "".join(names[1:close]) + "]"
                    names = names[close + 1:]
                for name in (net_name(n) for n in names if n != ","):
                    if range_text:
                        vectors[name] = bits(range_text, name)
                    if keyword != "wire":
                        for bit in bits(range_text, name):
                            module.ports[bit] = keyword
                continue
            if keyword == "assign":
                raise SystemExit("%s: assign statements are not expected in module %s" % (path, module.name))
            cell = net_name(keyword)
            instance = net_name(statement[1])
            pins = {}
            index = 3
            while index < len(statement) - 1:
                if statement[index] != ".":
                    index += 1
                    continue
                pin = statement[index + 1]
                depth = 0
                index += 2
                connection = []
                while True:
                    token = statement[index]
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    elif token not in ("{", "}", ","):
                        connection.append(token)
                    index += 1
                nets = []
                for token in connection:
                    name = net_name(token)
                    nets.extend(vectors.get(name, [name]) if not token.startswith("\\") else [name])
                pins[pin] = nets
                index += 1
            module.instances.append((cell, instance, pins))
    return modules


class Chains:
    """Chains of one module, traced forward from each scan_in bit to the scan_out bit of the same number."""

    def __init__(self, module, modules, directions, kinds):
        self.module = module
        self.errors = []
        self.chains = {}
        self.scan_flops = set()
        self.plain_flops = 0
        self.sinks = defaultdict(list)
        self.below = {}
        self.chained = set()

        for cell, instance, pins in module.instances:
            if cell in modules:
                if cell not in self.below:
                    self.below[cell] = Chains(modules[cell], modules, directions, kinds)
                cell_pins = modules[cell].ports
            else:
                cell_pins = directions.get(cell)
                if cell_pins is None:
                    continue
            if "SI" in cell_pins and "QN" in cell_pins:
                self.scan_flops.add(instance)
            elif cell.startswith("DFF"):
                self.plain_flops += 1
            for pin, nets in pins.items():
                pin_bits = [pin] if len(nets) == 1 else ["%s[%d]" % (pin, len(nets) - 1 - i) for i in range(len(nets))]
                for pin_bit, net in zip(pin_bits, nets):
                    if cell_pins.get(pin_bit, cell_pins.get(pin)) == "input":
                        self.sinks[net].append((cell, instance, pin_bit, pins))

        self.kinds = kinds
        self.modules = modules
        for bit in sorted(module.ports, key=self.port_order):
            match = re.match(r"scan_in\[(\d+)\]$", bit)
            if match and module.ports[bit] == "input":
                self.trace(int(match.group(1)))

        for child in self.below.values():
            self.errors.extend(child.errors)
        unchained = self.scan_flops - self.chained
        for instance in sorted(unchained)[:10]:
            self.errors.append("%s: scan flop %s is on no chain" % (module.name, instance))
        if len(unchained) > 10:
            self.errors.append("%s: %d more scan flops are on no chain" % (module.name, len(unchained) - 10))

    @staticmethod
    def port_order(bit):
        match = re.match(r"(.*)\[(\d+)\]$", bit)
        return (match.group(1), int(match.group(2))) if match else (bit, -1)

    def next_stops(self, net, inverted):
        """Scan flops, blocks and ports that a net reaches through buffers and inverters."""
        stops = []
        pending = [(net, inverted)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.match(r"scan_out\[\d+\]$", net) and self.module.ports.get(net) == "output":
                stops.append(("port", net, inverted))
            for cell, instance, pin, pins in self.sinks.get(net, []):
                if cell in self.kinds and pin == self.kinds[cell][1]:
                    kind, _, output = self.kinds[cell]
                    for out_net in pins.get(output, []):
                        pending.append((out_net, inverted ^ (kind == "inverter")))
                elif instance in self.scan_flops and pin == "SI":
                    stops.append(("flop", instance, inverted, pins))
                elif cell in self.below and re.match(r"scan_in\[\d+\]$", pin):
                    stops.append(("block", instance, inverted, cell, pin, pins))
        return stops

    def trace(self, index):
        name = self.module.name
        chain = {"length": 0, "inverted": False, "path": []}
        net = "scan_in[%d]" % index
        inverted = False
        while True:
            stops = self.next_stops(net, inverted)
            if not stops:
                self.errors.append("%s: chain %d is broken after %d flops, at net %s"
                                   % (name, index, chain["length"], net))
                return
            if len(stops) > 1:
                self.errors.append("%s: chain %d forks after %d flops, at net %s, into %s"
                                   % (name, index, chain["length"], net, ", ".join(s[1] for s in stops)))
                return
            stop = stops[0]
            if stop[0] == "port":
                if stop[1] != "scan_out[%d]" % index:
                    self.errors.append("%s: chain %d ends at %s" % (name, index, stop[1]))
                    return
                chain["inverted"] = stop[2]
                self.chains[index] = chain
                return
            if stop[0] == "flop":
                instance, inverted, pins = stop[1], stop[2], stop[3]
                if instance in self.chained:
                    self.errors.append("%s: chain %d meets flop %s a second time" % (name, index, instance))
                    return
                self.chained.add(instance)
                chain["length"] += 1
                inverted = not inverted
                net = pins["QN"][0]
                continue
            instance, inverted, cell, pin, pins = stop[1:]
            child_index = int(re.match(r"scan_in\[(\d+)\]$", pin).group(1))
            child = self.below[cell].chains.get(child_index)
            if child is None:
                self.errors.append("%s: chain %d enters %s at %s, whose chain is broken"
                                   % (name, index, instance, pin))
                return
            chain["length"] += child["length"]
            chain["path"].append("%s chain %d" % (instance, child_index))
            inverted ^= child["inverted"]
            out_nets = pins.get("scan_out", [])
            width = len(out_nets)
            if child_index >= width:
                self.errors.append("%s: %s has no scan_out[%d]" % (name, instance, child_index))
                return
            net = out_nets[width - 1 - child_index]


def write_table(chains, path):
    """One word per scan_in bit: bit 16 the inversion, bits 15:0 the length, 0 for a chain that failed."""
    numbers = [int(re.match(r"scan_in\[(\d+)\]$", bit).group(1))
               for bit in chains.module.ports if re.match(r"scan_in\[\d+\]$", bit)]
    with open(path, "w") as table:
        for index in range(max(numbers, default=-1) + 1):
            chain = chains.chains.get(index)
            word = 0 if chain is None else (int(chain["inverted"]) << 16) | chain["length"]
            table.write("%05x\n" % word)
    return len(numbers)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--table", action="append", required=True, metavar="MODULE=PATH")
    arguments = parser.parse_args()

    directions, kinds = read_liberty(arguments.liberty)
    modules = {}
    for path in arguments.netlist:
        modules.update(read_netlist(path))
    if arguments.top not in modules:
        raise SystemExit("module %s is in none of the netlists" % arguments.top)
    top = Chains(modules[arguments.top], modules, directions, kinds)
    levels = dict([(arguments.top, top)] + list(top.below.items()))

    for module, chains in levels.items():
        for index, chain in sorted(chains.chains.items()):
            through = " through " + ", ".join(chain["path"]) if chain["path"] else ""
            print("%s chain %d: %d flops, %s%s" % (module, index, chain["length"],
                                                 "inverted" if chain["inverted"] else "not inverted", through))
        print("%s: %d scan flops, %d plain flops" % (module, len(chains.scan_flops), chains.plain_flops))

    chain_count = 0
    for request in arguments.table:
        module, path = request.split("=", 1)
        if module not in levels:
            top.errors.append("no module %s below %s" % (module, arguments.top))
            continue
        count = write_table(levels[module], path)
        if count == 0:
            top.errors.append("%s has no scan_in port" % module)
        chain_count += count

    for error in top.errors:
        print("error: " + error)
    if top.errors:
        print("TRACE FAIL: %d errors" % len(top.errors))
        return 1
    print("TRACE PASS: %d chains" % chain_count)
    return 0


if __name__ == "__main__":
    sys.exit(main())
