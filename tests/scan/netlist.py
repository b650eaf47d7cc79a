#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_INPUT = "SI"
STATEMENT = re.compile(r"(?:\\\S+\s|[^;\\])*;", re.S)
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


# LIBRARY VIEWS
def read_lefs(files):
    masters = {}
    for file in files:
        master = None
        pin = None
        with open(file) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters.setdefault(words[1], {})
                elif master is None:
                    continue
                elif words[0] == "PIN":
                    pin = words[1]
                    master[pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif pin is not None and words[0] in ("DIRECTION", "USE"):
                    master[pin][words[0].lower()] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] in masters and masters[words[1]] is master:
                        master = None
    if not masters:
        sys.exit(f"netlist: no MACRO in {' '.join(files)}")
    return masters


def physical_only(masters):
    # A cell with no pin but power and ground has no function to simulate.
    return {name for name, pins in masters.items()
            if all(pin["use"] in ("POWER", "GROUND") for pin in pins.values())}


# NETLIST
def statements(text):
    position = 0
    for match in STATEMENT.finditer(text):
        yield match.start(), match.end(), match.group()
        position = match.end()
    yield position, len(text), text[position:]


def first_word(statement):
    match = TOKEN.search(statement)
    return match.group() if match else ""


def net_key(name, index=None):
    if index is None:
        return name
    return f"{name} [{index}]" if name.startswith("\\") else f"{name}[{index}]"


class Module:
    def __init__(self, text, masters):
        self.name = None
        self.ports = {}
        self.widths = {}
        self.aliases = {}
        self.instances = {}
        for start, end, statement in statements(text):
            word = first_word(statement)
            if word == "module":
                self.name = TOKEN.findall(statement)[1]
            elif word in ("input", "output", "inout", "wire"):
                self.declare(word, TOKEN.findall(statement)[1:-1])
            elif word == "assign":
                tokens = TOKEN.findall(statement)
                equal = tokens.index("=")
                left = self.nets(tokens[1:equal])
                right = self.nets(tokens[equal + 1:-1])
                for a, b in zip(left, right):
                    self.aliases[a] = b
            elif word and word not in ("endmodule",):
                self.instance(statement)
        if self.name is None:
            sys.exit("netlist: no module")

    def declare(self, kind, tokens):
        low = high = None
        if tokens and tokens[0] == "[":
            close = tokens.index("]")
            high, low = int(tokens[1]), int(tokens[3])
            tokens = tokens[close + 1:]
        for name in tokens:
            if name == ",":
                continue
            self.widths[name] = (high, low)
            if kind != "wire":
                self.ports[name] = kind

    def nets(self, tokens):
        # Bits of an expression, most significant first, as keys of single nets.
        bits = []
        i = 0
        while i < len(tokens):
            token = tokens[i]
            if token in "{},":
                i += 1
                continue
            if i + 1 < len(tokens) and tokens[i + 1] == "[":
                bits.append(net_key(token, int(tokens[i + 2])))
                i += 4
                continue
            high, low = self.widths.get(token, (None, None))
            if high is None or "'" in token:
                bits.append(token)
            else:
                step = -1 if high >= low else 1
                bits.extend(net_key(token, bit) for bit in range(high, low + step, step))
            i += 1
        return bits

    def instance(self, statement):
        tokens = TOKEN.findall(statement)
        master, name = tokens[0], tokens[1]
        connections = {}
        i = 3
        while i < len(tokens):
            if tokens[i] == ".":
                pin = tokens[i + 1]
                depth = 0
                j = i + 2
                while True:
                    if tokens[j] == "(":
                        depth += 1
                    elif tokens[j] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    j += 1
                connections[pin] = self.nets(tokens[i + 3:j])
                i = j + 1
            else:
                i += 1
        self.instances[name] = (master, connections)


def read_text(file):
    with open(file) as handle:
        return handle.read()


# SIMULATION NETLIST
def write_simulation(args):
    masters = read_lefs(args.lef)
    removable = physical_only(masters)
    text = read_text(args.netlist)
    kept = []
    removed = {}
    for start, end, statement in statements(text):
        word = first_word(statement)
        if word in removable:
            tokens = TOKEN.findall(statement)
            if tokens[2:] != ["(", ")", ";"]:
                sys.exit(f"netlist: {tokens[1]} of {word} has connections")
            removed[word] = removed.get(word, 0) + 1
            continue
        kept.append(statement)
    with open(args.output, "w") as handle:
        handle.write("".join(kept))
    total = sum(removed.values())
    print(f"{args.output}: {total} physical-only cells left out "
          + ", ".join(f"{master} {count}" for master, count in sorted(removed.items())))


