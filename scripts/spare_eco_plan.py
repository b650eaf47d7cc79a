"""Plan of the metal-only ECO of release 1.4 on the top's final netlist and DEF.

Finds the intake's registers and nets by their RTL names and connectivity, the ID read select by
evaluating the read register's cones, and the spare cells by group, distance and clock arrival,
then writes the connections that the layout stage makes. It stops before any edit when a choice
can't be made.
"""
import argparse
import glob
import gzip
import random
import re
import sys

ID_OLD = 0x5043_4C02
ID_NEW = 0x5043_4C03
FROZEN_FROM = 6                       # metal layers from M6 up stay as they are
OUTPUTS = ('Y', 'QN', 'Q', 'CON', 'SN', 'H', 'L')


def fail(message):
    print(f'eco plan: {message}', file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace('\\', '')


# NETLIST
class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for master, name, body in re.findall(r'^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);', text, re.M | re.S):
            if master in ('module', 'input', 'output', 'wire'):
                continue
            pins = {pin: plain(net.strip()) for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body)}
            name = plain(name)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def master(self, name):
        return self.cells[name][0]

    def pin(self, name, pin):
        return self.cells[name][1].get(pin)

    def find(self, pattern):
        found = [name for name in self.cells if re.fullmatch(pattern, name)]
        if len(found) != 1:
            fail(f'{pattern} matches {len(found)} cells, not one')
        return found[0]

    def is_register(self, name):
        return bool(re.match(r'(SDF|DFF|DHL|DLL|ICG|fakeram|pcl_slice)', self.master(name)))

    # Nets of the fan-in cone of a net down to registers and ports, with their depth.
    def cone(self, net, depth):
        found = {net: 0}
        frontier = [net]
        for level in range(1, depth + 1):
            following = []
            for item in frontier:
                if item not in self.driver:
                    continue
                cell, _ = self.driver[item]
                if self.is_register(cell):
                    continue
                for pin, other in self.cells[cell][1].items():
                    if pin not in OUTPUTS and other not in found:
                        found[other] = level
                        following.append(other)
            frontier = following
        return found

    # Registers and ports that a net's value depends on.
    def sources(self, net, seen=None):
        seen = set() if seen is None else seen
        result = set()
        stack = [net]
        while stack:
            item = stack.pop()
            if item in seen:
                continue
            seen.add(item)
            if item not in self.driver:
                result.add(('port', item))
                continue
            cell, _ = self.driver[item]
            if self.is_register(cell):
                result.add(('register', cell))
                continue
            for pin, other in self.cells[cell][1].items():
                if pin not in OUTPUTS:
                    stack.append(other)
        return result


# CELL FUNCTIONS
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!'*&+|^]|[01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == '!':
            inner = primary()
            return lambda values: not inner(values)
        if token == '(':
            inner = disjunction()
            take()
            node = inner
        elif token in ('0', '1'):
            node = (lambda constant: lambda values: constant)(token == '1')
        else:
            node = (lambda pin: lambda values: values[pin])(token)
        while peek() == "'":
            take()
            node = (lambda inner: lambda values: not inner(values))(node)
        return node

    def conjunction():
        node = primary()
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', '^', ')')):
            if peek() in ('*', '&'):
                take()
            right = primary()
            node = (lambda a, b: lambda values: a(values) and b(values))(node, right)
        return node

    def exclusive():
        node = conjunction()
        while peek() == '^':
            take()
            right = conjunction()
            node = (lambda a, b: lambda values: a(values) != b(values))(node, right)
        return node

    def disjunction():
        node = exclusive()
        while peek() in ('+', '|'):
            take()
            right = exclusive()
            node = (lambda a, b: lambda values: a(values) or b(values))(node, right)
        return node

    return disjunction()


def read_functions(patterns):
    functions = {}
    for pattern in patterns:
        for path in sorted(glob.glob(pattern)):
            opener = gzip.open if path.endswith('.gz') else open
            with opener(path, 'rt') as channel:
                cell = None
                pin = None
                for line in channel:
                    match = re.match(r'\s*cell\s*\(\s*"?(\w+?)"?\s*\)', line)
                    if match:
                        cell = match.group(1)
                        continue
                    match = re.match(r'\s*pin\s*\(\s*"?(\w+?)"?\s*\)', line)
                    if match:
                        pin = match.group(1)
                        continue
                    match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                    if match and cell:
                        functions[(cell, pin)] = parse_function(match.group(1))
    return functions


