#!/usr/bin/env python3
# ============================================================================
# trace_chains.py
# Scan chain tracing and shift simulation set-up
# ============================================================================

import argparse
import os
import re
import sys

FLAVOUR = re.compile(r"_ASAP7_75t_(?:L|SL)\b")
MODEL_FLAVOUR = "_ASAP7_75t_R"
DIRECTIONS = ("input", "output", "inout")
DECLARATION_WORDS = {"wire", "reg", "logic", "signed", "unsigned"}

# Flop and latch outputs get 20 ps in the run-time copy of the cell models,
# so that a shift through a tree of zero-delay clock buffers does not rest
# on the order in which the simulator runs events of one time step.
OUTPUT_DELAY = "#(0.02)"
OUTPUT_BUFFERS = re.compile(r"^(\s*buf)\s*(\((?:QN, int_fwire_IQN|Q, int_fwire_IQ)\);)", re.M)


# ---------------------------------------------------------------- cell models
class Cell:
    def __init__(self, name):
        self.name = name
        self.outputs = set()
        self.inputs = set()
        self.function = ""


def read_models(paths):
    cells = {}
    for path in paths:
        with open(path) as stream:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", stream.read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            cell = Cell(match.group(1))
            body = match.group(2)
            direction = None
            for token in re.findall(r"\[[^\]]*\]|\w+|[;,()]", body.split("specify")[0]):
                if token in DIRECTIONS:
                    direction = token
                elif token in (";", ")"):
                    direction = None
                elif direction and re.fullmatch(r"[A-Za-z_]\w*", token) and token not in DECLARATION_WORDS:
                    (cell.outputs if direction == "output" else cell.inputs).add(token)
            primitives = re.findall(r"^\s*(buf|not)\s*\((\w+),\s*(\w+)\)", body, re.M)
            gates = re.findall(r"^\s*and\s*\((\w+),\s*(\w+),\s*(\w+)\)", body, re.M)
            if len(cell.outputs) == 1 and len(cell.inputs) == 1 and len(primitives) == 1:
                cell.function = "buffer" if primitives[0][0] == "buf" else "inverter"
            elif len(cell.outputs) == 1 and len(cell.inputs) == 2 and len(gates) == 1 and not primitives:
                cell.function = "and2"
            elif {"SI", "SE", "CLK"} <= cell.inputs and "altos_dff" in body:
                cell.function = "scan_flop"
            elif "altos_dff" in body:
                cell.function = "flop"
            elif {"ENA", "SE"} <= cell.inputs and "GCLK" in cell.outputs:
                cell.function = "clock_gate"
            elif "altos_latch" in body:
                cell.function = "latch"
            cells[cell.name] = cell
    return cells


def write_model_copy(source, target):
    with open(source) as stream:
        text = stream.read()
    text, count = OUTPUT_BUFFERS.subn(r"\1 " + OUTPUT_DELAY + r" \2", text)
    if count == 0:
        sys.exit(f"trace_chains: no flop output buffer found in {source}")
    with open(target, "w") as stream:
        stream.write(text)


# ---------------------------------------------------------------- netlist
class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0] + " "
    return re.sub(r"\s+", "", text)


def read_netlist(path):
    with open(path) as stream:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", stream.read(), flags=re.S)
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not module:
        sys.exit(f"trace_chains: no module in {path}")
    body = module.group(3)

    ports = {}
    aliases = []
    instances = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split()[0]
        if word in DIRECTIONS:
            declared = re.fullmatch(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
            direction, high, low, names = declared.groups()
            for name in names.split(","):
                name = name.strip()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
        elif word == "wire":
            continue
        elif word == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            aliases.append((net_name(left), net_name(right)))
        else:
            found = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
            if not found:
                sys.exit(f"trace_chains: statement not understood: {statement[:120]}")
            master, name, connections = found.groups()
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", connections):
                if net.startswith("{"):
                    bits = re.findall(r"\\\S+\s|[^\s,{}]+", net)
                    for position, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - position}]"] = net_name(bit)
                elif net:
                    pins[pin] = net_name(net)
            instances.append(Instance(master, name.strip(), pins))
    return ports, aliases, instances