# CHAINS
def pin_bits(master, pin, masters, blocks):
    if master in blocks:
        high, low = blocks[master].widths[pin]
        if high is None:
            return [pin]
        step = -1 if high >= low else 1
        return [f"{pin}[{bit}]" for bit in range(high, low + step, step)]
    if pin in masters[master]:
        return [pin]
    bits = sorted((int(name[len(pin) + 1:-1]) for name in masters[master] if name.startswith(pin + "[")), reverse=True)
    return [f"{pin}[{bit}]" for bit in bits]


def direction(master, pin, masters, blocks):
    if master in blocks:
        base = pin.split("[")[0]
        return blocks[master].ports[base].upper()
    return masters[master][pin]["direction"]


class Connectivity:
    def __init__(self, module, masters, blocks):
        self.module = module
        self.loads = {}
        self.drivers = {}
        self.flops = set()
        for name, (master, connections) in module.instances.items():
            if master not in masters and master not in blocks:
                sys.exit(f"netlist: {name} is of {master}, which no view describes")
            signal = {}
            for pin, nets in connections.items():
                for bit, net in zip(pin_bits(master, pin, masters, blocks), nets):
                    signal[bit] = net
                    if direction(master, bit, masters, blocks) == "OUTPUT":
                        self.drivers.setdefault(net, []).append((name, bit))
                    else:
                        self.loads.setdefault(net, []).append((name, bit))
            module.instances[name] = (master, signal)
            if master in masters and SCAN_INPUT in masters[master]:
                self.flops.add(name)
        self.assigned = {}
        for left, right in module.aliases.items():
            self.assigned.setdefault(right, []).append(left)
        self.outputs = set()
        for port, kind in module.ports.items():
            if kind == "output" and port == "scan_out":
                self.outputs.update(module.nets([port]))

    def repeater(self, master, masters):
        if master not in masters:
            return None
        pins = masters[master]
        inputs = [p for p, v in pins.items() if v["direction"] == "INPUT" and v["use"] not in ("POWER", "GROUND")]
        outputs = [p for p, v in pins.items() if v["direction"] == "OUTPUT"]
        if len(inputs) == 1 and len(outputs) == 1:
            return outputs[0]
        return None

    def sinks(self, net, masters, blocks):
        # Scan inputs reached from a net through buffers and inverters.
        found = []
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs:
                found.append(("port", net, None))
            stack.extend(self.assigned.get(net, []))
            for name, pin in self.loads.get(net, []):
                master, signal = self.module.instances[name]
                if name in self.flops and pin == SCAN_INPUT:
                    found.append(("flop", name, None))
                elif master in blocks and pin.startswith("scan_in["):
                    found.append(("block", name, int(pin[8:-1])))
                else:
                    output = self.repeater(master, masters)
                    if output is not None and output in signal:
                        stack.append(signal[output])
        return found


def flop_output(master, masters):
    outputs = [p for p, v in masters[master].items() if v["direction"] == "OUTPUT"]
    if len(outputs) != 1:
        sys.exit(f"netlist: scan flop {master} has outputs {outputs}")
    return outputs[0]


def spare_prefix(settings):
    # The prefix is a plain word in the level's flow settings.
    with open(settings) as handle:
        match = re.search(r"^set spare_prefix ([A-Za-z0-9_]+)\s*(?:;.*)?$", handle.read(), re.M)
    if not match:
        sys.exit(f"netlist: {settings} sets no spare_prefix")
    return match.group(1)


def has_inputs(master, masters):
    return any(pin["direction"] == "INPUT" and pin["use"] == "SIGNAL" for pin in masters.get(master, {}).values())


def read_used(file, prefix):
    # The spares that an ECO reconnected, one instance name a line.
    names = []
    with open(file) as handle:
        text = handle.read().rstrip("\n")
    for line in text.split("\n") if text else []:
        if not re.fullmatch(re.escape(prefix) + r"[A-Za-z0-9_]+", line):
            sys.exit(f"netlist: {file}: '{line}' is no spare instance name")
        if line in names:
            sys.exit(f"netlist: {file} lists {line} twice")
        names.append(line)
    return names