def evaluate(netlist, functions, net, values, memo):
    if net in memo:
        return memo[net]
    if net in values:
        return values[net]
    cell, pin = netlist.driver.get(net, (None, None))
    if cell is None or netlist.is_register(cell):
        result = values.setdefault(net, random.random() < 0.5)
    elif netlist.master(cell).startswith('TIELO'):
        result = False
    elif netlist.master(cell).startswith('TIEHI'):
        result = True
    else:
        key = (netlist.master(cell), pin)
        if key not in functions:
            fail(f'no function for {key}')
        inputs = {name: evaluate(netlist, functions, other, values, memo)
                  for name, other in netlist.cells[cell][1].items() if name not in OUTPUTS}
        result = bool(functions[key](inputs))
    memo[net] = result
    return result


# LAYOUT
class Layout:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
        self.place = {}
        start = text.index('\nCOMPONENTS ')
        end = text.index('END COMPONENTS', start)
        for name, x, y in re.findall(r'\n\s+- (\S+) \S+ .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', text[start:end]):
            self.place[plain(name)] = (int(x) / self.dbu, int(y) / self.dbu)
        start = text.index('\nNETS ')
        end = text.index('END NETS', start)
        self.layers = {}
        for entry in re.split(r'\n    - ', text[start:end])[1:]:
            layers = {int(layer) for layer in re.findall(r'(?:ROUTED|NEW) M(\d+)', entry)}
            vias = {int(via) for via in re.findall(r'\bVIA(\d)\d\b', entry)}
            self.layers[plain(entry.split()[0])] = (layers, vias)

    def distance(self, first, second):
        a = self.place[first]
        b = self.place[second]
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def high(self, net):
        layers, vias = self.layers.get(net, (set(), set()))
        return sorted(layer for layer in layers if layer >= FROZEN_FROM) + \
            sorted(f'V{via}' for via in vias if via >= FROZEN_FROM - 1)


def read_arrivals(paths):
    arrivals = {}
    for corner, path in paths.items():
        for line in open(path):
            kind, value, name = line.split(None, 2)
            arrivals.setdefault(plain(name.strip()), {})[corner] = (kind, float(value))
    return arrivals