class Netlist:
    def __init__(self, path, cells):
        self.ports, aliases, self.instances = read_netlist(path)
        self.cells = cells
        self.errors = []
        self.alias = {}
        for left, right in aliases:
            self.alias[self.resolve(left)] = self.resolve(right)

        self.drivers = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[self.resolve(port)] = (None, port)
        for instance in self.instances:
            cell = self.cell(instance)
            if cell is None:
                self.errors.append(f"no model for cell {instance.master} ({instance.name})")
                continue
            for pin, net in instance.pins.items():
                net = self.resolve(net)
                instance.pins[pin] = net
                if pin.split("[")[0] in cell.outputs:
                    if net in self.drivers:
                        self.errors.append(f"net {net.strip()} has two drivers")
                    self.drivers[net] = (instance, pin)

    def resolve(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def cell(self, instance):
        return self.cells.get(FLAVOUR.sub(MODEL_FLAVOUR, instance.master))

    def function(self, instance):
        cell = self.cell(instance)
        return cell.function if cell else ""

    # Source of a net through buffers and inverters: (instance, pin, inversions)
    def source(self, net):
        inversions = 0
        for _ in range(64):
            if re.fullmatch(r"\d*'[bB][01]", net):
                return None, net, inversions
            driver = self.drivers.get(net)
            if driver is None:
                return None, None, inversions
            instance, pin = driver
            if instance is None:
                return None, pin, inversions
            function = self.function(instance)
            if function not in ("buffer", "inverter"):
                return instance, pin, inversions
            inversions += function == "inverter"
            net = next(iter(instance.pins[name] for name in self.cell(instance).inputs
                            if name in instance.pins), None)
            if net is None:
                return None, None, inversions
        return None, None, inversions

    def clock_root(self, instance):
        net = instance.pins.get("CLK")
        for _ in range(64):
            if net is None:
                return None
            source, pin, _ = self.source(net)
            if source is None:
                return pin
            if self.function(source) != "clock_gate":
                return None
            net = source.pins.get("CLK")
        return None


# ---------------------------------------------------------------- chains
def describe(instance, pin):
    if instance is None:
        return "constant " + pin if pin and "'" in pin else ("port " + pin if pin else "an undriven net")
    return f"{instance.name} ({instance.master}) pin {pin}"


def trace_chain(netlist, index, owner):
    chain = {"index": index, "elements": [], "flops": [], "latches": [], "inverters": 0, "fault": ""}
    net = netlist.resolve(f"scan_out[{index}]")
    expected_port = f"scan_in[{index}]"
    while True:
        instance, pin, inversions = netlist.source(net)
        chain["inverters"] += inversions
        if instance is None:
            if pin != expected_port:
                chain["fault"] = f"reaches {describe(None, pin)}, not {expected_port}"
            return chain
        function = netlist.function(instance)
        if function == "scan_flop" and pin == "QN":
            if instance.name in owner:
                other = owner[instance.name]
                chain["fault"] = (f"joins chain {other} at {instance.name}" if other != index
                                  else f"loops at {instance.name}")
                return chain
            owner[instance.name] = index
            chain["elements"].append(instance)
            chain["flops"].append(instance)
            net = instance.pins.get("SI")
        elif function == "latch":
            chain["elements"].append(instance)
            chain["latches"].append(instance)
            net = instance.pins.get("D")
        elif function == "and2" and chain["elements"] == [] and scan_enable_input(netlist, instance):
            # output gate that holds the port at 0 while scan_en is low
            net = instance.pins.get(scan_enable_input(netlist, instance))
        else:
            chain["fault"] = f"driven by {describe(instance, pin)}, which is no scan element"
            return chain
        if net is None:
            chain["fault"] = f"open input at {instance.name}"
            return chain


def scan_enable_input(netlist, instance):
    """The other input of a two-input AND gate whose one input is scan_en."""
    inputs = [name for name in sorted(netlist.cell(instance).inputs) if name in instance.pins]
    for enable, other in ((inputs[0], inputs[-1]), (inputs[-1], inputs[0])):
        source, port, inversions = netlist.source(instance.pins[enable])
        if source is None and port == "scan_en" and inversions % 2 == 0 and enable != other:
            return other
    return None


def check_enable(netlist, instance, pin, problems):
    net = instance.pins.get(pin)
    source, port, inversions = netlist.source(net) if net else (None, None, 0)
    if source is not None or port != "scan_en" or inversions % 2:
        problems.append(f"{instance.name} ({instance.master}) pin {pin} is not driven by scan_en"
                        f" but by {describe(source, port)}")


def reset_synchronizer(netlist, instance, flops):
    source, port, _ = netlist.source(instance.pins.get("D", ""))
    if source is None:
        return port in ("rst_n", "fw_rst_n")
    return source in flops and netlist.function(source) == "flop"


def spare_flop(netlist, instance):
    """A spare flop stands off the chains, its clock on a tie cell"""
    if not instance.name.startswith("spare_") or "CLK" not in instance.pins:
        return False
    source, _, _ = netlist.source(instance.pins["CLK"])
    return source is not None and source.master.startswith("TIELO")


def trace(netlist):
    chain_count = len([port for port in netlist.ports if port.startswith("scan_out[")])
    owner = {}
    chains = [trace_chain(netlist, index, owner) for index in range(chain_count)]
    problems = list(netlist.errors)

    scan_flops = [instance for instance in netlist.instances
                  if netlist.function(instance) == "scan_flop" and not spare_flop(netlist, instance)]
    plain_flops = [instance for instance in netlist.instances if netlist.function(instance) == "flop"]
    off_chain = [instance for instance in scan_flops if instance.name not in owner]
    if off_chain:
        names = ", ".join(instance.name for instance in off_chain[:5])
        problems.append(f"{len(off_chain)} scan flops are on no chain ({names})")

    plain_set = set(plain_flops)
    for instance in plain_flops:
        if not reset_synchronizer(netlist, instance, plain_set):
            problems.append(f"{instance.name} ({instance.master}) is no scan flop and no reset synchronizer stage")

    for instance in scan_flops:
        check_enable(netlist, instance, "SE", problems)
    for instance in netlist.instances:
        if netlist.function(instance) == "clock_gate":
            check_enable(netlist, instance, "SE", problems)

    # Shift order runs from scan_in, so the traced lists are reversed here
    for chain in chains:
        chain["flops"].reverse()
        roots = set()
        previous, previous_root, latched = None, None, False
        for instance in reversed(chain["elements"]):
            if netlist.function(instance) == "latch":
                latched = True
                continue
            root = netlist.clock_root(instance)
            roots.add(str(root))
            if root is None:
                chain["fault"] = chain["fault"] or f"{instance.name} has no clock port behind it"
            elif previous is not None and root != previous_root and not latched:
                chain["fault"] = chain["fault"] or (
                    f"{previous.name} ({previous_root}) shifts into {instance.name} ({root}) without a lockup latch")
            previous, previous_root, latched = instance, root, False
        chain["domains"] = sorted(roots)

    lengths = [len(chain["flops"]) for chain in chains]
    if chains and max(lengths) - min(lengths) > 0.10 * max(lengths):
        problems.append(f"chains of {min(lengths)} to {max(lengths)} flops are not balanced within 10%")
    return chains, problems, len(scan_flops), len(plain_flops)


# ---------------------------------------------------------------- outputs
def write_netlist_copy(source, target):
    with open(source) as stream:
        text = stream.read()
    with open(target, "w") as stream:
        stream.write(FLAVOUR.sub(MODEL_FLAVOUR, text))


def write_header(path, chains):
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    inverted = ", ".join(str((len(chain["flops"]) + chain["inverters"]) % 2) for chain in chains)
    with open(path, "w") as stream:
        stream.write("// Written by scripts/scan_shift/trace_chains.py\n")
        stream.write(f"localparam int CHAIN_COUNT = {len(chains)};\n")
        stream.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n")
        stream.write(f"localparam bit CHAIN_INVERTED [CHAIN_COUNT] = '{{{inverted}}};\n")


def write_report(path, netlist_path, chains, problems, scan_count, plain_count):
    lines = [f"netlist      {netlist_path}",
             f"scan flops   {scan_count}",
             f"other flops  {plain_count}",
             "",
             f"{'chain':>5}  {'length':>6}  {'inverting':>9}  {'latches':>7}  {'clocks':<16}  fault",
             ]
    for chain in chains:
        inverting = "yes" if (len(chain["flops"]) + chain["inverters"]) % 2 else "no"
        lines.append(f"{chain['index']:>5}  {len(chain['flops']):>6}  {inverting:>9}  {len(chain['latches']):>7}  "
                     f"{','.join(chain['domains']):<16}  {chain['fault'] or '-'}")
    lines.append("")
    lines += [f"problem: {problem}" for problem in problems]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--delayed-model", required=True, help="model file copied with flop output delays")
    arguments = parser.parse_args()

    os.makedirs(arguments.out_dir, exist_ok=True)
    cells = read_models(arguments.models)
    netlist = Netlist(arguments.netlist, cells)
    chains, problems, scan_count, plain_count = trace(netlist)

    write_netlist_copy(arguments.netlist, os.path.join(arguments.out_dir, "netlist.v"))
    write_model_copy(arguments.delayed_model,
                     os.path.join(arguments.out_dir, os.path.basename(arguments.delayed_model)))
    write_header(os.path.join(arguments.out_dir, "scan_chains.svh"), chains)
    report = os.path.join(arguments.out_dir, "chains.rpt")
    write_report(report, arguments.netlist, chains, problems, scan_count, plain_count)

    with open(report) as stream:
        sys.stdout.write(stream.read())
    faults = [chain for chain in chains if chain["fault"]]
    for chain in faults:
        print(f"FAIL: chain {chain['index']}: {chain['fault']}")
    if faults or problems or not chains:
        print(f"trace_chains: {len(faults)} broken chains, {len(problems)} other problems")
        return 1
    print(f"trace_chains: {len(chains)} chains traced, {scan_count} scan flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
