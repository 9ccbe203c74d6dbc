#!/usr/bin/env python3
# ============================================================================
# cone.py    fan-in cones of the registers that the patch changes
# ============================================================================

import argparse
import fnmatch
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

# ============================================================================
# Netlist reading
# ============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-F_xz]+|\[\d+:\d+\]|[(){},;.:]|\S")


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.insts = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            if tokens[0] in ("input", "output", "inout"):
                self.read_port(tokens)
            elif tokens[0] == "wire":
                continue
            elif tokens[0] == "assign":
                sys.exit(f"cone: assign statements are not handled: {statement.strip()[:80]}")
            else:
                self.read_inst(tokens)

    def read_port(self, tokens):
        direction = tokens[0]
        rest = tokens[1:]
        if rest and rest[0].startswith("["):
            high, low = map(int, rest[0][1:-1].split(":"))
            for name in rest[1:]:
                if name != ",":
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{plain(name)}[{bit}]"] = direction
        else:
            for name in rest:
                if name != ",":
                    self.ports[plain(name)] = direction

    def read_inst(self, tokens):
        master, name = tokens[0], plain(tokens[1])
        pins = {}
        k = 3
        while k < len(tokens):
            if tokens[k] == ".":
                pin = tokens[k + 1]
                k += 3
                nets = []
                depth = 0
                while True:
                    token = tokens[k]
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    elif token not in ("{", "}", ","):
                        nets.append(plain(token))
                    k += 1
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = net
            k += 1
        self.insts[name] = (master, pins)


# ============================================================================
# Cell directions from the LEF views
# ============================================================================

def read_directions(lef_files):
    outputs = defaultdict(set)
    for path in lef_files:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(base_pin(pin))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return outputs


def base_pin(pin):
    return pin.split("[")[0]


class Graph:
    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.driver = {}
        self.loads = defaultdict(list)
        self.outputs = outputs
        for name, (master, pins) in netlist.insts.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("<port>", port)

    def is_output(self, master, pin):
        return base_pin(pin) in self.outputs.get(master, ())

    def is_boundary(self, inst):
        return inst == "<port>" or is_sequential(self.netlist.insts[inst][0])

    # Combinational cells that drive NET, back to registers, macros and ports
    def cone(self, net):
        cells = []
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            inst, pin = self.driver.get(current, (None, None))
            if inst is None or self.is_boundary(inst):
                leaves.add(current)
                continue
            if inst in seen:
                continue
            seen.add(inst)
            cells.append(inst)
            master, pins = self.netlist.insts[inst]
            for input_pin, input_net in pins.items():
                if not self.is_output(master, input_pin):
                    stack.append(input_net)
        return cells, leaves


def is_sequential(master):
    return master.startswith(("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC", "fake"))


def is_physical(master):
    return master.startswith(("TAPCELL", "FILLER", "DECAP"))


# ============================================================================
# Cell functions and simulation
# ============================================================================

def read_functions(liberty_files):
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", " ~").replace("*", "&").replace("+", "|").strip()
                    if expression == "1":
                        expression = "-1"
                    functions.setdefault(cell, {})[pin] = compile(expression, cell, "eval")
    return functions


class Simulator:
    """Bit-parallel values of every net, with the outputs of registers,
    macros and input ports as named random leaves."""

    def __init__(self, graph, functions, leaves, width):
        self.graph = graph
        self.functions = functions
        self.leaves = leaves
        self.mask = (1 << width) - 1
        self.values = {}

    def leaf(self, net):
        inst, pin = self.graph.driver.get(net, (None, None))
        key = f"port:{pin}" if inst == "<port>" else f"inst:{inst}:{pin}"
        return self.leaves(key)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            inst, pin = self.graph.driver.get(current, (None, None))
            if inst is None or self.graph.is_boundary(inst):
                self.values[current] = self.leaf(current)
                stack.pop()
                continue
            master, pins = self.graph.netlist.insts[inst]
            inputs = {p: n for p, n in pins.items() if not self.graph.is_output(master, p)}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                sys.exit(f"cone: no function for {master}/{pin}")
            env = {p: self.values[n] for p, n in inputs.items()}
            self.values[current] = eval(function, {}, env) & self.mask
            stack.pop()
        return self.values[net]


