#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import json
import random
import re
import subprocess
import sys
import tempfile
import time
import tomllib
from pathlib import Path

SAT_SECONDS = 120


class CheckError(Exception):
    pass


# LIBERTY TEXT
GAP = re.compile(r'(?:\s+|\\\n|/\*.*?\*/)*', re.S)
WORD = re.compile(r'[A-Za-z_][\w.\[\]]*')
QUOTED = re.compile(r'"(?:[^"\\]|\\.)*"', re.S)
BARE_VALUE = re.compile(r'[^;\n]*')
SKIP_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}]', re.S)
CELL_START = re.compile(r'\bcell\s*\(\s*"?([\w.]+)"?\s*\)\s*\{')
KEPT_GROUPS = {'pin', 'bus', 'bundle', 'ff', 'latch', 'ff_bank', 'latch_bank', 'statetable', 'memory'}


def skip_group(text, pos, where):
    depth = 1
    for match in SKIP_TOKEN.finditer(text, pos):
        token = match.group()
        if token == '{':
            depth += 1
        elif token == '}':
            depth -= 1
            if depth == 0:
                return match.end()
    raise CheckError(f'{where}: group not closed')


def read_arguments(text, pos, where):
    arguments = []
    current = ''
    while pos < len(text):
        if text[pos] == '"':
            match = QUOTED.match(text, pos)
            if not match:
                raise CheckError(f'{where}: string not closed')
            current += match.group()[1:-1]
            pos = match.end()
        elif text[pos] == ',':
            arguments.append(current.strip())
            current = ''
            pos += 1
        elif text[pos] == ')':
            if current.strip() or arguments:
                arguments.append(current.strip())
            return arguments, pos + 1
        else:
            current += text[pos]
            pos += 1
    raise CheckError(f'{where}: argument list not closed')


def parse_group(text, pos, where):
    group = {'attributes': {}, 'groups': []}
    while True:
        pos = GAP.match(text, pos).end()
        if pos >= len(text):
            raise CheckError(f'{where}: group not closed')
        if text[pos] == '}':
            return group, pos + 1
        if text[pos] == ';':
            pos += 1
            continue
        match = WORD.match(text, pos)
        if not match:
            raise CheckError(f'{where}: cannot read {text[pos:pos + 40]!r}')
        name = match.group()
        pos = GAP.match(text, match.end()).end()
        if text.startswith(':', pos):
            pos = GAP.match(text, pos + 1).end()
            value = QUOTED.match(text, pos)
            if value:
                group['attributes'][name] = value.group()[1:-1]
            else:
                value = BARE_VALUE.match(text, pos)
                group['attributes'][name] = value.group().strip()
            pos = value.end()
        elif text.startswith('(', pos):
            arguments, pos = read_arguments(text, pos + 1, where)
            pos = GAP.match(text, pos).end()
            if text.startswith('{', pos):
                if name in KEPT_GROUPS:
                    inner, pos = parse_group(text, pos + 1, f'{where} {name}')
                    inner['name'] = name
                    inner['arguments'] = arguments
                    group['groups'].append(inner)
                else:
                    pos = skip_group(text, pos + 1, where)
            else:
                group['attributes'].setdefault(name, arguments)
        else:
            raise CheckError(f'{where}: cannot read {text[pos:pos + 40]!r}')


