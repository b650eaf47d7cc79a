#!/usr/bin/env python3
"""Plan a functional ECO: the cones of the registers whose next state changed, from the new netlist into the layout."""

import argparse
import glob
import gzip
import random
import re
import sys

CELL_NAME = re.compile(r"^(?P<base>[A-Za-z0-9]+?)(x\d+(p\d+)?f?|xp\d+)_ASAP7_75t_(R|L|SL)$")
STATE_BASES = ("DFF", "SDF", "ICG", "DHL", "DLL")
BUFFER_BASES = ("BUF", "HB1", "HB2", "HB3", "HB4")
CONSTANT_BASES = ("TIEHI", "TIELO")

# Random values for the simulation, in blocks of patterns. In each block every bus (the bits of one
# port or register) draws its density of ones, which is 2 to the power -n or its complement, so
# that wide decodes and rare terms toggle too.
BLOCK = 256
BLOCKS = 32
DENSITY_WORDS = (1, 1, 2, -2, 4, -4, 8, -8)
WIDTH = BLOCK * BLOCKS
MASK = (1 << WIDTH) - 1
# A net whose values are nearly constant over the patterns is not taken as proof of a match.
MIN_TOGGLES = 24
COMPILED = {}
GATES = {"and": "AND2x2_ASAP7_75t_R", "or": "OR2x2_ASAP7_75t_R", "xor": "XOR2x1_ASAP7_75t_R"}
INVERTER = "INVx1_ASAP7_75t_R"


def liberty_functions(patterns):
    """Each output pin's Boolean function from the Liberty files, as a Python expression."""
    functions = {}
    for pattern in patterns:
        for path in sorted(glob.glob(pattern)):
            opener = gzip.open if path.endswith(".gz") else open
            cell = pin = None
            with opener(path, "rt") as library:
                for line in library:
                    match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                    if match:
                        cell, pin = match.group(1), None
                        continue
                    match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                    if match:
                        pin = match.group(1)
                        continue
                    match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                    if match and cell and pin:
                        functions[(cell, pin)] = parse_function(match.group(1))
    return functions


def parse_function(text):
    """Liberty's operators by their precedence: ! and ' bind first, then ^, then * & and juxtaposition, then + |."""
    words = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!*+^&|']|[01]", text)
    position = 0

    def peek():
        return words[position] if position < len(words) else None

    def take():
        nonlocal position
        position += 1
        return words[position - 1]

    def primary():
        word = take()
        if word == "!":
            return ("not", primary())
        if word == "(":
            tree = either()
            if take() != ")":
                sys.exit("eco_cones: unbalanced Liberty function " + text)
        elif word in ("0", "1"):
            tree = ("const", int(word))
        else:
            tree = ("pin", word)
        while peek() == "'":
            take()
            tree = ("not", tree)
        return tree

    def exclusive():
        tree = primary()
        while peek() == "^":
            take()
            tree = ("xor", tree, primary())
        return tree

    def both():
        tree = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            tree = ("and", tree, exclusive())
        return tree

    def either():
        tree = both()
        while peek() in ("+", "|"):
            take()
            tree = ("or", tree, both())
        return tree

    tree = either()
    if position != len(words):
        sys.exit("eco_cones: Liberty function not read to its end: " + text)
    return tree


def python_code(tree):
    kind = tree[0]
    if kind == "pin":
        return "v[%r]" % tree[1]
    if kind == "const":
        return "MASK" if tree[1] else "0"
    if kind == "not":
        return "(MASK ^ %s)" % python_code(tree[1])
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return "(%s %s %s)" % (python_code(tree[1]), operator, python_code(tree[2]))


