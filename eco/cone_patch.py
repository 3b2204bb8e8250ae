#!/usr/bin/env python3
# ============================================================================
# cone_patch.py
# Fan-in cones that differ between two synthesized netlists
# ============================================================================
"""Compares the synthesized netlist of a revision with that of the release
and writes, as Tcl lists, the gates that drive every endpoint whose logic
changed: register inputs, clock-gate enables, memory inputs and output
ports. Cones end at register and memory outputs, input ports and tie cells,
which both netlists name alike. Buffers are looked through when cones are
compared, so a change of buffering alone is no change of logic.

Synthesis of the revision maps logic that the RTL change does not touch
into other gates as well, so the cones are taken only for the endpoints that
--endpoint names (patterns of register instance names); the other endpoints
whose gates differ are listed and left to the equivalence proof.

usage: cone_patch.py RELEASE.v REVISION.v LEF... --endpoint PATTERN... --tcl PATCH.tcl --report REPORT.txt
"""

import argparse
import fnmatch
import hashlib
import re
import sys

# ---------------------------------------------------------------- netlist reading
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\[\d+(?::\d+)?\]|'[bdh][0-9a-fA-FxXzZ]+|\d+|\S")


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",") if part.strip()]
    return [text]


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return name


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.instances = {}
        self.read(path)

    def read(self, path):
        with open(path) as source:
            text = source.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output"):
                rest = statement[len(head):].strip()
                width = 1
                match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
                names = rest
                if match:
                    high, low = int(match.group(1)), int(match.group(2))
                    names = match.group(3)
                    for name in names.split(","):
                        name = unescape(name)
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = head
                    continue
                for name in names.split(","):
                    self.ports[unescape(name)] = head
                continue
            if head == "wire" or head == "assign":
                if head == "assign":
                    raise SystemExit(f"cone_patch: assign statements are not read: {statement[:80]}")
                continue
            self.read_instance(statement)

    def read_instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"cone_patch: unread statement: {statement[:120]}")
        master, name, connections = match.group(1), unescape(match.group(2)), match.group(3)
        pins = {}
        for pin_match in re.finditer(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", connections, re.S):
            pin, expression = pin_match.group(1), pin_match.group(2)
            bits = split_bits(expression)
            if len(bits) == 1:
                pins[pin] = unescape(bits[0]) if bits[0] else None
            else:
                width = len(bits)
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{width - 1 - index}]"] = unescape(bit)
        self.instances[name] = (master, pins)


# ---------------------------------------------------------------- cell kinds
def base_pin(pin):
    return pin.split("[", 1)[0]


def cell_function(master):
    name = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)
    return re.sub(r"(x\d+f?|xp\d+f?)$", "", name)


def is_register(master):
    function = cell_function(master)
    return function.startswith(("DFF", "SDF", "DLL", "DHL", "ICG"))


def is_macro(master):
    return master.startswith("fakeram")


def is_instantiated(name):
    """A cell that the RTL instantiates by name, such as a reset bypass"""
    return re.fullmatch(r"_\d+_", name) is None


def is_tie(master):
    return cell_function(master).startswith("TIE")