def read_liberty_cells(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for match in CELL_START.finditer(text):
            name = match.group(1)
            if name in wanted and name not in cells:
                group, _ = parse_group(text, match.end(), f'{path} cell {name}')
                cells[name] = group
    return cells


# BOOLEAN FUNCTIONS
# Expressions are tuples: ('var', name), ('const', bit), ('not', a), and ('and' | 'or' | 'xor', [terms]).
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|([!'*&+|^()]))")


def parse_function(text, where):
    tokens = []
    pos = 0
    text = text.strip()
    while pos < len(text):
        match = FUNCTION_TOKEN.match(text, pos)
        if not match or match.end() == pos:
            raise CheckError(f'{where}: cannot read function {text!r}')
        pos = match.end()
        if match.group(1):
            tokens.append(('name', match.group(1)))
        elif match.group(2):
            tokens.append(('const', int(match.group(2))))
        else:
            tokens.append(('op', match.group(3)))
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = peek()
        position[0] += 1
        return token

    def starts_operand(token):
        return token is not None and (token[0] != 'op' or token[1] in '!(')

    def unary():
        token = take()
        if token is None:
            raise CheckError(f'{where}: function {text!r} ends early')
        if token == ('op', '!'):
            result = ('not', unary())
        elif token == ('op', '('):
            result = sum_of()
            if take() != ('op', ')'):
                raise CheckError(f'{where}: unbalanced parentheses in {text!r}')
        elif token[0] == 'name':
            result = ('var', token[1])
        elif token[0] == 'const':
            result = ('const', token[1])
        else:
            raise CheckError(f'{where}: unexpected {token[1]!r} in {text!r}')
        while peek() == ('op', "'"):
            take()
            result = ('not', result)
        return result

    def exclusive():
        terms = [unary()]
        while peek() == ('op', '^'):
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else ('xor', terms)

    def product():
        terms = [exclusive()]
        while True:
            token = peek()
            if token in (('op', '*'), ('op', '&')):
                take()
                terms.append(exclusive())
            elif starts_operand(token):
                terms.append(exclusive())
            else:
                break
        return terms[0] if len(terms) == 1 else ('and', terms)

    def sum_of():
        terms = [product()]
        while peek() in (('op', '+'), ('op', '|')):
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else ('or', terms)

    result = sum_of()
    if peek() is not None:
        raise CheckError(f'{where}: cannot read function {text!r}')
    return result


def variables_of(expression, found=None):
    found = set() if found is None else found
    if expression[0] == 'var':
        found.add(expression[1])
    elif expression[0] == 'not':
        variables_of(expression[1], found)
    elif expression[0] in ('and', 'or', 'xor'):
        for term in expression[1]:
            variables_of(term, found)
    return found


def rename(expression, names):
    kind = expression[0]
    if kind == 'var':
        return names[expression[1]]
    if kind == 'const':
        return expression
    if kind == 'not':
        return ('not', rename(expression[1], names))
    return (kind, [rename(term, names) for term in expression[1]])


def choose(select, when_one, when_zero):
    return ('or', [('and', [select, when_one]), ('and', [('not', select), when_zero])])


def evaluate_bits(expression, values):
    kind = expression[0]
    if kind == 'var':
        return values[expression[1]]
    if kind == 'const':
        return expression[1]
    if kind == 'not':
        return 1 - evaluate_bits(expression[1], values)
    bits = [evaluate_bits(term, values) for term in expression[1]]
    if kind == 'and':
        return int(all(bits))
    if kind == 'or':
        return int(any(bits))
    return sum(bits) % 2


# Each net value is a pair of masks (may be 0, may be 1), one bit per pattern: a known bit sets one
# of them, an unknown one both.
def compile_dual(expressions, inputs):
    lines = ['def evaluate(mask, values):']
    for index, name in enumerate(inputs):
        lines.append(f'    z{index}, o{index} = values[{index}]')
    slots = {name: index for index, name in enumerate(inputs)}
    counter = [0]

    def emit(expression):
        kind = expression[0]
        if kind == 'var':
            index = slots[expression[1]]
            return f'z{index}', f'o{index}'
        if kind == 'const':
            return ('0', 'mask') if expression[1] else ('mask', '0')
        if kind == 'not':
            zero, one = emit(expression[1])
            return one, zero
        parts = [emit(term) for term in expression[1]]
        zero, one = parts[0]
        for other_zero, other_one in parts[1:]:
            counter[0] += 1
            name = f't{counter[0]}'
            if kind == 'and':
                lines.append(f'    {name}z = {zero} | {other_zero}')
                lines.append(f'    {name}o = {one} & {other_one}')
            elif kind == 'or':
                lines.append(f'    {name}z = {zero} & {other_zero}')
                lines.append(f'    {name}o = {one} | {other_one}')
            else:
                lines.append(f'    {name}z = ({zero} & {other_zero}) | ({one} & {other_one})')
                lines.append(f'    {name}o = ({zero} & {other_one}) | ({one} & {other_zero})')
            zero, one = f'{name}z', f'{name}o'
        return zero, one

    results = [emit(expression) for expression in expressions]
    lines.append('    return (' + ''.join(f'({zero}, {one}), ' for zero, one in results) + ')')
    scope = {}
    exec('\n'.join(lines), scope)
    return scope['evaluate']


def smt_term(expression, terms):
    kind = expression[0]
    if kind == 'var':
        return terms[expression[1]]
    if kind == 'const':
        return 'true' if expression[1] else 'false'
    if kind == 'not':
        return f'(not {smt_term(expression[1], terms)})'
    return f'({kind} {" ".join(smt_term(term, terms) for term in expression[1])})'


# CELL MODELS
class CellModel:
    def __init__(self, name, group):
        self.name = name
        self.kind = None
        self.directions = {}
        self.functions = {}
        for pin in self.pin_groups(group):
            self.directions[pin['arguments'][0]] = pin['attributes'].get('direction')
        outputs = [pin for pin in self.pin_groups(group) if pin['attributes'].get('direction') == 'output']
        state_groups = [inner for inner in group['groups'] if inner['name'] in ('ff', 'latch', 'ff_bank', 'latch_bank')]
        if any(inner['name'] == 'memory' for inner in group['groups']):
            self.kind = 'macro'
        elif any(inner['name'] == 'statetable' for inner in group['groups']):
            self.read_clock_gate(group, outputs)
        elif state_groups:
            if len(state_groups) != 1 or state_groups[0]['name'] != 'ff':
                raise CheckError(f'cell {name}: only single flops are modelled, not {state_groups[0]["name"]}')
            self.read_flop(state_groups[0], outputs)
        elif not outputs:
            self.kind = 'empty'
        else:
            self.kind = 'logic'
            for pin in outputs:
                if 'function' not in pin['attributes']:
                    raise CheckError(f'cell {name}: output {pin["arguments"][0]} has no function')
                self.functions[pin['arguments'][0]] = parse_function(pin['attributes']['function'], f'cell {name}')
            self.inputs = sorted(set().union(*(variables_of(function) for function in self.functions.values())))
            for variable in self.inputs:
                if self.directions.get(variable) != 'input':
                    raise CheckError(f'cell {name}: function reads {variable}, which is not an input')
            self.outputs = list(self.functions)
            self.evaluate = compile_dual([self.functions[pin] for pin in self.outputs], self.inputs)

    @staticmethod
    def pin_groups(group):
        for inner in group['groups']:
            if inner['name'] == 'pin':
                yield inner
            elif inner['name'] in ('bus', 'bundle'):
                yield inner
                yield from (pin for pin in inner['groups'] if pin['name'] == 'pin')

    def read_flop(self, flop, outputs):
        where = f'cell {self.name}'
        self.kind = 'flop'
        self.state, self.state_inverse = flop['arguments'][0], flop['arguments'][1]
        attributes = flop['attributes']
        for key in ('next_state', 'clocked_on'):
            if key not in attributes:
                raise CheckError(f'{where}: flop without {key}')
        self.next_state = parse_function(attributes['next_state'], where)
        clock = parse_function(attributes['clocked_on'], where)
        if clock[0] == 'not':
            clock = clock[1]
        if clock[0] != 'var':
            raise CheckError(f'{where}: clocked_on {attributes["clocked_on"]!r} is not a single pin')
        self.clock_pin = clock[1]
        self.clear = parse_function(attributes['clear'], where) if 'clear' in attributes else None
        self.preset = parse_function(attributes['preset'], where) if 'preset' in attributes else None
        self.functions = {}
        for pin in outputs:
            if 'function' not in pin['attributes']:
                raise CheckError(f'{where}: output {pin["arguments"][0]} has no function')
            function = parse_function(pin['attributes']['function'], where)
            if not variables_of(function) <= {self.state, self.state_inverse}:
                raise CheckError(f'{where}: output {pin["arguments"][0]} reads more than the flop state')
            self.functions[pin['arguments'][0]] = function
        self.data_pins = sorted(variables_of(self.next_state))

        # The register's value is taken as the value sampled at D, so a flop that stores !D shows its
        # value inverted against the Liberty state.
        self.inverted = False
        if 'D' in self.data_pins:
            others = [pin for pin in self.data_pins if pin != 'D']
            stores_inverse = True
            for combination in range(1 << len(self.data_pins)):
                values = {pin: (combination >> index) & 1 for index, pin in enumerate(self.data_pins)}
                if 'SE' in others and values['SE']:
                    continue
                stores_inverse &= evaluate_bits(self.next_state, values) == 1 - values['D']
            self.inverted = stores_inverse

    def read_clock_gate(self, group, outputs):
        where = f'cell {self.name}'
        if 'clock_gating_integrated_cell' not in group['attributes']:
            raise CheckError(f'{where}: a state table is modelled only for an integrated clock gate')
        table_group = next(inner for inner in group['groups'] if inner['name'] == 'statetable')
        inputs = table_group['arguments'][0].split()
        internal = table_group['arguments'][1].split()
        clock_pins = [pin for pin in self.pin_groups(group) if pin['attributes'].get('clock_gate_clock_pin') == 'true']
        if len(clock_pins) != 1 or len(internal) != 1 or len(outputs) != 1:
            raise CheckError(f'{where}: clock gate not understood')
        self.clock_pin = clock_pins[0]['arguments'][0]
        self.output = outputs[0]['arguments'][0]
        state_function = parse_function(outputs[0]['attributes'].get('state_function', ''), where)
        expected = {('var', self.clock_pin), ('var', internal[0])}
        if state_function[0] != 'and' or set(state_function[1]) != expected or len(state_function[1]) != 2:
            raise CheckError(f'{where}: gated clock {outputs[0]["attributes"].get("state_function")!r} not understood')

        # Rows with the clock low give the latched enable, and rows with the clock high must hold.
        others = [pin for pin in inputs if pin != self.clock_pin]
        clock_index = inputs.index(self.clock_pin)
        low_rows = []
        for row in table_group['attributes']['table'].replace('\\\n', ' ').split(','):
            fields = [field.split() for field in row.split(':')]
            if len(fields) != 3 or len(fields[0]) != len(inputs):
                raise CheckError(f'{where}: state table row {row.strip()!r} not understood')
            levels, _, result = fields
            if levels[clock_index] == 'H' and result == ['N']:
                continue
            if levels[clock_index] != 'L' or result[0] not in 'LH':
                raise CheckError(f'{where}: state table row {row.strip()!r} not understood')
            low_rows.append(([level for index, level in enumerate(levels) if index != clock_index], result[0]))
        minterms = []
        for combination in range(1 << len(others)):
            bits = [(combination >> index) & 1 for index in range(len(others))]
            outcomes = {result for levels, result in low_rows
                        if all(level == '-' or (level == 'H') == bool(bit) for level, bit in zip(levels, bits))}
            if len(outcomes) != 1:
                raise CheckError(f'{where}: state table does not give the enable for every input')
            if outcomes == {'H'}:
                literals = [('var', pin) if bit else ('not', ('var', pin)) for pin, bit in zip(others, bits)]
                minterms.append(('and', literals))
        self.kind = 'gate'
        self.enable = ('or', minterms) if minterms else ('const', 0)
        self.enable_pins = others


# NETLIST
# A function of some nets, written to nets (a cell) or read at a register or macro pin (a load)
class Node:
    def __init__(self, inputs, expressions, outputs=None):
        self.inputs = inputs
        self.expressions = expressions
        self.outputs = outputs or []
        self.evaluate = None

    def compile(self, cache):
        key = tuple(map(repr, self.expressions)), len(self.inputs)
        if key not in cache:
            cache[key] = compile_dual(self.expressions, [f'i{index}' for index in range(len(self.inputs))])
        self.evaluate = cache[key]


class Design:
    def __init__(self, netlist_path, top, models, constants, reset_ports, black_boxes):
        data = json.loads(Path(netlist_path).read_text())
        self.modules = data['modules']
        if top not in self.modules:
            raise CheckError(f'{netlist_path}: no module {top}')
        self.models = models
        self.parent = [0, 1]
        self.names = {}
        self.instances = []
        self.expand(top, '', {}, top_level=True)
        for instance in self.instances:
            instance['pins'] = {pin: [self.find(net) for net in nets] for pin, nets in instance['pins'].items()}
        self.ports = {name: (direction, [self.find(net) for net in nets])
                      for name, (direction, nets) in self.ports.items()}
        names = {}
        for net, name in self.names.items():
            names.setdefault(self.find(net), name)
        self.names = names
        self.build(constants, reset_ports, set(black_boxes))

    # FLATTENING
    def new_net(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if first < 2 and second < 2:
            raise CheckError('a module joins constant 0 and constant 1')
        if second < 2:
            first, second = second, first
        self.parent[second] = first

    def expand(self, module_name, prefix, binding, top_level=False):
        module = self.modules[module_name]

        def net_of(bit):
            if bit in ('0', '1'):
                return int(bit)
            if bit in ('x', 'z'):
                return self.new_net()
            if bit not in binding:
                binding[bit] = self.new_net()
            return binding[bit]

        if top_level:
            self.ports = {}
            for name, port in module['ports'].items():
                self.ports[name] = (port['direction'], [net_of(bit) for bit in port['bits']])
        for name, entry in module.get('netnames', {}).items():
            bits = entry['bits']
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    label = f'{prefix}{name}' if len(bits) == 1 else f'{prefix}{name}[{index}]'
                    self.names.setdefault(net_of(bit), label)
        for cell_name, cell in module['cells'].items():
            full_name = prefix + cell_name
            kind = cell['type']
            child = self.modules.get(kind)
            inner = child is not None and kind not in self.models and not child.get('attributes', {}).get('blackbox')
            if inner:
                child_binding = {}
                for port, bits in cell['connections'].items():
                    for child_bit, bit in zip(child['ports'][port]['bits'], bits):
                        net = net_of(bit)
                        if isinstance(child_bit, int):
                            if child_bit in child_binding:
                                self.join(child_binding[child_bit], net)
                            else:
                                child_binding[child_bit] = net
                        else:
                            self.join(int(child_bit) if child_bit in ('0', '1') else net, net)
                self.expand(kind, full_name + '.', child_binding)
            else:
                self.instances.append({
                    'name': full_name,
                    'type': kind,
                    'pins': {port: [net_of(bit) for bit in bits] for port, bits in cell['connections'].items()},
                    'directions': cell.get('port_directions') or {},
                })

    # GRAPH
    def build(self, constants, reset_ports, black_boxes):
        self.leaves = {}            # net -> name
        self.nodes = []
        self.registers = []
        self.sinks = []
        self.clock_pins = []
        self.black_box_inputs = []
        self.undriven = []
        driver = {0: 'constant', 1: 'constant'}
        code_cache = {}

        def drive(net, what):
            if net in driver:
                raise CheckError(f'net {self.names.get(net, net)} has two drivers: {driver[net]} and {what}')
            driver[net] = what

        self.constants = {}
        for name, value in constants.items():
            if name not in self.ports or self.ports[name][0] != 'input':
                raise CheckError(f'constant {name}: the top has no such input')
            for net in self.ports[name][1]:
                self.constants[net] = value
        for name, (direction, nets) in self.ports.items():
            if direction == 'input':
                for index, net in enumerate(nets):
                    drive(net, f'input {name}')
                    if net not in self.constants:
                        self.leaves[net] = name if len(nets) == 1 else f'{name}[{index}]'
        self.reset_ports = []
        for name in reset_ports:
            if name not in self.ports or self.ports[name][0] != 'input' or len(self.ports[name][1]) != 1:
                raise CheckError(f'reset port {name}: the top has no such one-bit input')
            self.reset_ports.append(name)

        unknown_pins = []
        flops = []
        gates = {}
        logic_driver = {}
        for instance in self.instances:
            model = self.models.get(instance['type'])
            if model is None:
                if instance['type'] not in black_boxes:
                    raise CheckError(f'{instance["name"]}: {instance["type"]} is in no Liberty file and not a black box')
                ports = self.modules.get(instance['type'], {}).get('ports', {})
                directions = instance['directions'] or {name: port.get('direction') for name, port in ports.items()}
                for pin, nets in instance['pins'].items():
                    direction = directions.get(pin)
                    for index, net in enumerate(nets):
                        label = f'{instance["name"]}.{pin}' + (f'[{index}]' if len(nets) > 1 else '')
                        if direction == 'output':
                            drive(net, label)
                            self.leaves[net] = label
                        elif direction == 'input':
                            self.black_box_inputs.append((label, net))
                        else:
                            unknown_pins.append((label, net))
                continue
            for pin in instance['pins']:
                if pin not in model.directions:
                    raise CheckError(f'{instance["name"]}: cell {model.name} has no pin {pin}')
            if model.kind == 'logic':
                nets = [self.pin_net(instance, pin, required=True) for pin in model.inputs]
                # An open output still takes a net of its own, so that the outputs stay in order.
                outputs = [self.pin_net(instance, pin) for pin in model.outputs]
                outputs = [self.new_net() if net is None else net for net in outputs]
                node = Node(nets, [], outputs)
                node.evaluate = model.evaluate
                node.model = model
                for net, pin in zip(outputs, model.outputs):
                    drive(net, f'{instance["name"]}.{pin}')
                    logic_driver[net] = node
                self.nodes.append(node)
            elif model.kind == 'flop':
                flops.append((instance, model))
            elif model.kind == 'gate':
                output = self.pin_net(instance, model.output)
                if output is not None:
                    drive(output, f'{instance["name"]}.{model.output}')
                    self.leaves[output] = f'{instance["name"]}.{model.output}'
                    gates[output] = (instance, model)
            elif model.kind == 'macro':
                for pin, nets in instance['pins'].items():
                    direction = model.directions.get(pin) or instance['directions'].get(pin)
                    for index, net in enumerate(nets):
                        label = f'{instance["name"]}.{pin}' + (f'[{index}]' if len(nets) > 1 else '')
                        if direction == 'output':
                            drive(net, label)
                            self.leaves[net] = label
                        elif direction == 'input':
                            self.sinks.append({'kind': 'macro pin', 'name': label, 'group': f'{instance["name"]}.{pin}',
                                               'node': Node([net], [('var', 'i0')])})
                        else:
                            raise CheckError(f'{label}: direction unknown')

        # Pins of a black box without directions are outputs where nothing else drives their net.
        for label, net in unknown_pins:
            if net in driver:
                self.black_box_inputs.append((label, net))
            else:
                drive(net, label)
                self.leaves[net] = label

        # REGISTERS
        for instance, model in flops:
            name = instance['name'].split('$')[0]
            state = self.new_net()
            drive(state, name)
            self.leaves[state] = name
            register = {'name': name, 'group': re.sub(r'\[\d+\]$', '', name), 'instance': instance, 'model': model,
                        'state': state}

            # The flop's outputs as functions of the register's value
            state_value = ('not', ('var', 'i0')) if model.inverted else ('var', 'i0')
            names = {model.state: state_value, model.state_inverse: ('not', state_value)}
            outputs = []
            expressions = []
            for pin, function in model.functions.items():
                net = self.pin_net(instance, pin)
                if net is not None:
                    drive(net, f'{instance["name"]}.{pin}')
                    outputs.append(net)
                    expressions.append(rename(function, names))
            if outputs:
                self.nodes.append(Node([state], expressions, outputs))

            # Gated clocks give the flop its enable, ENA ? D : Q. Buffers and inverters are passed.
            enables = []
            net = self.pin_net(instance, model.clock_pin, required=True)
            seen = set()
            while net not in seen:
                seen.add(net)
                if net in gates:
                    gate_instance, gate_model = gates[net]
                    enables.append((gate_instance, gate_model))
                    net = self.pin_net(gate_instance, gate_model.clock_pin, required=True)
                elif net in logic_driver:
                    node = logic_driver[net]
                    function = node.model.functions[node.model.outputs[node.outputs.index(net)]]
                    if len(node.inputs) != 1 or function[0] not in ('var', 'not'):
                        raise CheckError(f'{instance["name"]}: the clock passes {node.model.name}, not modelled')
                    net = node.inputs[0]
                else:
                    break

            inputs = [state]
            slots = {}

            def slot(instance_, pin):
                net_ = self.pin_net(instance_, pin, required=True)
                if net_ not in slots:
                    slots[net_] = f'i{len(inputs)}'
                    inputs.append(net_)
                return ('var', slots[net_])

            next_value = rename(model.next_state, {pin: slot(instance, pin) for pin in model.data_pins})
            if model.inverted:
                next_value = ('not', next_value)
            if enables:
                enable_terms = []
                for gate_instance, gate_model in enables:
                    pins = {pin: slot(gate_instance, pin) for pin in gate_model.enable_pins}
                    enable_terms.append(rename(gate_model.enable, pins))
                next_value = choose(('and', enable_terms), next_value, ('var', 'i0'))
            register['node'] = Node(inputs, [next_value])
            register['asynchronous'] = []
            for kind, function, value in (('clear', model.clear, 0), ('preset', model.preset, 1)):
                if function is not None:
                    pins = sorted(variables_of(function))
                    node = Node([self.pin_net(instance, pin, required=True) for pin in pins],
                                [rename(function, {pin: ('var', f'i{index}') for index, pin in enumerate(pins)})])
                    register['asynchronous'].append((kind, node, value ^ model.inverted))
            self.registers.append(register)
            self.clock_pins.append((f'{instance["name"]}.{model.clock_pin}', self.pin_net(instance, model.clock_pin)))
        for output, (instance, model) in gates.items():
            self.clock_pins.append((f'{instance["name"]}.{model.clock_pin}', self.pin_net(instance, model.clock_pin)))

        # Nets that are read but never driven are free.
        loads = [register['node'] for register in self.registers] + [sink['node'] for sink in self.sinks]
        read = set()
        for node in self.nodes + loads:
            read.update(node.inputs)
        for net in sorted(read):
            if net not in driver:
                self.undriven.append(self.names.get(net, f'net {net}'))
                self.leaves[net] = f'undriven {self.names.get(net, net)}'
                driver[net] = 'nothing'

        for node in self.nodes + loads:
            if node.evaluate is None:
                node.compile(code_cache)
        for register in self.registers:
            for _, node, _ in register['asynchronous']:
                node.compile(code_cache)
        self.order_nodes()

    def pin_net(self, instance, pin, required=False):
        nets = instance['pins'].get(pin)
        if not nets:
            if required:
                raise CheckError(f'{instance["name"]}: pin {pin} is not connected')
            return None
        if len(nets) != 1:
            raise CheckError(f'{instance["name"]}: pin {pin} has {len(nets)} bits')
        return nets[0]

    def order_nodes(self):
        producer = {}
        for index, node in enumerate(self.nodes):
            for net in node.outputs:
                producer[net] = index
        waiting = [0] * len(self.nodes)
        readers = [[] for _ in self.nodes]
        for index, node in enumerate(self.nodes):
            for net in set(node.inputs):
                if net in producer:
                    waiting[index] += 1
                    readers[producer[net]].append(index)
        ready = [index for index, count in enumerate(waiting) if count == 0]
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            for reader in readers[index]:
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    ready.append(reader)
        if len(order) != len(self.nodes):
            raise CheckError(f'{len(self.nodes) - len(order)} cells stand in combinational loops')
        self.nodes = [self.nodes[index] for index in order]
        self.producer = {}
        self.readers = {}
        for index, node in enumerate(self.nodes):
            for net in node.outputs:
                self.producer[net] = index
            for net in node.inputs:
                self.readers.setdefault(net, []).append(index)

    # SIMULATION
    def simulate(self, leaf_values, mask, nodes=None):
        values = {0: (mask, 0), 1: (0, mask)}
        for net, value in self.constants.items():
            values[net] = (0, mask) if value else (mask, 0)
        values.update(leaf_values)
        for index in (range(len(self.nodes)) if nodes is None else nodes):
            node = self.nodes[index]
            results = node.evaluate(mask, [values[net] for net in node.inputs])
            for net, result in zip(node.outputs, results):
                values[net] = result
        return values

    def cone(self, sink_node):
        nodes = set()
        leaves = set()
        stack = list(sink_node.inputs)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.producer:
                index = self.producer[net]
                if index not in nodes:
                    nodes.add(index)
                    stack.extend(self.nodes[index].inputs)
            elif net in self.leaves:
                leaves.add(net)
        return sorted(nodes), sorted(leaves)

    def reach(self, start):
        reached = set(start)
        stack = list(start)
        while stack:
            net = stack.pop()
            for index in self.readers.get(net, []):
                for output in self.nodes[index].outputs:
                    if output not in reached:
                        reached.add(output)
                        stack.append(output)
        return reached


# DECISIONS
class Checker:
    def __init__(self, design, seed, patterns, exhaustive_leaves):
        self.design = design
        self.random = random.Random(seed)
        self.patterns = patterns
        self.exhaustive_leaves = exhaustive_leaves
        self.counts = {'three-valued simulation': 0, 'random patterns': 0, 'enumeration': 0, 'the solver': 0}

    def sink_value(self, node, values, mask):
        return node.evaluate(mask, [values[net] for net in node.inputs])[0]

    def run_source(self, source):
        design = self.design
        fixed = {source['net']: source['asserted']}
        reached = design.reach([source['net']])
        sinks = [sink for sink in design.sinks if any(net in reached for net in sink['node'].inputs)]
        sinks += [{'kind': 'register', 'name': register['name'], 'group': register['group'], 'node': register['node'],
                   'register': register}
                  for register in design.registers
                  if any(net in reached for net in register['node'].inputs[1:])]
        clocks = [label for label, net in design.clock_pins if net in reached]
        black_boxes = [label for label, net in design.black_box_inputs if net in reached]

        # Known source, every other leaf unknown
        leaf_values = {net: (1, 1) for net in design.leaves}
        leaf_values.update({net: (1 - value, value) for net, value in fixed.items()})
        values = design.simulate(leaf_values, 1)
        open_sinks = []
        for sink in sinks:
            zero, one = self.sink_value(sink['node'], values, 1)
            if zero != one:
                self.counts['three-valued simulation'] += 1
            else:
                open_sinks.append(sink)

        # Random patterns with the source held
        findings = []
        if open_sinks:
            mask = (1 << self.patterns) - 1
            leaf_values = {}
            for net in design.leaves:
                bits = self.random.getrandbits(self.patterns)
                leaf_values[net] = (~bits & mask, bits)
            for net, value in fixed.items():
                leaf_values[net] = (0, mask) if value else (mask, 0)
            values = design.simulate(leaf_values, mask)
            still_open = []
            for sink in open_sinks:
                _, one = self.sink_value(sink['node'], values, mask)
                if one not in (0, mask):
                    self.counts['random patterns'] += 1
                    first_zero = ((~one) & mask & -((~one) & mask)).bit_length() - 1
                    first_one = (one & -one).bit_length() - 1
                    sink['patterns'] = (leaf_values, first_zero, first_one)
                    findings.append(sink)
                else:
                    sink['guess'] = 1 if one else 0
                    sink['guess_values'] = leaf_values
                    still_open.append(sink)
            for sink in still_open:
                if self.decide(sink, fixed):
                    findings.append(sink)
        return sinks, findings, clocks, black_boxes

    def decide(self, sink, fixed):
        nodes, leaves = self.design.cone(sink['node'])
        free = [net for net in leaves if net not in fixed]
        sink['cone'] = (nodes, free)
        if len(free) <= self.exhaustive_leaves:
            self.counts['enumeration'] += 1
            size = 1 << len(free)
            mask = (1 << size) - 1
            leaf_values = {}
            for position, net in enumerate(free):
                block = 1 << position
                pattern = ((1 << block) - 1) << block
                period = block * 2
                while period < size:
                    pattern |= pattern << period
                    period *= 2
                bits = pattern & mask
                leaf_values[net] = (~bits & mask, bits)
            for net, value in fixed.items():
                leaf_values[net] = (0, mask) if value else (mask, 0)
            values = self.design.simulate(leaf_values, mask, nodes)
            _, one = self.sink_value(sink['node'], values, mask)
            if one in (0, mask):
                return False
            zero_pattern = ((~one) & mask & -((~one) & mask)).bit_length() - 1
            one_pattern = (one & -one).bit_length() - 1
            sink['assignments'] = ([(zero_pattern >> index) & 1 for index in range(len(free))],
                                   [(one_pattern >> index) & 1 for index in range(len(free))])
            return True
        self.counts['the solver'] += 1
        answer = self.solve(sink, nodes, free, fixed)
        if answer is None:
            return False
        sink['assignments'] = answer
        return True

    def solve(self, sink, nodes, free, fixed):
        design = self.design
        terms = {net: f'l{net}' for net in free}
        for net, value in list(fixed.items()) + list(design.constants.items()):
            terms[net] = 'true' if value else 'false'
        terms[0], terms[1] = 'false', 'true'
        lines = ['(set-option :produce-models true)', '(set-logic QF_UF)']
        lines += [f'(declare-const l{net} Bool)' for net in free]
        for index in nodes:
            node = design.nodes[index]
            names = {f'i{position}': ('var', net) for position, net in enumerate(node.inputs)}
            for output, expression in zip(node.outputs, self.node_expressions(node)):
                term = smt_term(rename(expression, names), terms)
                lines.append(f'(define-fun n{output} () Bool {term})')
                terms[output] = f'n{output}'
        sink_node = sink['node']
        names = {f'i{position}': ('var', net) for position, net in enumerate(sink_node.inputs)}
        value = smt_term(rename(sink_node.expressions[0], names), terms)
        guess = 'true' if sink['guess'] else 'false'
        lines.append(f'(assert (not (= {value} {guess})))')
        lines.append('(check-sat)')
        lines.append(f'(get-value ({" ".join(f"l{net}" for net in free)}))')
        with tempfile.NamedTemporaryFile('w', suffix='.smt2', delete=False) as handle:
            handle.write('\n'.join(lines) + '\n')
            path = handle.name
        try:
            result = subprocess.run(['z3', '-smt2', f'-T:{SAT_SECONDS}', path], capture_output=True, text=True)
        except FileNotFoundError:
            raise CheckError('the SMT solver z3 is not on PATH')
        finally:
            Path(path).unlink()
        output = result.stdout.strip().splitlines()
        verdict = output[0].strip() if output else ''
        if verdict == 'unsat':
            return None
        if verdict != 'sat':
            raise CheckError(f'{sink["name"]}: the solver answered {verdict or result.stderr.strip()!r}')
        model = dict(re.findall(r'\(l(\d+) (true|false)\)', ' '.join(output[1:])))
        if len(model) != len(free):
            raise CheckError(f'{sink["name"]}: the solver gave no complete witness')
        other = [1 if model[str(net)] == 'true' else 0 for net in free]
        base = [sink['guess_values'][net][1] & 1 for net in free]
        return (base, other) if sink['guess'] == 0 else (other, base)

    @staticmethod
    def node_expressions(node):
        if node.expressions:
            return node.expressions
        model = node.model
        return [rename(model.functions[pin], {name: ('var', f'i{index}') for index, name in enumerate(model.inputs)})
                for pin in model.outputs]

    # WITNESS
    def witness(self, sink, fixed):
        design = self.design
        if 'cone' not in sink:
            nodes, leaves = design.cone(sink['node'])
            sink['cone'] = (nodes, [net for net in leaves if net not in fixed])
        nodes, free = sink['cone']
        if 'assignments' in sink:
            low, high = sink['assignments']
        else:
            leaf_values, zero_pattern, one_pattern = sink['patterns']
            low = [(leaf_values[net][1] >> zero_pattern) & 1 for net in free]
            high = [(leaf_values[net][1] >> one_pattern) & 1 for net in free]

        # Walk from one assignment to the other, one leaf at a time, to a leaf that flips the next state.
        differing = [index for index in range(len(free)) if low[index] != high[index]]
        steps = [list(low)]
        for index in differing:
            step = list(steps[-1])
            step[index] = high[index]
            steps.append(step)
        outcomes = self.evaluate_many(sink, nodes, free, fixed, steps)
        turn = next(position for position in range(1, len(steps)) if outcomes[position] != outcomes[0])
        flip = differing[turn - 1]
        base = steps[turn - 1]

        # Leaves that can be left unknown while the flip still decides the next state
        def trial(unknown):
            patterns = []
            for flip_value in (0, 1):
                pattern = [None if index in unknown else base[index] for index in range(len(free))]
                pattern[flip] = flip_value
                patterns.append(pattern)
            return self.evaluate_many(sink, nodes, free, fixed, patterns)

        candidates = [index for index in range(len(free)) if index != flip]
        patterns = []
        for index in candidates:
            for flip_value in (0, 1):
                pattern = [None if position == index else base[position] for position in range(len(free))]
                pattern[flip] = flip_value
                patterns.append(pattern)
        outcomes = self.evaluate_many(sink, nodes, free, fixed, patterns) if patterns else []
        removable = [index for position, index in enumerate(candidates)
                     if None not in outcomes[2 * position:2 * position + 2]
                     and outcomes[2 * position] != outcomes[2 * position + 1]]
        unknown = set(removable)
        result = trial(unknown)
        if None in result or result[0] == result[1]:
            unknown = set()
            for index in removable:
                result = trial(unknown | {index})
                if None not in result and result[0] != result[1]:
                    unknown.add(index)
            result = trial(unknown)
        kept = [index for index in range(len(free)) if index not in unknown and index != flip]
        cube = [(design.leaves[free[index]], base[index]) for index in kept]
        return cube, design.leaves[free[flip]], result

    def evaluate_many(self, sink, nodes, free, fixed, patterns):
        count = len(patterns)
        mask = (1 << count) - 1
        leaf_values = {}
        for position, net in enumerate(free):
            zero = one = 0
            for number, pattern in enumerate(patterns):
                value = pattern[position]
                zero |= (value != 1) << number
                one |= (value != 0) << number
            leaf_values[net] = (zero, one)
        for net, value in fixed.items():
            leaf_values[net] = (0, mask) if value else (mask, 0)
        values = self.design.simulate(leaf_values, mask, nodes)
        zero, one = self.sink_value(sink['node'], values, mask)
        outcomes = []
        for number in range(count):
            may_zero, may_one = (zero >> number) & 1, (one >> number) & 1
            outcomes.append(None if may_zero and may_one else may_one)
        return outcomes


# ALLOW-LIST
def read_allowed(path):
    if path is None:
        return []
    try:
        data = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f'{path}: {error}')
    entries = data.get('allow', [])
    if set(data) - {'allow'}:
        raise CheckError(f'{path}: unknown tables {sorted(set(data) - {"allow"})}')
    for entry in entries:
        if set(entry) - {'register', 'sources', 'reason'}:
            raise CheckError(f'{path}: unknown keys {sorted(set(entry) - {"register", "sources", "reason"})}')
        if not entry.get('register') or not str(entry.get('reason', '')).strip():
            raise CheckError(f'{path}: every entry needs a register and a written reason')
        entry.setdefault('sources', ['*'])
        entry['matched'] = 0
    return entries


def allowed_by(entries, group, source):
    for entry in entries:
        sources = entry['sources']
        if fnmatch.fnmatchcase(group, entry['register']) and any(fnmatch.fnmatchcase(source, pattern) for pattern in sources):
            entry['matched'] += 1
            return entry
    return None


# MAIN
def main():
    parser = argparse.ArgumentParser(description='Registers that load on a term of an asynchronously asserted reset')
    parser.add_argument('netlist', help='netlist as JSON')
    parser.add_argument('--top', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--allow', help='allow-list (TOML)')
    parser.add_argument('--constant', action='append', default=[], metavar='PORT=VALUE')
    parser.add_argument('--reset-port', action='append', default=[], metavar='PORT',
                        help='input that carries a reset asserted asynchronously (low)')
    parser.add_argument('--black-box', action='append', default=[], metavar='MODULE',
                        help='module kept as a black box, whose pins face the check without a function')
    parser.add_argument('--details', help='file for every finding bit by bit')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--patterns', type=int, default=256, help='random patterns before exact decisions')
    parser.add_argument('--exhaustive-leaves', type=int, default=16, help='largest cone support decided by enumeration')
    arguments = parser.parse_args()
    if arguments.patterns < 1 or arguments.exhaustive_leaves < 0:
        parser.error('give at least one pattern and no negative support')

    start = time.time()
    constants = {}
    for item in arguments.constant:
        name, _, value = item.partition('=')
        if value not in ('0', '1'):
            raise CheckError(f'constant {item}: give PORT=0 or PORT=1')
        constants[name] = int(value)

    modules = json.loads(Path(arguments.netlist).read_text())['modules']
    wanted = {cell['type'] for module in modules.values() for cell in module.get('cells', {}).values()}
    groups = read_liberty_cells(arguments.liberty, wanted)
    models = {name: CellModel(name, group) for name, group in groups.items()}
    design = Design(arguments.netlist, arguments.top, models, constants, arguments.reset_port, arguments.black_box)
    allowed = read_allowed(arguments.allow)

    # SOURCES
    # A flop whose clear or preset can be asserted with the constant inputs held
    leaf_values = {net: (1, 1) for net in design.leaves}
    values = design.simulate(leaf_values, 1)
    sources = []
    for register in design.registers:
        live = []
        for kind, node, asserted in register['asynchronous']:
            zero, one = node.evaluate(1, [values[net] for net in node.inputs])[0]
            if one:
                live.append((kind, asserted))
        if len(live) > 1:
            raise CheckError(f'{register["name"]}: both clear and preset are live')
        if live:
            sources.append({'name': register['name'], 'net': register['state'], 'asserted': live[0][1], 'kind': live[0][0]})
    for name in design.reset_ports:
        sources.append({'name': name, 'net': design.ports[name][1][0], 'asserted': 0, 'kind': 'port'})
    sources.sort(key=lambda source: source['name'])
    if not sources:
        raise CheckError(f'{arguments.top}: no flop with a live clear or preset and no reset port, so nothing to check')

    macros = {instance['name'] for instance in design.instances if design.models.get(instance['type'], None) is not None
              and design.models[instance['type']].kind == 'macro'}
    print(f'reset loads: {arguments.top}, {len(sources)} sources, {len(design.registers)} registers, '
          f'{len(macros)} macros, {len(design.nodes)} logic cells')
    for name in design.undriven:
        print(f'note: net {name} has no driver and is taken as free')

    checker = Checker(design, arguments.seed, arguments.patterns, arguments.exhaustive_leaves)
    findings = []
    allowed_findings = []
    clock_findings = []
    details = []
    for source in sources:
        sinks, source_findings, clocks, black_boxes = checker.run_source(source)
        print(f'source {source["name"]} ({source["kind"]}, asserted {source["asserted"]}): '
              f'{len(sinks)} loads reached, {len(sinks) - len(source_findings)} constant, {len(source_findings)} not')
        if black_boxes:
            blocks = sorted({label.rsplit('.', 1)[0] for label in black_boxes})
            print(f'  not judged: {len(black_boxes)} input pins of black boxes ({", ".join(blocks)})')
        for label in clocks:
            clock_findings.append((label, source['name']))
        grouped = {}
        for sink in source_findings:
            grouped.setdefault((sink['kind'], sink['group']), []).append(sink)
        for (kind, group), members in sorted(grouped.items()):
            entry = allowed_by(allowed, group, source['name'])
            fixed = {source['net']: source['asserted']}
            cube, flip, outcome = checker.witness(members[0], fixed)
            for sink in members:
                details.append(f'{"allowed" if entry else "finding"} {kind} {sink["name"]} source {source["name"]}')
            record = {'kind': kind, 'group': group, 'bits': len(members), 'source': source['name'],
                      'cube': cube, 'flip': flip, 'outcome': outcome, 'first': members[0]['name']}
            (allowed_findings if entry else findings).append((record, entry))

    for record, entry in findings + allowed_findings:
        label = 'allowed' if entry else 'finding'
        bits = f'{record["bits"]} bit' + ('s' if record['bits'] > 1 else '')
        print(f'{label} {record["kind"]} {record["group"]} ({bits}) on {record["source"]}')
        assignment = ' '.join(f'{name}={value}' for name, value in record['cube']) or 'any values'
        print(f'  witness for {record["first"]} with the source asserted: {assignment}; next state '
              f'{record["outcome"][0]} with {record["flip"]}=0 and {record["outcome"][1]} with {record["flip"]}=1')
        if entry:
            print(f'  reason: {" ".join(entry["reason"].split())}')
    for label, source in clock_findings:
        print(f'finding clock pin {label} on {source}')

    errors = []
    for entry in allowed:
        if entry['matched'] == 0:
            errors.append(f'allow-list entry {entry["register"]} matches no register')
    for error in errors:
        print(f'error: {error}')
    if arguments.details:
        Path(arguments.details).write_text(''.join(line + '\n' for line in details))

    count = len(findings) + len(clock_findings)
    decided = ', '.join(f'{number} by {method}' for method, number in checker.counts.items())
    verdict = 'PASS' if count == 0 and not errors else 'FAIL'
    print(f'reset loads {verdict}: {arguments.top}, {count} findings, {len(allowed_findings)} allowed, '
          f'{len(errors)} errors; decided {decided}; {time.time() - start:.1f} s')
    return 0 if verdict == 'PASS' else 1


if __name__ == '__main__':
    try:
        sys.exit(main())
    except CheckError as error:
        print(f'reset loads FAIL: {error}')
        sys.exit(1)