def read_chains(path):
    chains = []
    for line in open(path):
        match = re.match(r'chain (\d+) domain (\S+) elements (\d+)', line)
        if match:
            chains.append((match.group(2), []))
        elif line.strip():
            chains[-1][1].append(plain(line.strip()))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--def', dest='layout', required=True)
    parser.add_argument('--arrivals', nargs=3, required=True, metavar=('SS', 'TT', 'FF'))
    parser.add_argument('--chains', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--prefix', default='spare_')
    parser.add_argument('--reach', type=float, required=True)
    parser.add_argument('--plan', required=True)
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()
    random.seed(1)

    netlist = Netlist(arguments.netlist)
    layout = Layout(arguments.layout)
    arrivals = read_arrivals(dict(zip(('SS', 'TT', 'FF'), arguments.arrivals)))
    functions = read_functions(arguments.liberty)
    report = []
    connections = []
    touched = []

    def note(text):
        report.append(text)
        print(text)

    def connect(cell, pin, net):
        old = netlist.pin(cell, pin)
        connections.append((cell, pin, net))
        for item in (old, net):
            if item and item not in touched:
                touched.append(item)

    # INTAKE
    credit_event = netlist.find(r'u_intake/evt_credit_stall\$\S+')
    intake_event = netlist.find(r'u_intake/evt_intake_stall\$\S+')
    key_ready = netlist.find(r'u_intake/key_ready\$\S+')
    credit_registers = {name for name in netlist.cells if re.fullmatch(r'u_intake/credit\[\d\]\[\d\]\$\S+', name)}
    stage_flag = netlist.find(r'u_intake/key_pipe\[0\]\$\S+')
    if len(credit_registers) != 16:
        fail(f'{len(credit_registers)} credit registers, not 16')
    lost_slot = netlist.pin(intake_event, 'D')
    old_credit = netlist.pin(credit_event, 'D')

    # The net of every slice having credit: in the cones of key_ready's and the old event's next
    # state, reading all the credit registers and the key stage flag and nothing else, in true form.
    ready_cone = netlist.cone(netlist.pin(key_ready, 'D'), 8)
    event_cone = netlist.cone(old_credit, 4)
    wanted = {('register', name) for name in credit_registers | {stage_flag}}
    candidates = [net for net in event_cone if net in ready_cone and netlist.sources(net) == wanted]
    credit_bits = {(slice_index, bit): netlist.find(rf'u_intake/credit\[{slice_index}\]\[{bit}\]\$\S+')
                   for slice_index in range(4) for bit in range(4)}
    credit_net = None
    for net in sorted(candidates, key=lambda item: event_cone[item]):
        agree = True
        for trial in range(256):
            values = {}
            memo = {}
            value = evaluate(netlist, functions, net, values, memo)
            state = {name: values.get(netlist.pin(name, 'QN')) for name in credit_registers | {stage_flag}}
            if None in state.values():
                agree = False
                break
            stage = not state[stage_flag]           # the flops give QN
            every = True
            for slice_index in range(4):
                count = sum((not state[credit_bits[(slice_index, bit)]]) << bit for bit in range(4))
                every = every and (count > 1 if stage else count != 0)
            if value != every:
                agree = False
                break
        if agree:
            credit_net = net
            break
    if credit_net is None:
        fail(f'no net of the credit state among {candidates}')
    note(f'credit state: {credit_net} (every slice has credit, read by {key_ready})')
    note(f'lost slot: {lost_slot} (next state of {intake_event})')
    note(f'old credit stall: {old_credit} (next state of {credit_event}, left unloaded)')

    # SPARE FLOP
    corners = ('SS', 'TT', 'FF')
    window = {}
    for corner in corners:
        values = [entry[corner][1] for entry in arrivals.values() if entry[corner][0] == 'register']
        window[corner] = (min(values), max(values))
        note(f'register window at {corner}: {window[corner][0]:.2f} to {window[corner][1]:.2f} ps, '
             f'{len(values)} registers')

    def unused(cell):
        tie = re.sub(r'_c\d+$', '_low', cell)
        return all(net == tie for pin, net in netlist.cells[cell][1].items()
                   if pin not in OUTPUTS and pin != 'CLK')

    flops = sorted((layout.distance(name, credit_event), name) for name in netlist.cells
                   if name.startswith(arguments.prefix) and netlist.master(name).startswith('SDF'))
    chosen = None
    for distance, name in flops:
        if distance > arguments.reach:
            break
        inside = all(window[corner][0] <= arrivals[name][corner][1] <= window[corner][1] for corner in corners)
        figures = ', '.join(f'{corner} {arrivals[name][corner][1]:.2f}' for corner in corners)
        note(f'spare flop {name}: {distance:.1f} um from {credit_event}, arrival {figures} ps, '
             f'{"inside" if inside else "outside"} the window{"" if unused(name) else ", in use"}')
        if inside and unused(name):
            chosen = name
            break
    if chosen is None:
        fail(f'no unused spare flop within {arguments.reach} um has its arrival inside the window')
    group = re.sub(r'_c\d+$', '', chosen)
    gate = f'{group}_c4'
    if not netlist.master(gate).startswith('AO21') or not unused(gate):
        fail(f'{gate} is not an unused AO21')

    # SCAN HOP
    # The flop goes between a clk chain's flop and the one before it, so that the launch arrival at FF
    # is at or after the flop's and the flop's at or after the capture's.
    own = arrivals[chosen]['FF'][1]
    hops = []
    for domain, elements in read_chains(arguments.chains):
        if domain != 'clk':
            continue
        for previous, following in zip(elements, elements[1:]):
            if previous not in arrivals or following not in arrivals:
                continue
            launch = arrivals[previous]['FF'][1]
            capture = arrivals[following]['FF'][1]
            if not launch >= own >= capture:
                continue
            hop_net = netlist.pin(following, 'SI')
            if layout.high(hop_net):
                continue
            driver = netlist.driver[hop_net][0]
            cost = layout.distance(chosen, driver) + layout.distance(chosen, following) - \
                layout.distance(driver, following)
            hops.append((cost, previous, following, hop_net, launch, capture))
    if not hops:
        fail(f'no clk chain hop brackets {chosen} at FF below M{FROZEN_FROM}')
    cost, previous, following, hop_net, launch, capture = min(hops)
    note(f'scan hop: {previous} ({launch:.2f} ps) to {following} ({capture:.2f} ps) at FF, net {hop_net}, '
         f'{cost:.1f} um of added wire, around {chosen} ({own:.2f} ps)')

    # Scan enable from the nearest branch of its tree below M6.
    enables = []
    for name, (master, pins) in netlist.cells.items():
        if master.startswith('SDF') and not name.startswith(arguments.prefix) and name in arrivals:
            net = pins.get('SE')
            if net and not layout.high(net):
                enables.append((layout.distance(chosen, name), net, name))
    distance, enable_net, neighbour = min(enables)
    note(f'scan enable: {enable_net}, whose load {neighbour} is {distance:.1f} um away')

    # ID READ
    # The select of an ID read: a net in the read register's cones that, held at one value, sets
    # every bit that ID has at 1 and clears every other, whatever the cones' other inputs are.
    read = {bit: netlist.find(rf'u_control\.u_apb/read_data\[{bit}\]\$\S+') for bit in range(32)}
    read_next = {bit: netlist.pin(cell, 'D') for bit, cell in read.items()}
    ones = [bit for bit in range(1, 32) if ID_OLD >> bit & 1]
    cones = {bit: netlist.cone(read_next[bit], 6) for bit in range(32)}
    top_one = max(ones)
    candidates = sorted(set(cones[top_one]) - set(read_next.values()), key=lambda item: cones[top_one][item])
    id_net = None
    for net in candidates:
        if sum(net in cones[bit] for bit in ones) * 2 < len(ones):
            continue
        for active in (False, True):
            holds = True
            for trial in range(64):
                values = {net: active}
                memo = {}
                for bit in range(32):
                    expected = bool(ID_OLD >> bit & 1)
                    if net in cones[bit] and evaluate(netlist, functions, read_next[bit], values, memo) != expected:
                        holds = False
                        break
                if not holds:
                    break
            if holds:
                id_net = (net, active)
                break
        if id_net:
            break
    if id_net is None:
        fail('no net selects an ID read in the read register\'s cones')
    note(f'ID read select: {id_net[0]}, {"high" if id_net[1] else "low"} on a read of ID that loads')
    if id_net[1]:
        fail('an active-high select needs other spare gates than the NAND2 and inverter')
    id_group = min((layout.distance(name, read[0]), re.sub(r'_tie$', '', name)) for name in netlist.cells
                   if name.startswith(arguments.prefix) and name.endswith('_tie')
                   and unused(re.sub(r'_tie$', '_c0', name)) and unused(re.sub(r'_tie$', '_c2', name)))[1]
    note(f'ID gates: {id_group}_c0 and {id_group}_c2, {layout.distance(id_group + "_c2", read[0]):.1f} um from {read[0]}')

    # CONNECTIONS
    # The flop stores the credit state, and its QN gives the shortage to the AO21, whose B stays on the
    # tie, and to the next flop of the chain.
    connect(chosen, 'D', credit_net)
    connect(chosen, 'SE', enable_net)
    connect(chosen, 'SI', hop_net)
    connect(chosen, 'QN', 'eco_credit_short')
    connect(following, 'SI', 'eco_credit_short')
    connect(gate, 'A1', lost_slot)
    connect(gate, 'A2', 'eco_credit_short')
    connect(gate, 'Y', 'eco_credit_stall')
    connect(credit_event, 'D', 'eco_credit_stall')
    # Bit 0 of the read data gains the ID read: NAND2 of the select and the old next state inverted.
    connect(f'{id_group}_c0', 'A', read_next[0])
    connect(f'{id_group}_c0', 'Y', 'eco_id_read_low')
    connect(f'{id_group}_c2', 'A', id_net[0])
    connect(f'{id_group}_c2', 'B', 'eco_id_read_low')
    connect(f'{id_group}_c2', 'Y', 'eco_id_bit0')
    connect(read[0], 'D', 'eco_id_bit0')

    # FROZEN LAYERS
    # A touched net is routed again on M1 to M5, so none may hold wire on M6 or above now.
    high = False
    for net in touched:
        layers, vias = layout.layers.get(net, (set(), set()))
        note(f'touched net {net}: ' + (' '.join(f'M{layer}' for layer in sorted(layers)) or 'no wire'))
        if layout.high(net):
            note(f'touched net {net} has wire on {" ".join(str(item) for item in layout.high(net))}')
            high = True
    if high:
        fail('a touched net has wire on a frozen layer')

    used = sorted({cell for cell, _, _ in connections if cell.startswith(arguments.prefix)})
    with open(arguments.plan, 'w') as channel:
        for cell, pin, net in connections:
            channel.write(f'connect {cell} {pin} {net}\n')
        for net in touched:
            channel.write(f'touched {net}\n')
        for cell in used:
            channel.write(f'used {cell}\n')
    with open(arguments.report, 'w') as channel:
        channel.write('\n'.join(report) + '\n')
    note(f'plan: {len(connections)} connections, {len(touched)} touched nets, {len(used)} spare cells')


if __name__ == '__main__':
    main()