def tie_name(name):
    # The group's tie cell of a spare, by the names that the spare stage gives.
    return re.sub(r"_[^_/]+$", "_tie", name)


def check_spares(module, connectivity, masters, prefix, used):
    # Every input of an unused spare but a clock hangs on its group's tie cell, and no output drives
    # anything. A listed spare must exist and have an input off its tie cell.
    problems = []
    cells = flops = 0
    names = {plain(name) for name in module.instances}
    for name in sorted(set(used) - names):
        problems.append(f"used spare {name} is no cell of {module.name}")
    for name, (master, signal) in module.instances.items():
        if not plain(name).startswith(prefix):
            continue
        listed = plain(name) in used
        cells += not listed
        flops += name in connectivity.flops and not listed
        tie = tie_name(plain(name))
        untied = []
        driving = []
        # An unconnected pin is missing from the netlist, so the pins are taken from the cell's view.
        for pin, view in masters.get(master, {}).items():
            net = signal.get(pin)
            if view["use"] in ("POWER", "GROUND", "CLOCK") or pin == "CLK":
                continue
            if view["direction"] == "OUTPUT":
                if net is not None and has_inputs(master, masters) and (
                        connectivity.loads.get(net) or net in connectivity.assigned or net in connectivity.outputs):
                    driving.append(f"spare {plain(name)} {pin} drives {net}")
            elif not any(plain(driver) == tie for driver, _ in connectivity.drivers.get(net, [])):
                untied.append(pin)
        if listed and not untied:
            problems.append(f"used spare {plain(name)} has every input on its tie cell {tie}")
        elif not listed:
            problems += driving
            problems += [f"spare {plain(name)} {pin} is not on its tie cell {tie}" for pin in untied]
    if cells + len(used) == 0:
        problems.append(f"no spare cell named {prefix}*")
    return cells, flops, problems


def trace(module, masters, blocks, block_chains, prefix, used=()):
    connectivity = Connectivity(module, masters, blocks)
    chains = []
    problems = []
    on_chain = {}
    spares = {name for name in connectivity.flops if plain(name).startswith(prefix) and plain(name) not in used}
    for chain, scan_in in enumerate(reversed(module.nets(["scan_in"]))):
        elements = []
        net = scan_in
        while True:
            found = connectivity.sinks(net, masters, blocks)
            if len(found) != 1:
                problems.append(f"chain {chain}: after {len(elements)} elements net {net} reaches "
                                + (", ".join(f"{kind} {name}" for kind, name, _ in found) or "no scan input"))
                break
            kind, name, block_chain = found[0]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends at {name}")
                break
            if name in on_chain:
                problems.append(f"chain {chain} enters {name} of chain {on_chain[name]} again")
                break
            if name in spares:
                problems.append(f"chain {chain} enters spare flop {plain(name)}")
                break
            master, signal = module.instances[name]
            if kind == "flop":
                on_chain[name] = chain
                elements.append((name, None))
                net = signal[flop_output(master, masters)]
            else:
                on_chain[(name, block_chain)] = chain
                elements.append((name, block_chain))
                net = signal[f"scan_out[{block_chain}]"]
        chains.append(elements)
    missing = sorted(connectivity.flops - spares - set(on_chain))
    for name in missing:
        if plain(name) in used:
            problems.append(f"used spare flop {plain(name)} is on no chain")
    missing = [name for name in missing if plain(name) not in used]
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, first {plain(missing[0])}")
    cells, flops, spare_problems = check_spares(module, connectivity, masters, prefix, used)
    problems += spare_problems
    print(f"{module.name}: {cells} spare cells ({prefix}*), {flops} of them scan flops, off the chains", file=sys.stderr)
    for chain, elements in enumerate(chains):
        for index, (name, _) in enumerate(elements):
            if plain(name) in used:
                print(f"{module.name}: used spare {plain(name)} is element {index} of chain {chain}", file=sys.stderr)
    lengths = []
    for elements in chains:
        length = 0
        for name, block_chain in elements:
            if block_chain is None:
                length += 1
            elif block_chain < len(block_chains):
                length += len(block_chains[block_chain])
            else:
                problems.append(f"{name} scan_in[{block_chain}] has no chain in the block")
        lengths.append(length)
    return chains, lengths, problems


