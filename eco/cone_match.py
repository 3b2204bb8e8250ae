#!/usr/bin/env python3
# ============================================================================
# cone_match.py
# Functional patch of a routed netlist by simulated net matching
# ============================================================================
"""Writes the gates that turn a routed netlist into a new revision's logic,
as the Tcl lists that eco/functional.tcl reads.

Both netlists are simulated with the same random words on every register,
memory and input port output. An endpoint (register or memory input, clock
gate enable, output port) whose word differs from the routed netlist's is
changed. Its cone is copied from the revision's netlist, except where a net
of the cone has the word of a net of the routed netlist: the patch then
reads that net. A match is a simulation result, not a proof, and nets that
are nearly constant in the simulation are never matched. The equivalence
check of the patched netlist against the RTL is the proof.

usage: cone_match.py ROUTED.v REVISION.v --lef LEF... --liberty LIB...
                     [--endpoint PATTERN...] --tcl PATCH.tcl --report REPORT.txt
"""

import argparse
import fnmatch
import gzip
import hashlib
import random
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cone_patch import Netlist, read_directions, base_pin, cell_function, is_macro, is_register  # noqa: E402

# ---------------------------------------------------------------- cell functions
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[!()*&+|^']|[01])")


def read_functions(liberty_files):
    """Boolean function of every combinational output pin, by cell"""
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def parse_function(text):
    """Liberty expression to a nested tuple tree"""
    tokens = FUNCTION_TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = expression()
            if take() != ")":
                raise SystemExit(f"cone_match: unbalanced function {text}")
            node_out = node
        elif token in ("0", "1"):
            node_out = ("const", int(token))
        else:
            node_out = ("pin", token)
        while peek() == "'":
            take()
            node_out = ("not", node_out)
        return node_out

    def product():
        node = primary()
        while peek() is not None and peek() not in (")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = expression()
    if position != len(tokens):
        raise SystemExit(f"cone_match: unread function {text}")
    return tree


def pins_of(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(pins_of(child) for child in tree[1:]))


def evaluate(tree, values, full):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return full if tree[1] else 0
    if kind == "not":
        return full ^ evaluate(tree[1], values, full)
    left = evaluate(tree[1], values, full)
    right = evaluate(tree[2], values, full)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# ---------------------------------------------------------------- simulation
class Simulation:
    def __init__(self, netlist, directions, functions, width, seed):
        self.netlist = netlist
        self.directions = directions
        self.functions = functions
        self.width = width
        self.full = (1 << width) - 1
        self.seed = seed
        self.driver = {}
        for name, (master, pins) in netlist.instances.items():
            for pin, net in pins.items():
                if net is not None and self.direction(master, pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
        self.trees = {}
        self.words = {}
        self.forced = {}

    def direction(self, master, pin):
        table = self.directions.get(master)
        if table is None:
            raise SystemExit(f"cone_match: no LEF view of {master}")
        # a memory's LEF names each bit of a bus pin
        if pin in table:
            return table[pin]
        return table.get(base_pin(pin), "INPUT")

    def tree(self, master, pin):
        """Function of an output pin, or None for a register, latch or clock
        gate, whose function names its internal state"""
        key = (master, pin)
        if key not in self.trees:
            text = self.functions.get(master, {}).get(pin)
            tree = parse_function(text) if text else None
            if tree is not None and not is_register(master):
                inputs = {name for name, kind in self.directions.get(master, {}).items() if kind != "OUTPUT"}
                if not pins_of(tree) <= inputs:
                    tree = None
            else:
                tree = None
            self.trees[key] = tree
        return self.trees[key]

    def boundary(self, net):
        """Key of the source that drives a net, or None for a gate output"""
        if self.netlist.ports.get(net) == "input":
            return f"port {net}"
        driver = self.driver.get(net)
        if driver is None:
            return f"port {net}" if net in self.netlist.ports else "open"
        name, pin = driver
        master = self.netlist.instances[name][0]
        if is_macro(master) or self.tree(master, pin) is None:
            return f"pin {name} {pin}"
        return None

    def random_word(self, key):
        """A source's word, in blocks of 4,096 bits. In each block the source
        is one with its own chance, from 1/32 to 31/32, so that conjunctions
        of many terms (a command decode, counts at zero) come true in some
        blocks and rare differences between two nets show."""
        digest = hashlib.sha256(f"{self.seed} {key}".encode()).digest()
        generator = random.Random(digest)
        block = 4096
        word = 0
        for start in range(0, self.width, block):
            size = min(block, self.width - start)
            bits = generator.getrandbits(size)
            kind = generator.randrange(6)
            if kind in (0, 1):
                for _ in range(2 * kind + 2):
                    bits &= generator.getrandbits(size)
            elif kind in (2, 3):
                for _ in range(2 * kind - 2):
                    bits |= generator.getrandbits(size)
            word |= bits << start
        return word

    def word(self, net):
        """Simulated word of a net, evaluating its fan-in in topological order"""
        if net in self.words:
            return self.words[net]
        order = []
        state = {}
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.words or state.get(current) == "done":
                continue
            if expanded:
                state[current] = "done"
                order.append(current)
                continue
            if state.get(current) == "open":
                continue
            state[current] = "open"
            stack.append((current, True))
            if self.boundary(current) is not None:
                continue
            name, _ = self.driver[current]
            master, pins = self.netlist.instances[name]
            for pin, child in pins.items():
                if child is not None and self.direction(master, pin) != "OUTPUT" and child not in self.words:
                    stack.append((child, False))
        for current in order:
            edge = self.boundary(current)
            if edge is not None:
                self.words[current] = self.random_word(edge)
                continue
            name, out_pin = self.driver[current]
            master, pins = self.netlist.instances[name]
            values = {pin: self.read(child) for pin, child in pins.items()
                      if child is not None and self.direction(master, pin) != "OUTPUT"}
            self.words[current] = evaluate(self.tree(master, out_pin), values, self.full)
        return self.words[net]

    def read(self, net):
        """Word that the loads of a net see: a cut net's loads see its new word"""
        if net in self.forced:
            return self.forced[net]
        return self.word(net)

    def inputs(self, net):
        driver = self.driver.get(net)
        if driver is None or self.boundary(net) is not None:
            return []
        master, pins = self.netlist.instances[driver[0]]
        return [child for pin, child in pins.items()
                if child is not None and self.direction(master, pin) != "OUTPUT"]

    def fanout(self, nets):
        """Nets whose words depend on the given nets through gates"""
        loads = {}
        for name, (master, pins) in self.netlist.instances.items():
            outputs = [net for pin, net in pins.items()
                       if net is not None and self.direction(master, pin) == "OUTPUT" and self.tree(master, pin) is not None]
            for pin, net in pins.items():
                if net is not None and self.direction(master, pin) != "OUTPUT":
                    loads.setdefault(net, []).extend(outputs)
        found = set()
        stack = list(nets)
        while stack:
            for child in loads.get(stack.pop(), []):
                if child not in found:
                    found.add(child)
                    stack.append(child)
        return found

    def endpoints(self):
        """Inputs of registers, clock gates and memories, and output ports"""
        found = {}
        for name, (master, pins) in self.netlist.instances.items():
            sequential = is_macro(master) or any(
                self.direction(master, pin) == "OUTPUT" and self.tree(master, pin) is None
                for pin in pins)
            if not sequential:
                continue
            for pin, net in pins.items():
                if net is None or self.direction(master, pin) == "OUTPUT" or base_pin(pin) in ("CLK", "SI", "SE"):
                    continue
                found[(name, pin)] = net
        # the chains end on scan_out in the layout, and the RTL ties it low
        for port, kind in self.netlist.ports.items():
            if kind == "output" and not port.startswith("scan_out"):
                found[("port", port)] = port
        return found


# ---------------------------------------------------------------- proof of a match
class Prover:
    """Proves two nets equal with an SMT solver, over the sources that both
    netlists name alike. A net of the routed netlist behind a cut reads the
    revision's new net in place of the cut net, as it will once the cut is
    made. A query that the solver does not settle counts as unequal."""

    def __init__(self, routed, revision, solver, seconds):
        self.sims = {"r": routed, "v": revision}
        self.solver = solver
        self.seconds = seconds
        self.cuts = {}
        self.cache = {}
        self.queries = 0
        self.refused = 0

    def expression(self, side, net, lines, names, sources):
        sim = self.sims[side]
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            key = (side, current)
            if key in names:
                continue
            if side == "r" and current in self.cuts and not expanded and current != net:
                new, inverted = self.cuts[current]
                inner = self.expression("v", new, lines, names, sources)
                names[key] = f"(not {inner})" if inverted else inner
                continue
            edge = sim.boundary(current)
            if edge is not None:
                if edge not in sources:
                    sources[edge] = f"s{len(sources)}"
                    lines.append(f"(declare-const {sources[edge]} Bool)")
                names[key] = sources[edge]
                continue
            name, out_pin = sim.driver[current]
            master, pins = sim.netlist.instances[name]
            inputs = {pin: child for pin, child in pins.items()
                      if child is not None and sim.direction(master, pin) != "OUTPUT"}
            if not expanded:
                stack.append((current, True))
                for child in inputs.values():
                    if (side, child) not in names:
                        stack.append((child, False))
                continue
            values = {}
            for pin, child in inputs.items():
                if side == "r" and child in self.cuts:
                    new, inverted = self.cuts[child]
                    inner = self.expression("v", new, lines, names, sources)
                    values[pin] = f"(not {inner})" if inverted else inner
                else:
                    values[pin] = names[(side, child)]
            label = f"{side}{len(names)}"
            lines.append(f"(define-fun {label} () Bool {smt(sim.tree(master, out_pin), values)})")
            names[key] = label
        return names[(side, net)]

    def equal(self, revision_net, routed_net, inverted):
        key = (revision_net, routed_net, inverted)
        if key in self.cache:
            return self.cache[key]
        lines, names, sources = [], {}, {}
        left = self.expression("v", revision_net, lines, names, sources)
        right = self.expression("r", routed_net, lines, names, sources)
        if inverted:
            right = f"(not {right})"
        lines.append(f"(assert (not (= {left} {right})))")
        lines.append("(check-sat)")
        self.queries += 1
        result = subprocess.run([self.solver, "-in", f"-T:{self.seconds}"], input="\n".join(lines),
                                capture_output=True, text=True).stdout.strip()
        proved = result == "unsat"
        if not proved:
            self.refused += 1
        self.cache[key] = proved
        return proved


def smt(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt(tree[1], values)})"
    return f"({kind} {smt(tree[1], values)} {smt(tree[2], values)})"


# ---------------------------------------------------------------- patch
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("revision")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--endpoint", nargs="*", default=[])
    parser.add_argument("--cut", nargs="*", default=[],
                        help="KEPT=NEW: the routed net with the word of the revision's net KEPT gives its loads to NEW")
    parser.add_argument("--width", type=int, default=16384)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--floor", type=int, default=32)
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--solver-seconds", type=int, default=60)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    functions = read_functions(arguments.liberty)
    routed = Simulation(Netlist(arguments.routed), directions, functions, arguments.width, arguments.seed)
    revision = Simulation(Netlist(arguments.revision), directions, functions, arguments.width, arguments.seed)

    # Cuts: the routed net that has the word of a kept net of the revision
    # gives its loads to the revision's new net. A cut whose kept net is
    # found only behind another cut waits for the next pass.
    # A word must hold at least this many ones and zeros. Rare terms (a
    # command decode, counts at zero, one bank's claim) still reach it.
    floor = arguments.floor

    def trusted(word, least=floor):
        ones = bin(word).count("1")
        return least <= ones <= arguments.width - least

    cut_floor = floor

    cuts = []
    for text in arguments.cut:
        kept, _, new = text.partition("=")
        for net in (kept, new):
            if net not in revision.driver:
                raise SystemExit(f"cone_match: no net {net} in the revision netlist")
        cuts.append((kept, new))
    roots = {}
    missing = []
    waiting = list(cuts)
    while waiting:
        routed.words = {}
        index = {}
        for net in routed.driver:
            word = routed.word(net)
            if trusted(word, cut_floor):
                index.setdefault(word, []).append(net)
        found = []
        for kept, new in waiting:
            word = revision.word(kept)
            inverse = routed.full ^ word
            nets = index.get(word, []) + index.get(inverse, [])
            if not nets:
                continue
            # the first of a buffered run; buffered copies follow it. An
            # inverted copy of the kept net takes the new net inverted.
            group = set(nets)
            for net in nets:
                if not any(child in group for child in routed.inputs(net)):
                    roots[net] = (kept, new, routed.word(net) == inverse)
            found.append((kept, new))
        if not found:
            missing = waiting
            break
        for kept, new in found:
            waiting.remove((kept, new))
        for net, (kept, new, inverted) in roots.items():
            routed.forced[net] = revision.word(new) ^ (routed.full if inverted else 0)
    routed.words = {}

    # Every cut and every match is proved before the patch uses it
    prover = Prover(routed, revision, arguments.solver, arguments.solver_seconds)
    for net, (kept, new, inverted) in roots.items():
        prover.cuts[net] = (new, inverted)
    for net, (kept, new, inverted) in roots.items():
        if not prover.equal(kept, net, inverted):
            raise SystemExit(f"cone_match: the cut of {kept} at {net} is not proved")

    # Words of the routed netlist's nets, each with the first driver found.
    # A nearly constant word matches too much to be trusted. A net behind a
    # cut carries the new net's function once the cut is made, so the cones
    # of endpoints may read it, but not the cones of the new nets
    # themselves, where it would close a loop.
    behind = routed.fanout(roots)
    known_ahead = {}
    known_all = {}
    for net in routed.driver:
        word = routed.word(net)
        if trusted(word):
            known_all.setdefault(word, net)
            if net not in behind:
                known_ahead.setdefault(word, net)

    routed_ends = routed.endpoints()
    revision_ends = revision.endpoints()
    changed = []
    forced = []
    added_registers = []
    for key, net in sorted(revision_ends.items()):
        name, pin = key
        if name != "port" and name not in routed.netlist.instances:
            if name not in added_registers:
                added_registers.append(name)
            changed.append(key)
            continue
        if key not in routed_ends:
            raise SystemExit(f"cone_match: endpoint {name} {pin} is not in the routed netlist")
        if revision.word(net) != routed.read(routed_ends[key]):
            changed.append(key)
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.endpoint):
            changed.append(key)
            forced.append(key)

    removed_registers = sorted(
        name for name, pin in routed_ends
        if name != "port" and pin == "D" and name not in revision.netlist.instances
        and not name.startswith(("spare_", "scan_lockup_")))

    # Clock pins of new registers take the clock of a register of the
    # revision that is on the same net and stands in the routed netlist
    clock_peer = {}
    for name in added_registers:
        clock = revision.netlist.instances[name][1].get("CLK")
        peers = [other for other, (other_master, other_pins) in revision.netlist.instances.items()
                 if other in routed.netlist.instances and other_pins.get("CLK") == clock
                 and (other, "D") in revision_ends]
        if not peers:
            raise SystemExit(f"cone_match: no routed register shares the clock of {name}")
        prefix = name.rsplit(".", 1)[0]
        peers.sort(key=lambda other: (not other.startswith(prefix), other))
        clock_peer[name] = peers[0]

    def routed_reference(source):
        if routed.netlist.ports.get(source) == "input":
            return f"port {source}"
        name, pin = routed.driver[source]
        return f"pin {{{name}}} {pin}"

    # A net whose inverse the routed netlist has is taken through an
    # inverter of the patch
    inverters = []

    def reference(net, known):
        """Where the patch takes a net from, or None when it copies its driver"""
        edge = revision.boundary(net)
        if edge is not None:
            if edge.startswith("pin ") and edge.split()[1] in added_registers:
                return f"net {net}"
            return edge
        word = revision.word(net)
        source = known.get(word)
        if source is not None and prover.equal(net, source, False):
            return routed_reference(source)
        source = known.get(routed.full ^ word)
        if source is not None and prover.equal(net, source, True):
            inverters.append((net, routed_reference(source)))
            return f"net {net}"
        return None

    gates = []
    matched = {}
    produced = set()

    def copy_cones(stack, known):
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net in produced or net in matched:
                continue
            seen.add(net)
            source = reference(net, known)
            if source is not None:
                matched[net] = source
                continue
            name, _ = revision.driver[net]
            if name in gates:
                continue
            gates.append(name)
            master, pins = revision.netlist.instances[name]
            for pin, child in pins.items():
                if child is None:
                    continue
                if revision.direction(master, pin) == "OUTPUT":
                    produced.add(child)
                else:
                    stack.append(child)

    # the new nets of the cuts first, then the changed endpoints
    copy_cones([new for kept, new, inverted in roots.values()], known_ahead)
    data_ends = [key for key in changed if key[1] != "CLK"]
    stack = [revision_ends[key] for key in data_ends]
    for name in added_registers:
        master, pins = revision.netlist.instances[name]
        stack += [net for pin, net in pins.items()
                  if net is not None and pin != "CLK" and revision.direction(master, pin) != "OUTPUT"]
    copy_cones(stack, known_all)

    def patch_reference(net):
        if net in matched:
            return matched[net]
        return f"net {net}"

    def connections(master, pins, clock_name=None):
        listed = []
        for pin, net in sorted(pins.items()):
            if net is None:
                continue
            if pin == "CLK" and clock_name is not None:
                listed.append(f"{{CLK {{peer {clock_peer[clock_name]}}}}}")
            elif revision.direction(master, pin) == "OUTPUT":
                listed.append(f"{{{pin} {{net {net}}}}}")
            else:
                listed.append(f"{{{pin} {{{patch_reference(net)}}}}}")
        return " ".join(listed)

    with open(arguments.tcl, "w") as out:
        out.write("# Generated by eco/cone_match.py from the routed and revision netlists\n")
        out.write("set patch_registers {\n")
        for name in added_registers:
            master, pins = revision.netlist.instances[name]
            out.write(f"  {{{{{name}}} {master} {{{connections(master, pins, name)}}}}}\n")
        out.write("}\n")
        out.write("set patch_gates {\n")
        for name in gates:
            master, pins = revision.netlist.instances[name]
            out.write(f"  {{{{{name}}} {master} {{{connections(master, pins)}}}}}\n")
        for index, (net, source) in enumerate(inverters):
            out.write(f"  {{{{match_inverter_{index}}} INVx2_ASAP7_75t_R {{{{A {{{source}}}}} {{Y {{net {net}}}}}}}}}\n")
        inverted_news = sorted({new for kept, new, inverted in roots.values() if inverted})
        for index, new in enumerate(inverted_news):
            out.write(f"  {{{{cut_inverter_{index}}} INVx2_ASAP7_75t_R {{{{A {{{patch_reference(new)}}}}} {{Y {{net {new}_inverted}}}}}}}}\n")
        out.write("}\n")
        out.write("set patch_cuts {\n")
        for net, (kept, new, inverted) in roots.items():
            if routed.netlist.ports.get(net) == "input":
                raise SystemExit(f"cone_match: cut {kept} lands on input port {net}")
            name, pin = routed.driver[net]
            target = f"net {new}_inverted" if inverted else patch_reference(new)
            out.write(f"  {{{{pin {{{name}}} {pin}}} {{{target}}}}}\n")
        out.write("}\n")
        out.write("set patch_endpoints {\n")
        for key in data_ends:
            name, pin = key
            if name in added_registers:
                continue
            out.write(f"  {{{{{name}}} {pin} {{{patch_reference(revision_ends[key])}}}}}\n")
        out.write("}\n")

    with open(arguments.report, "w") as report:
        report.write(f"routed netlist    {arguments.routed}\n")
        report.write(f"revision netlist  {arguments.revision}\n")
        report.write(f"simulation        {arguments.width} random words, seed {arguments.seed}\n")
        report.write(f"endpoints         {len(revision_ends)} in the revision, {len(routed_ends)} routed\n")
        report.write(f"changed           {len(changed)}, {len(forced)} of them named only by --endpoint\n")
        report.write(f"registers added   {len(added_registers)}\n")
        report.write(f"registers removed {len(removed_registers)}\n")
        report.write(f"gates in patch    {len(gates)}\n")
        report.write(f"matched nets      {len(matched)}, {len(inverters)} of them inverted\n")
        report.write(f"proofs            {prover.queries} queries, {prover.refused} matches refused\n")
        report.write(f"cuts              {len(roots)} routed nets for {len(cuts) - len(missing)} of {len(cuts)} kept nets\n\n")
        for kept, new in missing:
            report.write(f"uncut    {kept}: no routed net has its word, so the cones behind it are copied\n")
        for net, (kept, new, inverted) in roots.items():
            name, pin = routed.driver[net]
            report.write(f"cut      {kept} at {name} {pin} ({net}) to {new}{' inverted' if inverted else ''}\n")
        for key in changed:
            report.write(f"changed  {key[0]} {key[1]}{'  (named)' if key in forced else ''}\n")
        for name in added_registers:
            report.write(f"added    {name} clock as {clock_peer[name]}\n")
        for name in removed_registers:
            report.write(f"removed  {name}\n")
        counts = {}
        for name in gates:
            function = cell_function(revision.netlist.instances[name][0])
            counts[function] = counts.get(function, 0) + 1
        report.write("\n")
        for function in sorted(counts):
            report.write(f"gate     {function:12s} {counts[function]}\n")
    print(f"cone_match: {len(changed)} endpoints changed, {len(added_registers)} registers added, "
          f"{len(removed_registers)} removed, {len(gates)} gates in the patch, {len(matched)} nets matched")
    if removed_registers:
        sys.exit(1)


if __name__ == "__main__":
    main()
