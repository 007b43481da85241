#!/usr/bin/env python3
"""Trace the scan chains of a placed netlist and print the simulator's plusargs."""

import argparse
import re
import sys

FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_(R|L|SL)$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)\w+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(R|L|SL)$")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.outputs = set()
        self.instances = []
        self.loads = {}

    def expand(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            bits = []
            for part in split_concat(expression[1:-1]):
                bits.extend(self.expand(part))
            return bits
        if re.match(r"^\d+'[bhd]", expression):
            return [None] * int(expression.split("'")[0])
        match = re.match(r"^(\\\S+|[A-Za-z_][\w$]*)\s*(\[(\d+)\])?$", expression)
        if not match:
            raise NetlistError(f"{self.name}: cannot read the connection '{expression}'")
        name, index = match.group(1), match.group(3)
        if index is not None:
            return [f"{name}[{index}]"]
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]


def split_concat(text):
    return [part for part in (p.strip() for p in text.split(",")) if part]


def statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return [s.strip() for s in text.split(";") if s.strip()]


def parse(paths):
    modules = {}
    module = None
    for path in paths:
        with open(path) as handle:
            for statement in statements(handle.read()):
                if statement.startswith("module "):
                    module = Module(statement.split()[1].split("(")[0])
                    modules[module.name] = module
                    continue
                if statement.startswith("endmodule"):
                    rest = statement[len("endmodule"):].strip()
                    module = None
                    if not rest.startswith("module "):
                        continue
                    module = Module(rest.split()[1].split("(")[0])
                    modules[module.name] = module
                    continue
                if module is None:
                    continue
                declaration = re.match(r"^(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(.*)$", statement, re.S)
                if declaration:
                    for name in split_concat(declaration.group(5)):
                        if declaration.group(2):
                            module.widths[name] = (int(declaration.group(3)), int(declaration.group(4)))
                        if declaration.group(1) == "output":
                            module.outputs.update(module.expand(name))
                    continue
                assign = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
                if assign:
                    left, right = module.expand(assign.group(1)), module.expand(assign.group(2))
                    if len(left) != len(right):
                        raise NetlistError(f"{module.name}: assignment of unequal widths: {statement}")
                    for target, source in zip(left, right):
                        module.instances.append(("assign", f"assign {target}", {"A": [source], "Y": [target]}))
                    continue
                instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
                if not instance:
                    raise NetlistError(f"{module.name}: cannot read '{statement[:80]}'")
                pins = {}
                for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", instance.group(3)):
                    pins[pin] = module.expand(expression) if expression else []
                module.instances.append((instance.group(1), instance.group(2), pins))
    for module in modules.values():
        for position, (cell, name, pins) in enumerate(module.instances):
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    if bit is not None:
                        module.loads.setdefault(bit, []).append((position, pin, index))
    return modules


def is_input(cell, pin, modules):
    if cell in modules:
        return pin != "scan_out"
    return pin not in ("Y", "QN", "Q", "GCLK")


def next_stages(module, modules, start):
    found = []
    pending = [(start, 0)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out[") and net in module.outputs:
            found.append(("port", int(net[9:-1]), parity))
        for position, pin, index in module.loads.get(net, []):
            cell, name, pins = module.instances[position]
            if not is_input(cell, pin, modules):
                continue
            if cell == "assign" or BUFFER.match(cell):
                pending.append((pins["Y"][0], parity))
            elif INVERTER.match(cell):
                pending.append((pins["Y"][0], parity ^ 1))
            elif FLOP.match(cell) and pin == "SI":
                found.append(("flop", position, parity))
            elif cell in modules and pin == "scan_in":
                width = len(pins["scan_in"])
                found.append(("block", (position, width - 1 - index), parity))
    return found


def trace(modules, name, cache):
    if name in cache:
        return cache[name]
    module = modules[name]
    width = len(module.expand("scan_in"))
    flops = {position for position, (cell, _, _) in enumerate(module.instances) if FLOP.match(cell)}
    plain = [instance_name for cell, instance_name, _ in module.instances if PLAIN_FLOP.match(cell)]
    if plain:
        raise NetlistError(f"{name}: {len(plain)} flops without scan, first {plain[0]}")
    visited = set()
    chains = []
    for chain in range(width):
        net = f"scan_in[{chain}]"
        length = own = invert = 0
        while True:
            stages = next_stages(module, modules, net)
            if len(stages) != 1:
                raise NetlistError(f"{name}: chain {chain} reaches {len(stages)} next stages from net {net} after {length} flops")
            kind, where, parity = stages[0]
            invert ^= parity
            if kind == "port":
                if where != chain:
                    raise NetlistError(f"{name}: chain {chain} ends at scan_out[{where}]")
                break
            if kind == "flop":
                if where in visited:
                    raise NetlistError(f"{name}: chain {chain} meets flop {module.instances[where][1]} a second time")
                visited.add(where)
                length += 1
                own += 1
                invert ^= 1
                net = module.instances[where][2]["QN"][0]
                continue
            position, port = where
            cell, instance_name, pins = module.instances[position]
            inner = trace(modules, cell, cache)
            inner_length, inner_invert, _ = inner[port]
            length += inner_length
            invert ^= inner_invert
            outputs = pins["scan_out"]
            net = outputs[len(outputs) - 1 - port]
            if net is None:
                raise NetlistError(f"{name}: scan_out[{port}] of {instance_name} is unconnected")
        chains.append((length, invert, own))
    missing = flops - visited
    if missing:
        first = module.instances[min(missing)][1]
        raise NetlistError(f"{name}: {len(missing)} of {len(flops)} flops are on no chain, first {first}")
    cache[name] = chains
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--summary", help="write a table of the chains here")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    try:
        modules = parse(arguments.netlists)
        if arguments.top not in modules:
            raise NetlistError(f"module {arguments.top} not found")
        chains = trace(modules, arguments.top, {})
    except (NetlistError, OSError, KeyError, IndexError) as error:
        print(f"scan trace failed: {error}", file=sys.stderr)
        return 1

    words = [f"+chains={len(chains)}"]
    for chain, (length, invert, _) in enumerate(chains):
        words += [f"+length{chain}={length}", f"+invert{chain}={invert}"]
    print(" ".join(words))
    if arguments.summary:
        with open(arguments.summary, "w") as handle:
            handle.write(f"{'chain':>5} {'flops':>6} {'own':>6} {'inverts':>7}\n")
            for chain, (length, invert, own) in enumerate(chains):
                handle.write(f"{chain:>5} {length:>6} {own:>6} {invert:>7}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