def plain(name):
    return name.replace("\\", "")


def read_record(file):
    chains = []
    with open(file) as handle:
        for line in handle:
            header = re.match(r"chain (\d+) domain \S+ elements (\d+)$", line)
            if header:
                chains.append([])
            elif line.strip():
                words = line.split()
                block_chain = int(words[1][8:-1]) if len(words) > 1 else None
                chains[-1].append((plain(words[0]), block_chain))
    return chains


def compare(chains, record, used=()):
    # Used spare flops join the chains after the stitch, so they are taken out before the comparison.
    differences = []
    if len(chains) != len(record):
        return [f"{len(chains)} chains in the netlist and {len(record)} in the stitching record"]
    for chain, (elements, stitched) in enumerate(zip(chains, record)):
        elements = [(plain(name), block_chain) for name, block_chain in elements if plain(name) not in used]
        if elements == stitched:
            continue
        index = next((i for i, (a, b) in enumerate(zip(elements, stitched)) if a != b),
                     min(len(elements), len(stitched)))
        differences.append(f"chain {chain} has {len(elements)} elements and the stitching record {len(stitched)}, "
                           f"first difference at element {index}")
    return differences


def trace_chains(args):
    masters = read_lefs(args.lef)
    blocks = {}
    block_chains = []
    problems = []
    if args.block:
        if not args.block_settings:
            sys.exit("netlist: --block needs --block-settings")
        block = Module(read_text(args.block), masters)
        block_chains, _, block_problems = trace(block, masters, {}, [], spare_prefix(args.block_settings))
        problems += [f"{block.name}: {problem}" for problem in block_problems]
        blocks[block.name] = block
    module = Module(read_text(args.netlist), masters)
    prefix = spare_prefix(args.settings)
    used = read_used(args.used, prefix) if args.used else []
    print(f"{module.name}: {len(used)} used spares listed" + (f" in {args.used}" if args.used else ""), file=sys.stderr)
    chains, lengths, top_problems = trace(module, masters, blocks, block_chains, prefix, used)
    problems += [f"{module.name}: {problem}" for problem in top_problems]
    compared = []
    if args.record:
        compared.append((module.name, chains, args.record, used))
    if args.block_record and args.block:
        compared.append((block.name, block_chains, args.block_record, []))
    for name, traced, record, skipped in compared:
        differences = compare(traced, read_record(record), skipped)
        problems += [f"{name}: {difference}" for difference in differences]
        if not differences:
            print(f"{name}: {len(traced)} chains follow {record} element by element"
                  + (", the used spares aside" if skipped else ""), file=sys.stderr)

    with open(args.report, "w") as handle:
        for chain, elements in enumerate(chains):
            handle.write(f"chain {chain} length {lengths[chain]} elements {len(elements)}\n")
            for name, block_chain in elements:
                handle.write(f"  {plain(name)}" + ("" if block_chain is None else f" scan_in[{block_chain}]") + "\n")
    for chain, length in enumerate(lengths):
        print(f"+length{chain}={length}")
    for chain, elements in enumerate(chains):
        print(f"chain {chain}: {lengths[chain]} flops in {len(elements)} elements", file=sys.stderr)
    for problem in problems:
        print(f"FAIL {problem}", file=sys.stderr)
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    simulation = commands.add_parser("simulation")
    simulation.add_argument("--lef", action="append", required=True)
    simulation.add_argument("netlist")
    simulation.add_argument("output")
    chains = commands.add_parser("chains")
    chains.add_argument("--lef", action="append", required=True)
    chains.add_argument("--settings", required=True)
    chains.add_argument("--block")
    chains.add_argument("--block-settings")
    chains.add_argument("--record")
    chains.add_argument("--block-record")
    chains.add_argument("--used", help="used spare list of the netlist's module")
    chains.add_argument("--report", required=True)
    chains.add_argument("netlist")
    args = parser.parse_args()
    if args.command == "simulation":
        write_simulation(args)
        return 0
    return trace_chains(args)


if __name__ == "__main__":
    sys.exit(main())