def random_leaves(width, seed):
    """Leaf values in eight runs of words with densities of ones from 1/32 to
    31/32, so that rare conditions such as a ten-bit field equal to 1 are met."""
    runs = [(1, False), (3, False), (3, True), (5, False), (5, True), (2, False), (2, True), (1, False)]
    chunk = width // len(runs)
    chunk_mask = (1 << chunk) - 1
    cache = {}

    def leaf(key):
        if key not in cache:
            rng = random.Random(hashlib.sha256(f"{seed}:{key}".encode()).digest())
            value = 0
            for index, (ands, inverted) in enumerate(runs):
                bits = chunk_mask
                for _ in range(ands):
                    bits &= rng.getrandbits(chunk)
                if inverted:
                    bits ^= chunk_mask
                value |= bits << (index * chunk)
            cache[key] = value
        return cache[key]
    return leaf


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="routed netlist of the frozen design")
    parser.add_argument("--registers", nargs="+", required=True, help="patterns of the changed registers")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=16384, help="random patterns")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prefix", default="eco11")
    parser.add_argument("--tcl", required=True, help="cone description for the layout stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    outputs = read_directions(args.lef)
    new = Netlist(args.new)
    routed = Netlist(args.routed)
    new_graph = Graph(new, outputs)
    routed_graph = Graph(routed, outputs)

    # Changed registers, by name in both netlists
    changed = []
    for pattern in args.registers:
        matches = sorted(name for name, (master, pins) in new.insts.items()
                         if master.startswith("DFF") and fnmatch.fnmatchcase(name, pattern))
        if not matches:
            sys.exit(f"cone: no register of the patched netlist matches {pattern}")
        changed.extend(matches)
    for name in changed:
        if name not in routed.insts or "D" not in routed.insts[name][1]:
            sys.exit(f"cone: register {name} is not in the routed netlist")

    # Whole cones, from which the bounds of the ECO are derived
    cone_cells = set()
    cone_leaves = set()
    cone_nets = set()
    for name in changed:
        cells, leaves = new_graph.cone(new.insts[name][1]["D"])
        cone_cells.update(cells)
        cone_leaves |= leaves
    for cell in cone_cells:
        master, pins = new.insts[cell]
        cone_nets.update(net for pin, net in pins.items() if new_graph.is_output(master, pin))

    # Functions that the routed design already has, by their values under
    # the same random leaves. A match is only a candidate: the equivalence
    # check of the finished layout against the patched RTL proves the result.
    functions = read_functions(args.liberty)
    new_sim = Simulator(new_graph, functions, random_leaves(args.width, args.seed), args.width)
    routed_sim = Simulator(routed_graph, functions, random_leaves(args.width, args.seed), args.width)
    existing = defaultdict(list)
    for net, (inst, pin) in routed_graph.driver.items():
        if inst != "<port>" and is_physical(routed.insts[inst][0]):
            continue
        plain_driver = inst == "<port>" or not routed.insts[inst][0].startswith(("BUF", "HB"))
        existing[routed_sim.value(net)].insert(0 if plain_driver else len(existing[routed_sim.value(net)]), net)

    # A match must take both values often enough to mean something, and must
    # hold again under four times the patterns from another seed.
    check_width = 4 * args.width
    new_check = Simulator(new_graph, functions, random_leaves(check_width, args.seed + 1), check_width)
    routed_check = Simulator(routed_graph, functions, random_leaves(check_width, args.seed + 1), check_width)
    least_count = args.width // 256

    def match(net):
        value = new_sim.value(net)
        ones = bin(value).count("1")
        if ones < least_count or args.width - ones < least_count:
            return None
        for candidate in existing.get(value, ()):
            if new_check.value(net) == routed_check.value(candidate):
                return candidate
        return None

    # The cones are copied down to the nets whose function the routed design
    # has, and to the registers, macros and ports. The D net of a changed
    # register is always new.
    copied = []
    refs = {}

    def routed_ref(net):
        inst, pin = routed_graph.driver[net]
        return ["port", pin] if inst == "<port>" else ["inst", inst, pin]

    def resolve(net, top):
        if net in refs:
            return refs[net]
        inst, pin = new_graph.driver.get(net, (None, None))
        if inst is None:
            sys.exit(f"cone: net {net} of the cone has no driver")
        if inst == "<port>":
            if pin not in routed.ports:
                sys.exit(f"cone: port {pin} is not in the routed netlist")
            refs[net] = ["port", pin]
        elif new_graph.is_boundary(inst):
            if inst not in routed.insts or pin not in routed.insts[inst][1]:
                sys.exit(f"cone: leaf {inst}/{pin} is not in the routed netlist")
            refs[net] = ["inst", inst, pin]
        elif not top and match(net) is not None:
            refs[net] = routed_ref(match(net))
        else:
            refs[net] = ["new", f"{args.prefix}_net_{len(copied)}"]
            copied.append(inst)
            master, pins = new.insts[inst]
            for input_pin, input_net in sorted(pins.items()):
                if not new_graph.is_output(master, input_pin):
                    resolve(input_net, False)
        return refs[net]

    for name in changed:
        resolve(new.insts[name][1]["D"], True)
    for cell in copied:
        master, pins = new.insts[cell]
        outs = [pin for pin in pins if new_graph.is_output(master, pin)]
        if len(outs) != 1:
            sys.exit(f"cone: {cell} ({master}) has {len(outs)} outputs")

    # Sweep of the routed design once the changed registers leave their old
    # D nets: a gate whose outputs reach nothing is removed, until none is
    # left. Routed nets that the new cones read keep their drivers.
    output_ports = {port for port, direction in routed.ports.items() if direction == "output"}

    def sweep(read_nets):
        loads = {net: len(pins) for net, pins in routed_graph.loads.items()}
        for net in read_nets:
            loads[net] = loads.get(net, 0) + 1
        lost_load = set()
        for name in changed:
            net = routed.insts[name][1]["D"]
            loads[net] -= 1
            lost_load.add(net)
        removed = []
        removed_nets = set()
        candidates = [routed_graph.driver[net][0] for net in lost_load if net in routed_graph.driver]
        while candidates:
            inst = candidates.pop()
            if inst == "<port>" or inst in removed:
                continue
            master, pins = routed.insts[inst]
            if is_sequential(master) or is_physical(master):
                continue
            out_nets = [net for pin, net in pins.items() if routed_graph.is_output(master, pin)]
            if any(loads.get(net, 0) > 0 or net in output_ports for net in out_nets):
                continue
            removed.append(inst)
            removed_nets.update(out_nets)
            for pin, net in pins.items():
                if not routed_graph.is_output(master, pin):
                    loads[net] -= 1
                    lost_load.add(net)
                    if net in routed_graph.driver:
                        candidates.append(routed_graph.driver[net][0])
        return removed, removed_nets, lost_load - removed_nets

    read_nets = set()
    for ref in refs.values():
        if ref[0] == "inst":
            read_nets.add(routed.insts[ref[1]][1][ref[2]])
        elif ref[0] == "port":
            read_nets.add(ref[1])
    removed, removed_nets, lost_load = sweep(read_nets)
    _, _, full_lost_load = sweep(set())

    # Cone description: new cells and nets get names of their own, leaves
    # name the driver's instance and pin in the routed design, and each
    # changed register gets the net of its new cone on its D pin.
    def word(text):
        return "{" + text + "}"

    def ref_words(net):
        return " ".join(word(w) for w in refs[net])

    with open(args.tcl, "w") as out:
        out.write("# Generated by eco/cone.py from the patched synthesized netlist and the routed netlist.\n")
        out.write("set eco_cells {\n")
        for index, cell in enumerate(copied):
            master, pins = new.insts[cell]
            connections = " ".join(word(pin) + " {" + ref_words(pins[pin]) + "}" for pin in sorted(pins))
            out.write(f"    {{{args.prefix}_cell_{index} {master} {{{connections}}}}}\n")
        out.write("}\n\nset eco_ends {\n")
        for name in changed:
            out.write(f"    {{{word(name)} {{{ref_words(new.insts[name][1]['D'])}}}}}\n")
        out.write("}\n")

    # Bounds from the whole cones: every cone cell added, with one hold
    # buffer at each changed register, and every new net, every leaf net
    # and every net that loses a load routed again, with the two nets of
    # each hold buffer.
    added_bound = len(cone_cells) + len(changed)
    rerouted_bound = len(cone_nets) + len(cone_leaves) + len(full_lost_load) + 2 * len(changed)
    masters = defaultdict(int)
    for cell in copied:
        masters[new.insts[cell][0]] += 1
    rows = [
        ("changed registers", len(changed)),
        ("whole cones: cells", len(cone_cells)),
        ("whole cones: nets", len(cone_nets)),
        ("whole cones: leaf nets", len(cone_leaves)),
        ("whole cones: nets that lose loads", len(full_lost_load)),
        ("bound cells_added", added_bound),
        ("bound nets_rerouted", rerouted_bound),
        ("copied cells (one net each)", len(copied)),
        ("routed nets read", len(read_nets)),
        ("routed nets that lose loads", len(lost_load)),
        ("routed cells swept", len(removed)),
        ("routed nets swept", len(removed_nets)),
    ]
    with open(args.report, "w") as out:
        out.write("Cones of the release 1.1 patch against the routed release 1.0 netlist\n\n")
        for label, value in rows:
            out.write(f"{label:32s} {value:8d}\n")
        out.write("\nchanged registers\n")
        for name in changed:
            out.write(f"  {name}\n")
        out.write("\nswept cells\n")
        for name in sorted(removed):
            out.write(f"  {name} {routed.insts[name][0]}\n")
        out.write("\ncopied cells by master\n")
        for master in sorted(masters):
            out.write(f"  {master:32s} {masters[master]:6d}\n")
    print("\n".join(f"{label:32s} {value:8d}" for label, value in rows))


if __name__ == "__main__":
    main()