class Graph:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.driver = {}
        for name, (master, pins) in netlist.instances.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if self.direction(master, pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
        self.memo = {}

    def direction(self, master, pin):
        table = self.directions.get(master)
        if table is None:
            raise SystemExit(f"cone_patch: no LEF view of {master}")
        return table.get(base_pin(pin), "INPUT")

    def boundary(self, net):
        """Name of the boundary that drives a net, or None inside a cone"""
        if net in self.netlist.ports and self.netlist.ports[net] == "input":
            return f"port {net}"
        driver = self.driver.get(net)
        if driver is None:
            if net in self.netlist.ports:
                return f"port {net}"
            return "open"
        name, pin = driver
        master = self.netlist.instances[name][0]
        if is_register(master) or is_macro(master) or is_instantiated(name):
            return f"pin {name} {pin}"
        if is_tie(master):
            return "tie " + cell_function(master)
        return None

    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            edge = self.boundary(current)
            if edge is not None:
                self.memo[current] = edge
                stack.pop()
                continue
            name, out_pin = self.driver[current]
            master, pins = self.netlist.instances[name]
            inputs = [(pin, pins[pin]) for pin in sorted(pins)
                      if pins[pin] is not None and self.direction(master, pin) != "OUTPUT"]
            waiting = [child for _, child in inputs if child not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            function = cell_function(master)
            if function.startswith("BUF") or function.startswith("HB"):
                self.memo[current] = self.memo[inputs[0][1]]
            else:
                text = function + ":" + out_pin + "(" + ",".join(f"{pin}={self.memo[child]}" for pin, child in inputs) + ")"
                self.memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    def endpoints(self):
        """Every sink that ends a cone: register and memory inputs, output ports"""
        found = {}
        for name, (master, pins) in self.netlist.instances.items():
            if not (is_register(master) or is_macro(master)):
                continue
            for pin, net in pins.items():
                if net is None or self.direction(master, pin) == "OUTPUT":
                    continue
                found[(name, pin)] = net
        for port, kind in self.netlist.ports.items():
            if kind == "output":
                found[("port", port)] = port
        return found

    def cone(self, nets):
        """Gates between the given nets and their boundaries"""
        gates = []
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.boundary(net) is not None:
                continue
            name, _ = self.driver[net]
            if name in gates:
                continue
            gates.append(name)
            master, pins = self.netlist.instances[name]
            for pin, child in pins.items():
                if child is not None and self.direction(master, pin) != "OUTPUT":
                    stack.append(child)
        return gates


# ---------------------------------------------------------------- comparison
def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release")
    parser.add_argument("revision")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--endpoint", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    directions = read_directions(arguments.lefs)
    old = Graph(Netlist(arguments.release), directions)
    new = Graph(Netlist(arguments.revision), directions)

    old_ends = old.endpoints()
    new_ends = new.endpoints()
    changed = []
    restructured = []
    added_registers = []
    for key, net in sorted(new_ends.items()):
        name, pin = key
        if name != "port" and name not in old.netlist.instances:
            if name not in added_registers:
                added_registers.append(name)
            changed.append(key)
            continue
        if key not in old_ends:
            changed.append(key)
            continue
        if new.signature(net) != old.signature(old_ends[key]):
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.endpoint):
                changed.append(key)
            else:
                restructured.append(key)
    removed_registers = sorted(name for name, (master, _) in old.netlist.instances.items()
                               if (is_register(master) or is_macro(master)) and name not in new.netlist.instances)

    # Clock pins of new registers take the clock of a register of the
    # revision that is on the same net and stands in the release.
    clock_peer = {}
    for name in added_registers:
        master, pins = new.netlist.instances[name]
        clock = pins.get("CLK")
        peers = [other for other, (other_master, other_pins) in new.netlist.instances.items()
                 if other in old.netlist.instances and is_register(other_master)
                 and other_pins.get("CLK") == clock and not cell_function(other_master).startswith("ICG")]
        if not peers:
            raise SystemExit(f"cone_patch: no register of the release shares the clock of {name}")
        prefix = name.rsplit(".", 1)[0]
        peers.sort(key=lambda other: (not other.startswith(prefix), other))
        clock_peer[name] = peers[0]

    data_ends = [key for key in changed if not (key[0] in added_registers and key[1] == "CLK")]
    gates = new.cone([new_ends[key] for key in data_ends]
                     + [net for name in added_registers
                        for pin, net in new.netlist.instances[name][1].items()
                        if net is not None and pin != "CLK" and new.direction(new.netlist.instances[name][0], pin) != "OUTPUT"])

    # Nets: inside the patch, or a boundary that the layout names alike
    def reference(net):
        edge = new.boundary(net)
        if edge is None:
            return f"net {net}"
        return edge

    with open(arguments.tcl, "w") as out:
        out.write("# Generated by eco/cone_patch.py from the release and revision netlists\n")
        out.write(f"set patch_registers {{\n")
        for name in added_registers:
            master, pins = new.netlist.instances[name]
            connections = []
            for pin, net in sorted(pins.items()):
                if net is None:
                    continue
                if pin == "CLK":
                    connections.append(f"{{CLK {{peer {clock_peer[name]}}}}}")
                elif new.direction(master, pin) == "OUTPUT":
                    connections.append(f"{{{pin} {{net {net}}}}}")
                else:
                    connections.append(f"{{{pin} {{{reference(net)}}}}}")
            out.write(f"  {{{tcl_word(name)} {master} {{{' '.join(connections)}}}}}\n")
        out.write("}\n")
        out.write("set patch_gates {\n")
        for name in gates:
            master, pins = new.netlist.instances[name]
            connections = []
            for pin, net in sorted(pins.items()):
                if net is None:
                    continue
                if new.direction(master, pin) == "OUTPUT":
                    connections.append(f"{{{pin} {{net {net}}}}}")
                else:
                    connections.append(f"{{{pin} {{{reference(net)}}}}}")
            out.write(f"  {{{tcl_word(name)} {master} {{{' '.join(connections)}}}}}\n")
        out.write("}\n")
        out.write("set patch_endpoints {\n")
        for key in data_ends:
            name, pin = key
            if name in added_registers:
                continue
            out.write(f"  {{{tcl_word(name)} {pin} {{{reference(new_ends[key])}}}}}\n")
        out.write("}\n")

    with open(arguments.report, "w") as report:
        report.write(f"release netlist   {arguments.release}\n")
        report.write(f"revision netlist  {arguments.revision}\n")
        report.write(f"endpoints         {len(new_ends)} in the revision, {len(old_ends)} in the release\n")
        report.write(f"changed           {len(changed)}\n")
        report.write(f"restructured only {len(restructured)} (gates differ, RTL unchanged)\n")
        report.write(f"registers added   {len(added_registers)}\n")
        report.write(f"registers removed {len(removed_registers)}\n")
        report.write(f"gates in patch    {len(gates)}\n\n")
        for key in changed:
            report.write(f"changed  {key[0]} {key[1]}\n")
        for name in added_registers:
            report.write(f"added    {name} clock as {clock_peer[name]}\n")
        for name in removed_registers:
            report.write(f"removed  {name}\n")
        for key in restructured:
            report.write(f"restructured {key[0]} {key[1]}\n")
        counts = {}
        for name in gates:
            function = cell_function(new.netlist.instances[name][0])
            counts[function] = counts.get(function, 0) + 1
        report.write("\n")
        for function in sorted(counts):
            report.write(f"gate     {function:12s} {counts[function]}\n")
    print(f"cone_patch: {len(changed)} endpoints changed, {len(added_registers)} registers added, "
          f"{len(removed_registers)} removed, {len(gates)} gates in the patch")
    if removed_registers:
        sys.exit(1)


if __name__ == "__main__":
    main()
