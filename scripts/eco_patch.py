#!/usr/bin/env python3
"""Functional patch of a routed netlist from a resynthesized one.

Writes a Tcl script of database edits that copies into the routed design
the logic of every register, clock-gate enable, block input and output port
whose function differs in the new netlist. Nets of the new netlist that
already exist in the routed design, by function, are reused, so only the
logic that is new is copied. Functions are compared by bit-parallel
simulation of random leaf values; the equivalence proof of the result is
left to sign-off.
"""

import argparse
import gzip
import hashlib
import math
import re
import sys
from collections import defaultdict

PATTERNS = 1 << 16
MASK = (1 << PATTERNS) - 1


# Liberty

def read_liberty(paths):
    """Cell name -> {'inputs': [...], 'outputs': {pin: function}, 'sequential': bool}"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            cell = {'inputs': [], 'outputs': {}, 'sequential': False}
            if re.search(r'\b(ff|latch|statetable)\s*\(', body) or 'clock_gating_integrated_cell' in body:
                cell['sequential'] = True
            for pin in re.finditer(r'\bpin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                if direction is None:
                    continue
                if direction.group(1) == 'input':
                    cell['inputs'].append(pin.group(1))
                elif direction.group(1) == 'output':
                    function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pin_body)
                    cell['outputs'][pin.group(1)] = function.group(1) if function else None
            cells.setdefault(name, cell)
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError('unbalanced Liberty group')


class Function:
    """A Liberty function, evaluated on bit-parallel integers."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError('cannot parse function ' + text)

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in ('+', '|'):
            self.take()
            node = ('or', node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == '^':
            self.take()
            node = ('xor', node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_unary()
        while True:
            token = self.peek()
            if token in ('*', '&'):
                self.take()
                node = ('and', node, self.parse_unary())
            elif token is not None and (token in ('!', '(', '0', '1') or re.match(r'[A-Za-z_]', token)):
                node = ('and', node, self.parse_unary())
            else:
                return node

    def parse_unary(self):
        if self.peek() == '!':
            self.take()
            return ('not', self.parse_unary())
        token = self.take()
        if token == '(':
            node = self.parse_or()
            if self.take() != ')':
                raise ValueError('unbalanced function')
        elif token in ('0', '1'):
            node = ('const', int(token))
        else:
            node = ('pin', token)
        while self.peek() == "'":
            self.take()
            node = ('not', node)
        return node

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == 'pin':
            return values[node[1]]
        if kind == 'const':
            return MASK if node[1] else 0
        if kind == 'not':
            return MASK ^ self.evaluate(values, node[1])
        left = self.evaluate(values, node[1])
        right = self.evaluate(values, node[2])
        if kind == 'and':
            return left & right
        if kind == 'or':
            return left | right
        return left ^ right


# Netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bh][0-9a-fA-FxXzZ]+|\d+|[()\[\]{};,.:=]")


def tokens_of(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith('\\') else token


class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.instances = {}   # name -> (cell, {pin: net})
        self.aliases = {}     # net -> net or constant
        tokens = list(tokens_of(path))
        position = 0
        widths = {}

        def bit_names(name):
            if name in widths:
                high, low = widths[name]
                step = -1 if high >= low else 1
                return [f'{name}[{bit}]' for bit in range(high, low + step, step)]
            return [name]

        def read_net(start):
            """One net expression; returns (list of bit names, next position)"""
            token = tokens[start]
            if token == '{':
                bits = []
                start += 1
                while tokens[start] != '}':
                    if tokens[start] == ',':
                        start += 1
                        continue
                    part, start = read_net(start)
                    bits.extend(part)
                return bits, start + 1
            if re.match(r"\d+'", token):
                width, value = token.split("'")
                digits = bin(int(value[1:], 16 if value[0] == 'h' else 2))[2:].zfill(int(width))
                return [f"1'b{digit}" for digit in digits], start + 1
            if start + 1 < len(tokens) and tokens[start + 1] == '[':
                if tokens[start + 3] == ']':
                    return [f'{token}[{tokens[start + 2]}]'], start + 4
                high, low = int(tokens[start + 2]), int(tokens[start + 4])
                step = -1 if high >= low else 1
                return [f'{token}[{bit}]' for bit in range(high, low + step, step)], start + 6
            return bit_names(token), start + 1

        while position < len(tokens):
            token = tokens[position]
            if token in ('input', 'output', 'wire', 'inout'):
                kind = token
                position += 1
                width = None
                if tokens[position] == '[':
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                names = []
                while tokens[position] != ';':
                    if tokens[position] != ',':
                        names.append(tokens[position])
                    position += 1
                position += 1
                for name in names:
                    if width:
                        widths[name] = width
                    if kind == 'input':
                        self.inputs.extend(bit_names(name))
                    elif kind == 'output':
                        self.outputs.extend(bit_names(name))
            elif token == 'assign':
                left, position = read_net(position + 1)
                position += 1
                right, position = read_net(position)
                position += 1
                for target, source in zip(left, right):
                    self.aliases[target] = source
            elif token in ('module', 'endmodule'):
                position += 1
                if token == 'module':
                    while tokens[position] != ';':
                        position += 1
                    position += 1
            elif position + 2 < len(tokens) and tokens[position + 2] == '(' and tokens[position + 3] == '.':
                cell, name = token, tokens[position + 1]
                position += 3
                pins = {}
                while tokens[position] != ';':
                    if tokens[position] == '.':
                        pin = tokens[position + 1]
                        if tokens[position + 3] == ')':
                            position += 4
                            continue
                        bits, position = read_net(position + 3)
                        if len(bits) == 1:
                            pins[pin] = bits[0]
                        else:
                            # a block's bus pin, [width-1:0]
                            for index, bit in enumerate(bits):
                                pins[f'{pin}[{len(bits) - 1 - index}]'] = bit
                        position += 1
                    else:
                        position += 1
                self.instances[name] = (cell, pins)
                position += 1
            else:
                position += 1

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def block_pins(lef_paths):
    """Macro name -> {pin: direction} from LEF"""
    macros = {}
    for path in lef_paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = macros.setdefault(words[1], {})
                elif words[0] == 'PIN' and macro is not None:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and pin is not None:
                    macro[pin] = words[1].lower()
                elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


# Simulation

def leaf_value(key):
    digest = hashlib.sha256(key.encode()).digest()
    seed = int.from_bytes(digest[:8], 'little')
    generator = __import__('random').Random(seed)
    return generator.getrandbits(PATTERNS)


class Model:
    """Signatures of every net of a netlist, with its drivers and sinks"""

    def __init__(self, netlist, cells, blocks, constant_inputs):
        self.netlist = netlist
        self.cells = cells
        self.blocks = blocks
        self.driver = {}                   # net -> (instance, pin) or ('port', name)
        self.sinks = defaultdict(list)     # net -> [(instance, pin)]
        self.output_ports = {}             # port -> net
        for port in netlist.inputs:
            self.driver[port] = ('port', port)
        for name, (cell, pins) in netlist.instances.items():
            if cell in blocks:
                for pin in [pin for pin in pins if pin not in blocks[cell] and pin + '[0]' in blocks[cell]]:
                    pins[pin + '[0]'] = pins.pop(pin)
            for pin, net in list(pins.items()):
                net = netlist.resolve(net)
                pins[pin] = net
                if self.is_output(cell, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))
        for port in netlist.outputs:
            self.output_ports[port] = netlist.resolve(port)
        self.constant_inputs = constant_inputs
        self.values = {}

    def is_output(self, cell, pin):
        if cell in self.cells:
            return pin in self.cells[cell]['outputs']
        if cell in self.blocks:
            return self.blocks[cell].get(pin) == 'output'
        raise KeyError(f'unknown cell {cell}')

    def kind(self, cell):
        if cell in self.blocks:
            return 'block'
        info = self.cells[cell]
        if cell.startswith('ICG'):
            return 'gate'
        if info['sequential']:
            return 'register'
        return 'logic'

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            result, pending = self.try_value(current)
            if pending:
                stack.extend(pending)
            else:
                self.values[current] = result
                stack.pop()
        return self.values[net]

    def try_value(self, net):
        if net in ("1'b0", "1'b1"):
            return (MASK if net == "1'b1" else 0), []
        driver = self.driver.get(net)
        if driver is None:
            return leaf_value('undriven:' + net), []
        if driver[0] == 'port':
            if driver[1] in self.constant_inputs:
                return 0, []
            return leaf_value('port:' + driver[1]), []
        name, pin = driver
        cell, pins = self.netlist.instances[name]
        if self.kind(cell) != 'logic':
            return leaf_value(f'leaf:{name}:{pin}'), []
        inputs = {}
        pending = []
        for input_pin in self.cells[cell]['inputs']:
            input_net = pins.get(input_pin)
            if input_net is None:
                inputs[input_pin] = 0
            elif input_net in self.values:
                inputs[input_pin] = self.values[input_net]
            else:
                pending.append(input_net)
        if pending:
            return None, pending
        return self.function(cell, pin).evaluate(inputs), []

    functions = {}

    def support(self, net):
        """Leaf nets of the logic cone of a net"""
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in ("1'b0", "1'b1"):
                continue
            driver = self.driver.get(current)
            if driver is None or driver[0] == 'port' or self.kind(self.netlist.instances[driver[0]][0]) != 'logic':
                leaves.add(current)
                continue
            cell, pins = self.netlist.instances[driver[0]]
            for pin in self.cells[cell]['inputs']:
                if pin in pins:
                    stack.append(pins[pin])
        return leaves

    def leaf_key(self, net):
        driver = self.driver.get(net)
        if driver is None:
            return 'undriven:' + net
        if driver[0] == 'port':
            return 'port:' + driver[1]
        return f'leaf:{driver[0]}:{driver[1]}'

    def evaluate_cone(self, net, leaf_values, width):
        """Value of a net from given leaf values (by leaf key)"""
        mask = (1 << width) - 1
        values = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                values[current] = mask if current == "1'b1" else 0
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None or driver[0] == 'port' or self.kind(self.netlist.instances[driver[0]][0]) != 'logic':
                key = self.leaf_key(current)
                if driver is not None and driver[0] == 'port' and driver[1] in self.constant_inputs:
                    values[current] = 0
                else:
                    values[current] = leaf_values[key]
                stack.pop()
                continue
            cell, pins = self.netlist.instances[driver[0]]
            pending = [pins[pin] for pin in self.cells[cell]['inputs'] if pin in pins and pins[pin] not in values]
            if pending:
                stack.extend(pending)
                continue
            inputs = {pin: values[pins[pin]] if pin in pins else 0 for pin in self.cells[cell]['inputs']}
            global MASK
            saved = MASK
            MASK = mask
            try:
                values[current] = self.function(cell, driver[1]).evaluate(inputs)
            finally:
                MASK = saved
            stack.pop()
        return values[net]



    def function(self, cell, pin):
        key = (cell, pin)
        if key not in Model.functions:
            text = self.cells[cell]['outputs'][pin]
            if text is None:
                raise ValueError(f'{cell}/{pin} has no function')
            Model.functions[key] = Function(text)
        return Model.functions[key]

    def endpoints(self):
        """(kind, instance or port, pin) -> net, for every compared sink"""
        result = {}
        for name, (cell, pins) in self.netlist.instances.items():
            kind = self.kind(cell)
            if kind == 'register':
                if 'D' in pins:
                    result[('register', name, 'D')] = pins['D']
            elif kind == 'gate':
                if 'ENA' in pins:
                    result[('gate', name, 'ENA')] = pins['ENA']
            elif kind == 'block':
                for pin, net in pins.items():
                    if self.blocks[cell].get(pin) == 'input' and not pin.startswith('scan_'):
                        result[('block', name, pin)] = net
        for port, net in self.output_ports.items():
            if not port.startswith('scan_out'):
                result[('port', port, '')] = net
        return result


def complement(first, first_net, second, second_net):
    """second_net is the inverse of first_net"""
    inverter = Model.__new__(Model)
    inverter.__dict__.update(second.__dict__)
    name = '__complement__'
    inverter.netlist = Netlist.__new__(Netlist)
    inverter.netlist.__dict__.update(second.netlist.__dict__)
    inverter.netlist.instances = dict(second.netlist.instances)
    inverter.netlist.instances[name] = ('INVx1_ASAP7_75t_R', {'A': second_net, 'Y': name})
    inverter.driver = dict(second.driver)
    inverter.driver[name] = (name, 'Y')
    inverter.values = dict(second.values)
    inverter.values[name] = MASK ^ second.value(second_net)
    return same_function(first, first_net, inverter, name)


EXHAUSTIVE_LIMIT = 16
# Largest difference of scan chain lengths on one clock, as the floorplan
# check allows
CHAIN_SPREAD = 2
# Distance (um) between groups of loads beyond which a copied inverter or
# buffer is copied again for each group
CLONE_DISTANCE = 50
exhaustive_checks = {'exhaustive': 0, 'proof': 0}


def same_function(first, first_net, second, second_net):
    """Equal signatures, then every leaf value where the support is small;
    None where a proof must decide"""
    if first.value(first_net) != second.value(second_net):
        return False
    keys = sorted({first.leaf_key(net) for net in first.support(first_net)
                   if not (first.driver.get(net) and first.driver[net][0] == 'port' and first.driver[net][1] in first.constant_inputs)}
                  | {second.leaf_key(net) for net in second.support(second_net)
                     if not (second.driver.get(net) and second.driver[net][0] == 'port' and second.driver[net][1] in second.constant_inputs)})
    if len(keys) > EXHAUSTIVE_LIMIT:
        exhaustive_checks['proof'] += 1
        return None
    exhaustive_checks['exhaustive'] += 1
    width = 1 << len(keys)
    leaf_values = {}
    for index, key in enumerate(keys):
        block = 1 << index
        period = block * 2
        unit = ((1 << block) - 1) << block
        leaf_values[key] = unit * (((1 << width) - 1) // ((1 << period) - 1))
    return first.evaluate_cone(first_net, leaf_values, width) == second.evaluate_cone(second_net, leaf_values, width)


# Proofs of the pairs that simulation cannot decide

def cut_module(model, name, outputs, leaf_keys, prefix):
    """The logic of a netlist as one combinational module: every leaf an
    input named by its key, every requested net an output"""
    names = {}

    def wire(net):
        if net in ("1'b0", "1'b1"):
            return net
        if net not in names:
            names[net] = f'{prefix}{len(names)}'
        return names[net]

    cells = []
    seen = set()
    leaves = set()
    stack = [net for _, net, _ in outputs]
    while stack:
        current = stack.pop()
        if current in seen or current in ("1'b0", "1'b1"):
            continue
        seen.add(current)
        driver = model.driver.get(current)
        if driver is None or driver[0] == 'port' or model.kind(model.netlist.instances[driver[0]][0]) != 'logic':
            leaves.add(current)
            continue
        cells.append(driver[0])
        cell, pins = model.netlist.instances[driver[0]]
        for pin in model.cells[cell]['inputs']:
            if pin in pins:
                stack.append(pins[pin])
    lines = [f'module {name} (']
    ports = [f'  input {leaf_keys[key]}' for key in sorted(leaf_keys)]
    ports += [f'  output {output}' for output, _, _ in outputs]
    lines.append(',\n'.join(ports))
    lines.append(');')
    for leaf in sorted(leaves):
        driver = model.driver.get(leaf)
        if driver is not None and driver[0] == 'port' and driver[1] in model.constant_inputs:
            lines.append(f"  wire {wire(leaf)} = 1'b0;")
        else:
            lines.append(f'  wire {wire(leaf)} = {leaf_keys[model.leaf_key(leaf)]};')
    for index, instance in enumerate(sorted(set(cells))):
        cell, pins = model.netlist.instances[instance]
        connections = []
        for pin in model.cells[cell]['inputs'] + list(model.cells[cell]['outputs']):
            if pin in pins:
                connections.append(f'.{pin}({wire(pins[pin])})')
        declared = [wire(pins[pin]) for pin in model.cells[cell]['outputs'] if pin in pins]
        for net in declared:
            lines.append(f'  wire {net};')
        lines.append(f'  {cell} {prefix}c{index} ({", ".join(connections)});')
    for output, net, inverted in outputs:
        lines.append(f'  assign {output} = {"~" if inverted else ""}{wire(net)};')
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


def prove(new, old, pairs, libs, folder, label):
    """Pairs (id, new net, old net, inverted) proved equal, by SAT in the
    open synthesis tool. A proof there assumes every other pair of the run
    equal, so the pairs left unproven are dropped and the rest proved again,
    until a run proves all that it holds."""
    remaining = list(pairs)
    attempt = 0
    while remaining:
        attempt += 1
        proved = prove_once(new, old, remaining, libs, folder, f'{label}_{attempt}')
        if len(proved) == len(remaining):
            return proved
        remaining = [pair for pair in remaining if pair[0] in proved]
    return set()


def prove_once(new, old, pairs, libs, folder, label):
    import os
    import subprocess
    os.makedirs(folder, exist_ok=True)
    keys = set()
    for _, new_net, old_net, _ in pairs:
        keys |= {new.leaf_key(net) for net in new.support(new_net)}
        keys |= {old.leaf_key(net) for net in old.support(old_net)}
    leaf_keys = {key: f'leaf{index}' for index, key in enumerate(sorted(keys))}
    gold = cut_module(new, 'gold', [(f'o{pair_id}', new_net, False) for pair_id, new_net, _, _ in pairs], leaf_keys, 'g')
    gate = cut_module(old, 'gate', [(f'o{pair_id}', old_net, inverted) for pair_id, _, old_net, inverted in pairs], leaf_keys, 't')
    with open(f'{folder}/{label}.v', 'w') as handle:
        handle.write(gold + gate)
    script = [f'read_liberty -ignore_miss_func -ignore_miss_dir {lib}' for lib in libs]
    script += [f'read_verilog {folder}/{label}.v', 'hierarchy -check', 'flatten', 'opt_clean',
               'equiv_make gold gate equiv', 'hierarchy -top equiv', 'equiv_simple', 'equiv_status']
    with open(f'{folder}/{label}.ys', 'w') as handle:
        handle.write('\n'.join(script) + '\n')
    run = subprocess.run(['yosys', '-q', '-l', f'{folder}/{label}.log', '-s', f'{folder}/{label}.ys'],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(f'{folder}/{label}.log') as handle:
        log = handle.read()
    if run.returncode != 0 or 'Found' not in log:
        sys.exit(f'eco patch: the proof {label} did not run, see {folder}/{label}.log')
    unproven = set(int(found) for found in re.findall(r'Unproven \$equiv \S+: \\o(\d+)_gold ', log))
    stated = re.search(r'Found a total of (\d+) unproven', log)
    if len(unproven) != (int(stated.group(1)) if stated else 0):
        sys.exit(f'eco patch: cannot read the unproven pairs of {label}')
    total = re.search(r'Found (\d+) \$equiv cells', log)
    if total is None or int(total.group(1)) != len(pairs):
        sys.exit(f'eco patch: the proof {label} holds {total.group(1) if total else "no"} of {len(pairs)} pairs')
    return {pair_id for pair_id, _, _, _ in pairs} - unproven


# DEF locations

def read_locations(path):
    """Instance -> (x, y) in DEF units, port -> (x, y), and the DEF's units"""
    places = {}
    ports = {}
    units = 1000
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == 'UNITS':
                units = int(words[3])
            elif words[0] in ('COMPONENTS', 'PINS'):
                section = words[0]
            elif words[0] == 'END' and len(words) > 1 and words[1] in ('COMPONENTS', 'PINS'):
                section = None
                if words[1] == 'PINS':
                    break
            elif section == 'COMPONENTS' and words[0] == '-':
                current = words[1].replace('\\', '')
                found = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', line)
                if found:
                    places[current] = (int(found.group(1)), int(found.group(2)))
            elif section == 'COMPONENTS' and current and current not in places:
                found = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', line)
                if found:
                    places[current] = (int(found.group(1)), int(found.group(2)))
            elif section == 'PINS' and words[0] == '-':
                current = words[1].replace('\\', '')
            elif section == 'PINS' and current:
                found = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', line)
                if found and current not in ports:
                    ports[current] = (int(found.group(1)), int(found.group(2)))
    return places, ports, units


# Patch

def tcl_name(name):
    return '{' + name + '}'


def module_of(name):
    return name.split('.')[0] if '.' in name else ''


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--old', required=True, help='netlist of the routed design')
    parser.add_argument('--def', dest='def_file', required=True, help='DEF of the routed design')
    parser.add_argument('--new', required=True, help='netlist of the changed RTL')
    parser.add_argument('--lib', nargs='+', required=True, help='Liberty files of the cells')
    parser.add_argument('--lef', nargs='*', default=[], help='LEF of hardened blocks')
    parser.add_argument('--hold', nargs='*', default=['scan_en'], help='input ports held at 0')
    parser.add_argument('--prefix', default='eco1_', help='prefix of new cells and nets')
    parser.add_argument('--tcl', required=True, help='database edits to write')
    parser.add_argument('--report', required=True, help='report to write')
    parser.add_argument('--max-cells', type=int, default=2000, help='stop if the patch grows beyond this')
    parser.add_argument('--work', required=True, help='folder for the proofs')
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    blocks = block_pins(args.lef)
    old = Model(Netlist(args.old), cells, blocks, set(args.hold))
    new = Model(Netlist(args.new), cells, blocks, set(args.hold))
    places, port_places, units = read_locations(args.def_file)

    # Registers and gates of the routed design, by name
    old_sequential = {name for name, (cell, _) in old.netlist.instances.items()
                      if old.kind(cell) in ('register', 'gate', 'block')}
    new_sequential = {name for name, (cell, _) in new.netlist.instances.items()
                      if new.kind(cell) in ('register', 'gate', 'block')}
    removed_registers = sorted(old_sequential - new_sequential)
    added_sequential = sorted(new_sequential - old_sequential)
    if removed_registers:
        sys.exit('eco patch: registers of the routed design are gone from the new netlist: '
                 + ' '.join(removed_registers[:10]))

    # Functions of every old net, for reuse
    old_by_value = defaultdict(list)
    for net in list(old.driver):
        old_by_value[old.value(net)].append(net)

    # Changed endpoints
    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()
    changed = []
    undecided = []
    for key, net in sorted(new_endpoints.items()):
        if key not in old_endpoints:
            if key[1] in old_sequential or key[0] == 'port':
                sys.exit(f'eco patch: endpoint {key} has no counterpart in the routed design')
            changed.append(key)
            continue
        same = same_function(new, net, old, old_endpoints[key])
        if same is None:
            undecided.append(key)
        elif not same:
            changed.append(key)
    pairs = [(index, new_endpoints[key], old_endpoints[key], False) for index, key in enumerate(undecided)]
    proved = prove(new, old, pairs, args.lib, args.work, 'endpoints')
    changed += [key for index, key in enumerate(undecided) if index not in proved]
    changed.sort()
    proof_counts = {'endpoints': (len(pairs), len(proved))}
    missing = sorted(set(old_endpoints) - set(new_endpoints))
    if missing:
        sys.exit(f'eco patch: endpoints of the routed design are gone: {missing[:5]}')

    def place_of_endpoint(key):
        if key[0] == 'port':
            return port_places.get(key[1])
        return places.get(key[1])

    # Cones to copy, from each changed endpoint back to reused nets. A reuse
    # that simulation cannot decide is taken on trust for a round, and every
    # such pair is then proved; the round repeats until no pair is open.
    decided = {}         # (new net, old net, inverted) -> equal
    rounds = 0
    proof_counts['reuse'] = (0, 0)
    while True:
        copies = {}          # new instance -> set of endpoints it serves
        mapped = {}          # new net -> ('old', nets) | ('new', net) | ('inverted', nets) | ('constant', 0/1)
        order = []
        pending = []
        rounds += 1

        def verified(net, value, inverted=False):
            candidates = sorted(old_by_value.get(value, []), key=lambda candidate: (old.driver[candidate][0] == 'port', candidate))
            result = []
            for candidate in candidates[:4]:
                key = (net, candidate, inverted)
                if key not in decided:
                    same = complement(new, net, old, candidate) if inverted else same_function(new, net, old, candidate)
                    if same is None:
                        pending.append(key)
                        result.append(candidate)
                        continue
                    decided[key] = same
                if decided[key]:
                    result.append(candidate)
            return result

        def map_net(net, endpoint):
            if net in mapped:
                if mapped[net][0] == 'new':
                    mark(net, endpoint)
                return
            driver = new.driver.get(net)
            value = new.value(net)
            if driver is not None and driver[0] != 'port' and driver[0] in added_sequential:
                mapped[net] = ('new', net)
                return
            if value == 0 or value == MASK:
                mapped[net] = ('constant', 1 if value else 0)
                return
            same = verified(net, value)
            if same:
                mapped[net] = ('old', same)
                return
            same = verified(net, MASK ^ value, inverted=True)
            if same:
                mapped[net] = ('inverted', same)
                return
            if driver is None or driver[0] == 'port':
                sys.exit(f'eco patch: net {net} of the new netlist has no driver and no counterpart')
            name, _ = driver
            mapped[net] = ('new', net)
            cell, pins = new.netlist.instances[name]
            if new.kind(cell) != 'logic':
                sys.exit(f'eco patch: {name} ({cell}) is neither new nor in the routed design')
            copies.setdefault(name, set())
            for input_pin in cells[cell]['inputs']:
                if input_pin in pins:
                    map_net(pins[input_pin], endpoint)
            order.append(name)
            mark(net, endpoint)
            if len(copies) > args.max_cells:
                sys.exit(f'eco patch: more than {args.max_cells} cells to copy')

        def mark(net, endpoint):
            driver = new.driver.get(net)
            if driver and driver[0] in copies:
                if endpoint in copies[driver[0]]:
                    return
                copies[driver[0]].add(endpoint)
                cell, pins = new.netlist.instances[driver[0]]
                for input_pin in cells[cell]['inputs']:
                    input_net = pins.get(input_pin)
                    if input_net in mapped and mapped[input_net][0] == 'new':
                        mark(input_net, endpoint)

        for key in changed:
            map_net(new_endpoints[key], key)

        if not pending:
            break
        pairs = [(index, key[0], key[1], key[2]) for index, key in enumerate(pending)]
        proved = prove(new, old, pairs, args.lib, args.work, f'reuse{rounds}')
        for index, key in enumerate(pending):
            decided[key] = index in proved
        total, held = proof_counts['reuse']
        proof_counts['reuse'] = (total + len(pairs), held + len(proved))

    # Choice among old nets of one function: the one whose driver is nearest
    def nearest_old_net(candidates, near):
        def distance(net):
            driver = old.driver[net]
            if driver[0] == 'port':
                place = port_places.get(driver[1])
            else:
                place = places.get(driver[0])
            if place is None or near is None:
                return math.inf
            return abs(place[0] - near[0]) + abs(place[1] - near[1])
        # Prefer the net itself over a port net, which keeps new loads behind
        # the port buffers
        return min(candidates, key=lambda net: (old.driver[net][0] == 'port', distance(net), net))

    # Placement targets: each new cell beside the registers it serves
    def centroid(points):
        points = [point for point in points if point is not None]
        if not points:
            return None
        return (sum(point[0] for point in points) // len(points), sum(point[1] for point in points) // len(points))

    targets = {}
    module_places = defaultdict(list)
    for name in old_sequential:
        if name in places and '.' in name:
            module_places[module_of(name)].append(places[name])

    added_registers = [name for name in added_sequential if new.kind(new.netlist.instances[name][0]) == 'register']
    added_gates = [name for name in added_sequential if new.kind(new.netlist.instances[name][0]) == 'gate']
    # A new register stands beside the registers of the routed design that
    # write it, the leaves of its data input: its data and enable then stay
    # short, and only its output runs to what it serves. Without such a
    # leaf it stands beside the registers of its module that it serves.
    for name in added_registers:
        cell, pins = new.netlist.instances[name]
        module = module_of(name)
        writers = []
        for leaf in sorted(new.support(pins['D'])):
            driver = new.driver.get(leaf)
            if driver and driver[0] != 'port' and driver[0] in old_sequential and driver[0] in places:
                writers.append(places[driver[0]])
        served = [key for key in changed if key[0] != 'port' and module_of(key[1]) == module
                  and key[1] not in added_sequential and serves(new, pins['QN'], new_endpoints[key])]
        targets[name] = (centroid(writers) or centroid([place_of_endpoint(key) for key in served])
                         or centroid(module_places[module]))
    for name in added_gates:
        cell, pins = new.netlist.instances[name]
        fed = [instance for instance, _ in new.sinks[pins['GCLK']]]
        targets[name] = centroid([targets.get(instance) for instance in fed]) or centroid(module_places[module_of(name)])

    def place_of(key):
        if key[1] in targets:
            return targets[key[1]]
        return place_of_endpoint(key)

    for name in order:
        targets[name] = centroid([place_of(key) for key in copies[name]])

    # A copied inverter or buffer whose loads lie in groups more than
    # CLONE_DISTANCE apart gets a copy in each group, so that only its input
    # runs between them: an inverted floor bit feeds the compares beside the
    # output register and the readback beside the response register.
    def sink_places(net):
        result = []
        for instance, _ in new.sinks.get(net, []):
            if instance in targets:
                result.append(targets[instance])
            elif instance in old_sequential and instance in places:
                result.append(places[instance])
        return [point for point in result if point is not None]

    def groups_of(points, reach):
        groups = []
        for point in sorted(points):
            joined = [group for group in groups
                      if any(abs(point[0] - other[0]) + abs(point[1] - other[1]) <= reach for other in group)]
            merged = [point] + [other for group in joined for other in group]
            groups = [group for group in groups if group not in joined] + [merged]
        return sorted(groups, key=lambda group: (-len(group), sorted(group)))

    clones = {}          # new net -> [(place, database net name)] of the cell and its copies
    clone_cells = {}     # new instance -> [(copy name, place)]
    for name in order:
        cell, pins = new.netlist.instances[name]
        inputs = [pin for pin in cells[cell]['inputs'] if pin in pins]
        outputs = [pin for pin in cells[cell]['outputs'] if pin in pins]
        if len(inputs) != 1 or len(outputs) != 1:
            continue
        groups = groups_of(sink_places(pins[outputs[0]]), CLONE_DISTANCE * units)
        if len(groups) < 2:
            continue
        targets[name] = centroid(groups[0])
        net = pins[outputs[0]]
        clones[net] = [(targets[name], None)]
        clone_cells[name] = []
        for index, group in enumerate(groups[1:], start=1):
            copy_name = f'{args.prefix}{name.strip("_")}_c{index}'
            clone_cells[name].append((copy_name, centroid(group)))
            clones[net].append((centroid(group), f'{copy_name}_y'))

    # Edits
    lines = []
    emit = lines.append
    emit('# Generated by scripts/eco_patch.py: database edits of the functional patch')
    emit('set block [ord::get_db_block]')
    emit('set db [ord::get_db]')
    emit('proc eco_master {name} {')
    emit('  set master [[ord::get_db] findMaster $name]')
    emit('  if {$master eq "NULL"} { error "eco patch: no master $name" }')
    emit('  return $master')
    emit('}')
    emit('proc eco_inst {master name x y} {')
    emit('  set inst [odb::dbInst_create [ord::get_db_block] [eco_master $master] $name]')
    emit('  if {$inst eq "NULL"} { error "eco patch: cannot create $name" }')
    emit('  $inst setLocation $x $y')
    emit('  $inst setPlacementStatus PLACED')
    emit('  lappend ::eco_added $inst')
    emit('  return $inst')
    emit('}')
    emit('proc eco_net {name} {')
    emit('  set net [[ord::get_db_block] findNet $name]')
    emit('  if {$net eq "NULL"} { set net [odb::dbNet_create [ord::get_db_block] $name] }')
    emit('  return $net')
    emit('}')
    emit('proc eco_old_net {name} {')
    emit('  set net [[ord::get_db_block] findNet $name]')
    emit('  if {$net eq "NULL"} { error "eco patch: no net $name" }')
    emit('  return $net')
    emit('}')
    emit('proc eco_iterm {inst pin} {')
    emit('  set found [[ord::get_db_block] findInst $inst]')
    emit('  if {$found eq "NULL"} { error "eco patch: no instance $inst" }')
    emit('  set iterm [$found findITerm $pin]')
    emit('  if {$iterm eq "NULL"} { error "eco patch: no pin $inst/$pin" }')
    emit('  return $iterm')
    emit('}')
    emit('set ::eco_added {}')
    emit('set ::eco_touched_nets {}')

    net_names = {}
    counter = [0]

    def new_net_name(net):
        if net not in net_names:
            counter[0] += 1
            net_names[net] = f'{args.prefix}net{counter[0]}'
        return net_names[net]

    inverters = {}
    ties = {}

    def location(target):
        if target is None:
            return (0, 0)
        return target

    def net_for(net, near):
        """Name of the database net that carries new net 'net'"""
        kind, data = mapped[net]
        if kind == 'old':
            return nearest_old_net(data, near)
        if kind == 'new':
            if net in clones and near is not None:
                place, copy_net = min(clones[net], key=lambda entry: (abs(entry[0][0] - near[0]) + abs(entry[0][1] - near[1]),
                                                                      entry[1] or ''))
                if copy_net is not None:
                    return copy_net
            return new_net_name(net)
        if kind == 'inverted':
            source = nearest_old_net(data, near)
            if source not in inverters:
                name = f'{args.prefix}inv{len(inverters) + 1}'
                output = f'{args.prefix}inv{len(inverters) + 1}_y'
                inverters[source] = (name, output)
                x, y = location(near)
                emit(f'set inst [eco_inst INVx1_ASAP7_75t_R {name} {x} {y}]')
                emit(f'[$inst findITerm A] connect [eco_old_net {tcl_name(source)}]')
                emit(f'[$inst findITerm Y] connect [eco_net {output}]')
                added_cells.append((name, 'INVx1_ASAP7_75t_R', near))
            return inverters[source][1]
        if kind == 'constant':
            if data not in ties:
                name = f'{args.prefix}tie{"hi" if data else "lo"}'
                output = name + '_y'
                master = 'TIEHIx1_ASAP7_75t_R' if data else 'TIELOx1_ASAP7_75t_R'
                pin = 'H' if data else 'L'
                ties[data] = output
                x, y = location(near)
                emit(f'set inst [eco_inst {master} {name} {x} {y}]')
                emit(f'[$inst findITerm {pin}] connect [eco_net {output}]')
                added_cells.append((name, master, near))
            return ties[data]
        raise ValueError(kind)

    added_cells = []

    # New registers and gates under their own names
    for name in added_registers + added_gates:
        cell, pins = new.netlist.instances[name]
        match = re.match(r'^DFFHQNx(\d)_ASAP7_75t_([A-Z]+)$', cell)
        master = f'SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}' if match else cell
        x, y = location(targets[name])
        # The database escapes the brackets of a register's name, which are
        # not a bus index; the writers of DEF and SPEF rely on it
        database_name = name.replace('[', '\\[').replace(']', '\\]')
        emit(f'set inst [eco_inst {master} {tcl_name(database_name)} {x} {y}]')
        added_cells.append((name, master, targets[name]))
        for pin in new.cells[cell]['outputs']:
            if pin in pins:
                emit(f'[$inst findITerm {pin}] connect [eco_net {new_net_name(pins[pin])}]')

    # Copied logic
    for name in order:
        cell, pins = new.netlist.instances[name]
        copy = args.prefix + name.strip('_')
        x, y = location(targets[name])
        inputs = [(pin, net_for(pins[pin], targets[name])) for pin in cells[cell]['inputs'] if pin in pins]
        emit(f'set inst [eco_inst {cell} {copy} {x} {y}]')
        added_cells.append((copy, cell, targets[name]))
        for pin, net in inputs:
            emit(f'[$inst findITerm {pin}] connect [eco_net {tcl_name(net)}]')
        for pin in cells[cell]['outputs']:
            if pin in pins:
                emit(f'[$inst findITerm {pin}] connect [eco_net {new_net_name(pins[pin])}]')
        for copy_name, place in clone_cells.get(name, []):
            x, y = location(place)
            inputs = [(pin, net_for(pins[pin], place)) for pin in cells[cell]['inputs'] if pin in pins]
            emit(f'set inst [eco_inst {cell} {copy_name} {x} {y}]')
            added_cells.append((copy_name, cell, place))
            for pin, net in inputs:
                emit(f'[$inst findITerm {pin}] connect [eco_net {tcl_name(net)}]')
            for pin in cells[cell]['outputs']:
                if pin in pins:
                    emit(f'[$inst findITerm {pin}] connect [eco_net {copy_name}_y]')

    # Endpoints onto their new logic
    for key in changed:
        kind, name, pin = key
        near = place_of(key)
        target = net_for(new_endpoints[key], near)
        if kind == 'port':
            emit(f'set bterm [$block findBTerm {tcl_name(name)}]')
            emit('set old_net [$bterm getNet]')
            emit('lappend ::eco_touched_nets [$old_net getName]')
            emit('$bterm disconnect')
            emit(f'$bterm connect [eco_net {tcl_name(target)}]')
        else:
            emit(f'set iterm [eco_iterm {tcl_name(name)} {pin}]')
            emit('if {[$iterm getNet] ne "NULL"} { lappend ::eco_touched_nets [[$iterm getNet] getName] }')
            emit('$iterm disconnect')
            emit(f'$iterm connect [eco_net {tcl_name(target)}]')
        emit(f'lappend ::eco_touched_nets {tcl_name(target)}')

    # Clocks of new registers and gates: the clock net of the nearest old
    # register or gate of the same kind that shares the new one's clock in
    # the new netlist
    def clock_net_for(name, pin):
        cell, pins = new.netlist.instances[name]
        net = pins[pin]
        driver = new.driver.get(net)
        if driver and driver[0] in added_gates:
            return new_net_name(net)
        # a register takes the clock of a register, a gate that of a gate:
        # the tree feeds the gates earlier, ahead of their own branches
        kind = new.kind(cell)
        peers = [instance for instance, sink_pin in new.sinks[net]
                 if instance in old_sequential and sink_pin == pin and instance in places
                 and new.kind(new.netlist.instances[instance][0]) == kind]
        if not peers:
            sys.exit(f'eco patch: no old register shares the clock of {name}')
        near = targets[name]
        peer = min(peers, key=lambda instance: abs(places[instance][0] - near[0]) + abs(places[instance][1] - near[1]))
        old_net = old.netlist.instances[peer][1][pin]
        return old_net

    for name in added_registers + added_gates:
        net = clock_net_for(name, 'CLK')
        emit(f'[eco_iterm {tcl_name(name)} CLK] connect [eco_net {tcl_name(net)}]')
        emit(f'lappend ::eco_touched_nets {tcl_name(net)}')

    # Scan: gates take the nearest old gate's test enable; registers join the
    # chain ahead of the nearest old register of their module on the same
    # clock root, in a row
    for name in added_gates:
        cell, pins = new.netlist.instances[name]
        near = targets[name]
        peers = [instance for instance, (peer_cell, _) in old.netlist.instances.items()
                 if old.kind(peer_cell) == 'gate' and instance in places]
        peer = min(peers, key=lambda instance: abs(places[instance][0] - near[0]) + abs(places[instance][1] - near[1]))
        net = old.netlist.instances[peer][1]['SE']
        emit(f'[eco_iterm {tcl_name(name)} SE] connect [eco_net {tcl_name(net)}]')

    def clock_root(model, name):
        seen = set()
        net = model.netlist.instances[name][1].get('CLK')
        while net is not None and net not in seen:
            seen.add(net)
            driver = model.driver.get(net)
            if driver is None:
                return None
            if driver[0] == 'port':
                return driver[1]
            cell, pins = model.netlist.instances[driver[0]]
            net = pins.get('CLK', pins.get('A'))
        return None

    # The old chains, traced back from each scan register's SI through
    # buffers and inverters to a register or a scan input port
    def chain_of(instance, memo={}):
        path = []
        current = instance
        while current not in memo:
            path.append(current)
            net = old.netlist.instances[current][1].get('SI')
            found = None
            while net is not None:
                driver = old.driver.get(net)
                if driver is None:
                    break
                if driver[0] == 'port':
                    found = ('port', driver[1])
                    break
                cell, pins = old.netlist.instances[driver[0]]
                if old.kind(cell) == 'register':
                    found = ('register', driver[0])
                    break
                inputs = [pins[pin] for pin in cells[cell]['inputs'] if pin in pins]
                if old.kind(cell) != 'logic' or len(inputs) != 1:
                    break
                net = inputs[0]
            if found is None:
                for name in path:
                    memo[name] = None
                return None
            if found[0] == 'port':
                for name in path:
                    memo[name] = found[1]
                return found[1]
            current = found[1]
            if current in path:
                for name in path:
                    memo[name] = None
                return None
        result = memo[current]
        for name in path:
            memo[name] = result
        return result

    chain_members = defaultdict(list)
    for instance, (cell, pins) in old.netlist.instances.items():
        if old.kind(cell) == 'register' and 'SI' in pins:
            chain = chain_of(instance)
            if chain is not None:
                chain_members[chain].append(instance)

    # Each new register joins the chain of its clock that passes nearest to
    # it, ahead of that chain's nearest register, among the chains that keep
    # the lengths within CHAIN_SPREAD of each other (the floorplan check's
    # bound). New registers that stand together and join one chain go ahead
    # of the same register, in a row, so that a chain that must take them
    # from afar gains only two long nets.
    lengths = {chain: len(members) for chain, members in chain_members.items()}
    roots = {chain: clock_root(new, members[0]) for chain, members in chain_members.items()
             if members[0] in new.netlist.instances}
    insertions = defaultdict(list)

    def distance(member, near):
        return abs(places[member][0] - near[0]) + abs(places[member][1] - near[1])

    for name in sorted(added_registers, key=lambda name: (targets[name][0], targets[name][1], name)):
        root = clock_root(new, name)
        eligible = [chain for chain in lengths if roots.get(chain) == root]
        if not eligible:
            sys.exit(f'eco patch: no scan chain on {root} for {name}')
        near = targets[name]

        def balanced(chain):
            after = [lengths[other] + (other == chain) for other in eligible]
            return max(after) - min(after) <= CHAIN_SPREAD

        nearest = {chain: min((member for member in chain_members[chain] if member in places),
                              key=lambda member: (distance(member, near), member))
                   for chain in eligible}
        chain = min((chain for chain in eligible if balanced(chain)),
                    key=lambda chain: (distance(nearest[chain], near), lengths[chain], chain))
        peer = nearest[chain]
        insertions[(chain, peer)].append(name)
        lengths[chain] += 1

    # Scan enable: that of the nearest old register, whichever its chain
    # (every register's enable is scan_en through the same buffers' tree)
    enable_peers = [instance for instance, (peer_cell, pins) in old.netlist.instances.items()
                    if old.kind(peer_cell) == 'register' and 'SE' in pins and instance in places]

    stitched = []
    for (chain, peer), names in sorted(insertions.items()):
        emit(f'set iterm [eco_iterm {tcl_name(peer)} SI]')
        emit('set chain_net [$iterm getNet]')
        emit('$iterm disconnect')
        for name in names:
            emit(f'[eco_iterm {tcl_name(name)} SI] connect $chain_net')
            enable_peer = min(enable_peers, key=lambda member: (distance(member, targets[name]), member))
            enable_net = old.netlist.instances[enable_peer][1]['SE']
            emit(f'[eco_iterm {tcl_name(name)} SE] connect [eco_old_net {tcl_name(enable_net)}]')
            emit(f'set chain_net [[eco_iterm {tcl_name(name)} QN] getNet]')
        emit('$iterm connect $chain_net')
        stitched.append((chain, peer, names, lengths[chain]))

    # Dead logic: old cells whose outputs reach nothing once the endpoints moved
    emit('set ::eco_removed {}')
    emit('proc eco_sweep {nets} {')
    emit('  set block [ord::get_db_block]')
    emit('  set work {}')
    emit('  foreach name $nets {')
    emit('    set net [$block findNet $name]')
    emit('    if {$net ne "NULL"} { lappend work $net }')
    emit('  }')
    emit('  while {[llength $work] > 0} {')
    emit('    set net [lindex $work 0]')
    emit('    set work [lrange $work 1 end]')
    emit('    set driver "NULL"')
    emit('    set used [expr {[llength [$net getBTerms]] > 0}]')
    emit('    foreach iterm [$net getITerms] {')
    emit('      if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] } else { set used 1 }')
    emit('    }')
    emit('    if {$used || $driver eq "NULL"} { continue }')
    emit('    set master [[$driver getMaster] getName]')
    emit('    if {[$driver isDoNotTouch] || [regexp {^(DFF|SDF|ICG|TAPCELL|FILLER|DECAP)} $master]} { continue }')
    emit('    if {[[$driver getMaster] getType] ne "CORE"} { continue }')
    emit('    set inputs {}')
    emit('    set live 0')
    emit('    foreach iterm [$driver getITerms] {')
    emit('      set pin_net [$iterm getNet]')
    emit('      if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} { continue }')
    emit('      if {[$iterm getIoType] eq "OUTPUT"} {')
    emit('        if {$pin_net ne $net && ([llength [$pin_net getITerms]] > 1 || [llength [$pin_net getBTerms]] > 0)} { set live 1 }')
    emit('      } else {')
    emit('        lappend inputs $pin_net')
    emit('      }')
    emit('    }')
    emit('    if {$live} { continue }')
    emit('    lappend ::eco_removed [list [$driver getName] $master]')
    emit('    odb::dbInst_destroy $driver')
    emit('    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }')
    emit('    foreach input $inputs { if {$input ni $work} { lappend work $input } }')
    emit('  }')
    emit('}')

    with open(args.tcl, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')

    # Report
    by_module = defaultdict(lambda: defaultdict(int))
    for name, cell, target in added_cells:
        if name in new_sequential:
            module = module_of(name)
        else:
            source = re.sub(r'_c\d+$', '', name[len(args.prefix):])
            served = copies.get('_' + source + '_', copies.get(source, set()))
            modules = sorted({module_of(key[1]) if key[0] != 'port' else 'port' for key in served})
            module = ','.join(modules) if modules else 'shared'
        by_module[module][cell] += 1
    with open(args.report, 'w') as handle:
        handle.write('# Generated by scripts/eco_patch.py\n')
        handle.write(f'patterns {PATTERNS}\n')
        handle.write(f'functions compared on every leaf value {exhaustive_checks["exhaustive"]}, '
                     f'left to a proof (support over {EXHAUSTIVE_LIMIT} leaves) {exhaustive_checks["proof"]}\n')
        for label, (total, held) in proof_counts.items():
            handle.write(f'proved equal, {label}: {held} of {total}\n')
        handle.write(f'rounds of reuse {rounds}\n')
        handle.write(f'changed endpoints {len(changed)}\n')
        for key in changed:
            handle.write(f'  {key[0]} {key[1]}{"/" + key[2] if key[2] else ""}\n')
        handle.write(f'added registers and gates {len(added_registers) + len(added_gates)}\n')
        for name in added_registers + added_gates:
            x, y = targets[name]
            handle.write(f'  {name} at ({x / units:.2f}, {y / units:.2f})\n')
        handle.write(f'added cells {len(added_cells)}\n')
        for module in sorted(by_module):
            total = sum(by_module[module].values())
            handle.write(f'  {module or "top"}: {total}\n')
        handle.write('scan stitch\n')
        for chain, peer, names, length in stitched:
            handle.write(f'  {len(names)} registers into the chain of {chain} ahead of {peer}, {length} registers in it\n')
    print(f'eco patch: {len(changed)} endpoints changed, {len(added_cells)} cells to add '
          f'({len(added_registers)} registers, {len(added_gates)} clock gates), edits in {args.tcl}')


def serves(model, net, endpoint_net):
    """True if endpoint_net depends on net through logic"""
    seen = set()
    stack = [endpoint_net]
    while stack:
        current = stack.pop()
        if current == net:
            return True
        if current in seen:
            continue
        seen.add(current)
        driver = model.driver.get(current)
        if driver is None or driver[0] == 'port':
            continue
        cell, pins = model.netlist.instances[driver[0]]
        if model.kind(cell) != 'logic':
            continue
        for pin in model.cells[cell]['inputs']:
            if pin in pins:
                stack.append(pins[pin])
    return False


if __name__ == '__main__':
    main()