def smt_code(tree, pins):
    kind = tree[0]
    if kind == "pin":
        return pins[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return "(not %s)" % smt_code(tree[1], pins)
    return "(%s %s %s)" % (kind, smt_code(tree[1], pins), smt_code(tree[2], pins))


class Prover:
    """Proves two nets equal over all values of their leaves, with an SMT solver run alongside."""

    def __init__(self, functions, command):
        import subprocess
        self.functions = functions
        self.process = subprocess.Popen(command, stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True)
        self.defined = set()
        self.count = 0
        self.send("(set-option :print-success false)")

    def send(self, line):
        self.process.stdin.write(line + "\n")

    def symbol(self, tag, design, net):
        driver = design.driver.get(net)
        leaf = design.leaf_name(net)
        if leaf is not None:
            name = "|leaf %s|" % leaf
            if name not in self.defined:
                self.defined.add(name)
                self.send("(declare-const %s Bool)" % name)
            return name
        return "|%s %s|" % (tag, net)

    def define(self, tag, design, net):
        stack = [net]
        while stack:
            top = stack[-1]
            name = self.symbol(tag, design, top)
            if name in self.defined:
                stack.pop()
                continue
            kind, cell, pin = design.driver[top]
            waiting = [inet for _, inet in design.inputs(cell)
                       if self.symbol(tag, design, inet) not in self.defined]
            if waiting:
                stack.extend(waiting)
                continue
            pins = {ipin: self.symbol(tag, design, inet) for ipin, inet in design.inputs(cell)}
            tree = self.functions[(design.cells[cell]["master"], pin)]
            self.send("(define-fun %s () Bool %s)" % (name, smt_code(tree, pins)))
            self.defined.add(name)
            stack.pop()
        return self.symbol(tag, design, net)

    def rectifies(self, old, old_net, other_net, inverted, gate, new, new_net):
        base = self.define("old", old, old_net)
        other = self.define("old", old, other_net)
        if inverted:
            other = "(not %s)" % other
        target = self.define("new", new, new_net)
        return self.unsat("(not (= %s (%s %s %s)))" % (target, gate, base, other))

    def equal(self, first, first_net, second, second_net):
        one = self.define("old", first, first_net)
        two = self.define("new", second, second_net)
        return self.unsat("(not (= %s %s))" % (one, two))

    def unsat(self, claim):
        self.count += 1
        self.send("(push 1)")
        self.send("(assert %s)" % claim)
        self.send("(check-sat)")
        self.send("(pop 1)")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if answer not in ("sat", "unsat"):
            sys.exit("eco_cones: the solver answered '%s'" % answer)
        return answer == "unsat"



class Design:
    def __init__(self, path):
        self.cells = {}
        self.ports = {}
        self.driver = {}
        self.loads = {}
        current = None
        with open(path) as dump:
            for line in dump:
                kind, rest = line[0], line[2:].split()
                if kind == "T":
                    name, direction, net = rest
                    self.ports[name] = (direction, net)
                    if net == "-":
                        continue
                    if direction == "INPUT":
                        self.driver[net] = ("T", name, None)
                    else:
                        self.loads.setdefault(net, []).append(("T", name, None))
                elif kind == "I":
                    name, master, status, x, y = rest
                    current = {"master": master, "pins": {}, "status": status, "xy": (int(x), int(y))}
                    self.cells[name] = current
                    current["name"] = name
                elif kind == "P":
                    pin, direction, net = rest
                    current["pins"][pin] = (direction, net)
                    if direction == "OUTPUT":
                        self.driver[net] = ("I", current["name"], pin)
                    else:
                        self.loads.setdefault(net, []).append(("I", current["name"], pin))
        self.memo = {}

    def base(self, name):
        match = CELL_NAME.match(self.cells[name]["master"])
        return match.group("base") if match else None

    def is_state(self, name):
        base = self.base(name)
        return base is None or base.startswith(STATE_BASES)

    def is_buffer(self, name):
        base = self.base(name)
        return base is not None and base.startswith(BUFFER_BASES)

    def inputs(self, name):
        pins = self.cells[name]["pins"]
        return sorted((pin, net) for pin, (direction, net) in pins.items() if direction == "INPUT")

    def leaf_name(self, net):
        driver = self.driver.get(net)
        if driver is None:
            return "undriven:" + net
        kind, name, pin = driver
        if kind == "T":
            return "port:" + name
        if self.is_state(name):
            return "state:%s/%s" % (name, pin)
        return None

    def values(self, net, functions, leaves):
        """The net's values over the random patterns, from the same values at the same leaves."""
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            leaf = self.leaf_name(top)
            if leaf is not None:
                self.memo[top] = leaves(leaf)
                stack.pop()
                continue
            kind, name, pin = self.driver[top]
            waiting = [inet for _, inet in self.inputs(name) if inet not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            key = (self.cells[name]["master"], pin)
            if key not in functions:
                sys.exit("eco_cones: no Liberty function for %s/%s" % key)
            if key not in COMPILED:
                COMPILED[key] = compile(python_code(functions[key]), "%s/%s" % key, "eval")
            inputs = {ipin: self.memo[inet] for ipin, inet in self.inputs(name)}
            self.memo[top] = eval(COMPILED[key], {"MASK": MASK}, {"v": inputs})
            stack.pop()
        return self.memo[net]


def patched_instances(patches, netlist, top):
    """Instance paths of the modules whose RTL files the patches touch, one module to a file."""
    modules = set()
    for patch in patches:
        with open(patch) as text:
            for line in text:
                match = re.match(r"\+\+\+ \S*?rtl/\S*?(\w+)\.sv", line)
                if match:
                    modules.add(match.group(1))
    if not modules:
        sys.exit("eco_cones: the patches touch no RTL file")
    with open(netlist) as text:
        source = text.read()
    instances = []
    for module in sorted(modules):
        paths = []
        for body in re.finditer(r"^module (\S+?)\(.*?^endmodule", source, re.M | re.S):
            for match in re.finditer(r"^\s*%s\s+\\?(\S+)\s*\(" % re.escape(module), body.group(0), re.M):
                if body.group(1) != top:
                    sys.exit("eco_cones: %s is kept inside %s, which is not the top" % (module, body.group(1)))
                paths.append(match.group(1) + "/")
        if not paths:
            sys.exit("eco_cones: %s has no instance of its own in the netlist, so its logic can't be told apart"
                     % module)
        instances.extend(paths)
    return tuple(instances)


def endpoints(design):
    points = {}
    for name, cell in design.cells.items():
        if not design.is_state(name):
            continue
        for pin, (direction, net) in cell["pins"].items():
            if direction == "INPUT":
                points[(name, pin)] = net
    for name, (direction, net) in design.ports.items():
        if direction == "OUTPUT" and net != "-":
            points[("port", name)] = net
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="dump of the layout's synthesis netlist")
    parser.add_argument("--new", required=True, help="dump of the changed RTL's synthesis netlist")
    parser.add_argument("--layout", required=True, help="dump of the layout's final database")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tries", type=int, default=8, help="matches to try proving for each net")
    parser.add_argument("--solver", default="z3 -in", help="an SMT-LIB solver that reads standard input")
    parser.add_argument("--top", required=True)
    parser.add_argument("--patches", nargs="+", required=True, help="the ECO's patches, for the modules they touch")
    parser.add_argument("--netlist", required=True, help="the changed RTL's synthesis netlist, for their instances")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files, as glob patterns")
    args = parser.parse_args()

    old = Design(args.old)
    new = Design(args.new)
    layout = Design(args.layout)
    functions = liberty_functions(args.liberty)

    # RANDOM VALUES AT THE LEAVES
    # Registers, macros, ports and undriven nets get the same values in both netlists.
    generator = random.Random(args.seed)
    leaf_values = {}
    bus_densities = {}

    def leaves(name):
        if name not in leaf_values:
            bus = re.sub(r"\\?\[\d+\\?\]", "", name)
            if bus not in bus_densities:
                bus_densities[bus] = [generator.choice(DENSITY_WORDS) for _ in range(BLOCKS)]
            value = 0
            for index, words in enumerate(bus_densities[bus]):
                block = (1 << BLOCK) - 1
                for _ in range(abs(words)):
                    block &= generator.getrandbits(BLOCK)
                if words < 0:
                    block ^= (1 << BLOCK) - 1
                value |= block << (index * BLOCK)
            leaf_values[name] = value
        return leaf_values[name]

    def old_values(net):
        return old.values(net, functions, leaves)

    def new_values(net):
        return new.values(net, functions, leaves)

    # CHANGED ENDPOINTS
    # Registers of the modules that the patch touches are compared by proof, the rest by the random
    # values alone; the equivalence checks of the patched layout then cover every register.
    old_points = endpoints(old)
    new_points = endpoints(new)
    for point in sorted(set(old_points) ^ set(new_points)):
        side = "new" if point in new_points else "old"
        sys.exit("eco_cones: endpoint %s/%s is only in the %s netlist" % (point[0], point[1], side))
    prover = Prover(functions, args.solver.split())
    scope = patched_instances(args.patches, args.netlist, args.top)
    print("patched modules' instances: " + " ".join(scope))
    changed = []
    proved = 0
    for point in sorted(new_points):
        new_net, old_net = new_points[point], old_points[point]
        if new_values(new_net) != old_values(old_net):
            changed.append(point)
            continue
        if point[0].startswith(scope):
            proved += 1
            if not prover.equal(old, old_net, new, new_net):
                changed.append(point)
    outside = [point for point in changed if not point[0].startswith(scope)]
    print("endpoints compared: %d, by proof: %d, changed: %d" % (len(new_points), proved, len(changed)))
    for point in changed:
        print("changed endpoint %s/%s" % point)
    if outside:
        sys.exit("eco_cones: %d changed endpoints lie outside the patched modules" % len(outside))
    if not changed:
        sys.exit("eco_cones: no endpoint changed, so there is nothing to patch")

    # NETS OF THE OLD NETLIST BY THEIR VALUES
    # Nets that hardly toggle over the patterns are left out, and every match is proved.
    by_values = {}
    for net in old.driver:
        value = old_values(net)
        ones = bin(value).count("1")
        if MIN_TOGGLES <= ones <= WIDTH - MIN_TOGGLES:
            by_values.setdefault(value, []).append(net)

    def layout_net(old_net):
        """The layout's net that carries an old netlist's net: the one on its driver's pin."""
        kind, name, pin = old.driver[old_net]
        if kind == "T":
            direction, net = layout.ports.get(name, (None, "-"))
            return None if net == "-" else net
        cell = layout.cells.get(name)
        if cell is None or pin not in cell["pins"]:
            return None
        return cell["pins"][pin][1]

    # CONES TO COPY
    added = []
    realized = {}

    def realize(net):
        if net in realized:
            return realized[net]
        leaf = new.leaf_name(net)
        candidates = [other for other in by_values.get(new_values(net), []) if layout_net(other) is not None]
        if leaf is not None:
            candidates = [candidate for candidate in old.driver if old.leaf_name(candidate) == leaf][:1] \
                if leaf.startswith("state:") or leaf.startswith("port:") else []
            if not candidates or layout_net(candidates[0]) is None:
                sys.exit("eco_cones: %s has no counterpart in the layout" % leaf)
            realized[net] = layout_net(candidates[0])
            return realized[net]
        for candidate in sorted(candidates)[:args.tries]:
            if prover.equal(old, candidate, new, net):
                realized[net] = layout_net(candidate)
                return realized[net]
        kind, name, pin = new.driver[net]
        if new.is_buffer(name):
            realized[net] = realize(new.inputs(name)[0][1])
            return realized[net]
        index = len(added)
        cell_name = "%s_cell_%d" % (args.prefix, index)
        net_name = "%s_net_%d" % (args.prefix, index)
        realized[net] = net_name
        added.append(None)
        connections = [(ipin, realize(inet)) for ipin, inet in new.inputs(name)]
        added[index] = {"name": cell_name, "master": new.cells[name]["master"], "source": "a copy of " + name,
                        "output": (pin, net_name), "inputs": connections}
        return net_name

    # ONE-GATE PATCHES
    # Where the new next state is the old one combined with a single existing net by one gate, that
    # gate is the whole patch, and the old cone stays as it is.
    def fanout(net):
        seen, stack = set(), [net]
        while stack:
            top = stack.pop()
            for kind, name, pin in old.loads.get(top, []):
                if kind == "I" and not old.is_state(name):
                    for output, (direction, onet) in old.cells[name]["pins"].items():
                        if direction == "OUTPUT" and onet not in seen:
                            seen.add(onet)
                            stack.append(onet)
        return seen

    def fanin(net):
        seen, stack = set(), [net]
        while stack:
            top = stack.pop()
            if top in seen:
                continue
            seen.add(top)
            driver = old.driver.get(top)
            if driver and driver[0] == "I" and not old.is_state(driver[1]):
                stack.extend(inet for _, inet in old.inputs(driver[1]))
        return seen

    # The nets that the changed registers already read are tried first, since the change most often
    # selects among them.
    changed_cones = set()
    for point in changed:
        changed_cones |= fanin(old_points[point])

    def rectify(point):
        target = new_values(new_points[point])
        base = old_values(old_points[point])
        forms = []
        if target & ~base & MASK == 0:
            forms.append(("and", target, base & ~target & MASK))
        if base & ~target & MASK == 0:
            forms.append(("or", target & ~base & MASK, ~target & MASK))
        forms.append(("xor", target ^ base, ~(target ^ base) & MASK))
        forbidden = fanout(old_points[point])
        own_cone = fanin(old_points[point])
        candidates = []
        for net in sorted(old.driver):
            if net in forbidden or layout_net(net) is None:
                continue
            value = old_values(net)
            for order, (gate, ones, zeros) in enumerate(forms):
                for inverted in (False, True):
                    x = value ^ MASK if inverted else value
                    if x & ones == ones and x & zeros == 0:
                        rank = 0 if net in own_cone else 1 if net in changed_cones else 2
                        candidates.append((rank, inverted, order, net, gate))
        print("one-gate patches for %s/%s: %d candidates" % (point + (len(candidates),)))
        for rank, inverted, order, net, gate in sorted(candidates)[:8 * args.tries]:
            if prover.rectifies(old, old_points[point], net, inverted, gate, new, new_points[point]):
                return gate, net, inverted
        return None

    attachments = []
    for point in changed:
        inst, pin = point
        if inst == "port":
            sys.exit("eco_cones: output port %s changed; ports are not patched" % pin)
        if inst not in layout.cells or pin not in layout.cells[inst]["pins"]:
            sys.exit("eco_cones: %s/%s is not in the layout" % point)

        # The changed pin is taken off its net where the net stops being its own: behind a chain of
        # buffers that serve only it, such as hold buffers in front of a D pin, which stay in place.
        attach_inst, attach_pin = inst, pin
        while True:
            net = layout.cells[attach_inst]["pins"][attach_pin][1]
            driver = layout.driver.get(net)
            if driver is None or driver[0] != "I" or len(layout.loads.get(net, [])) != 1:
                break
            if not layout.is_buffer(driver[1]):
                break
            attach_inst, attach_pin = driver[1], layout.inputs(driver[1])[0][0]
        attach_net = layout.cells[attach_inst]["pins"][attach_pin][1]

        patch = rectify(point)
        if patch is None:
            target = realize(new_points[point])
        else:
            gate, net, inverted = patch
            other = layout_net(net)
            if inverted:
                index = len(added)
                added.append({"name": "%s_cell_%d" % (args.prefix, index), "master": INVERTER,
                              "source": "inverter of " + net, "output": ("Y", "%s_net_%d" % (args.prefix, index)),
                              "inputs": [("A", other)]})
                other = added[-1]["output"][1]
            index = len(added)
            target = "%s_net_%d" % (args.prefix, index)
            added.append({"name": "%s_cell_%d" % (args.prefix, index), "master": GATES[gate],
                          "source": "%s of the old next state and %s%s" % (gate, "inverted " if inverted else "", net),
                          "output": ("Y", target), "inputs": [("A", attach_net), ("B", other)]})
        attachments.append((inst, pin, attach_inst, attach_pin, target))

    # LOCATIONS
    # Each new cell goes to the middle of the cells that it connects, drivers of existing nets and
    # the pin that it feeds, and the placer legalises it beside them.
    def location_of_net(net):
        driver = layout.driver.get(net)
        if driver is None or driver[0] != "I":
            return None
        return layout.cells[driver[1]]["xy"]

    feeds = {}
    for inst, pin, attach_inst, attach_pin, target in attachments:
        feeds.setdefault(target, []).append(layout.cells[attach_inst]["xy"])
    located = {}
    for cell in added:
        points = list(feeds.get(cell["output"][1], []))
        for ipin, inet in cell["inputs"]:
            xy = location_of_net(inet)
            if xy is not None:
                points.append(xy)
        if not points:
            sys.exit("eco_cones: %s has no placed neighbour" % cell["name"])
        x = sum(p[0] for p in points) // len(points)
        y = sum(p[1] for p in points) // len(points)
        located[cell["name"]] = (x, y)
        for ipin, inet in cell["inputs"]:
            if inet.startswith(args.prefix + "_net_"):
                feeds.setdefault(inet, []).append((x, y))

    # PLAN
    with open(args.plan, "w") as plan:
        for cell in added:
            x, y = located[cell["name"]]
            plan.write("cell %s %s %d %d %s\n" % (cell["name"], cell["master"], x, y, cell["source"]))
        for cell in added:
            plan.write("pin %s %s %s\n" % (cell["name"], cell["output"][0], cell["output"][1]))
            for ipin, inet in cell["inputs"]:
                plan.write("pin %s %s %s\n" % (cell["name"], ipin, inet))
        for inst, pin, attach_inst, attach_pin, target in attachments:
            plan.write("attach %s %s %s %s %s\n" % (attach_inst, attach_pin, target, inst, pin))
    print("cells to add: %d, pins to attach: %d" % (len(added), len(attachments)))
    for cell in added:
        print("add %s %s: %s" % (cell["name"], cell["master"], cell["source"]))
    for inst, pin, attach_inst, attach_pin, target in attachments:
        print("attach %s/%s to %s, for %s/%s" % (attach_inst, attach_pin, target, inst, pin))


if __name__ == "__main__":
    main()
