#!/usr/bin/env python3
# ============================================================================
# scan_chain_faults.py
# Broken copies of a stitched netlist
# ============================================================================

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "scan_shift"))
import trace_chains  # noqa: E402

OPEN_CHAIN = 3
CROSSED_CHAINS = (5, 9)


def statement_span(text, name):
    found = re.search(r"^[ \t]*\w+[ \t]+" + re.escape(name) + r"\s*\(", text, re.M)
    if not found:
        sys.exit(f"scan_chain_faults: instance {name} not found")
    return found.start(), text.index(";", found.start())


def set_scan_input(text, name, net):
    start, end = statement_span(text, name)
    statement, count = re.subn(r"\.SI\(((?:\\\S+\s)|[^()\s]*)\s*\)", f".SI({net})", text[start:end])
    if count != 1:
        sys.exit(f"scan_chain_faults: no SI connection on {name}")
    return text[:start] + statement + text[end:]


def scan_input(text, name):
    start, end = statement_span(text, name)
    return re.search(r"\.SI\(((?:\\\S+\s)|[^()\s]*)\s*\)", text[start:end]).group(1)


def middle_flop(chains, index):
    flops = chains[index]["flops"]
    if len(flops) < 3 or chains[index]["fault"]:
        sys.exit(f"scan_chain_faults: chain {index} of the clean netlist is not usable")
    return flops[len(flops) // 2].name


# The expected files list the chains that the trace and the simulation
# must each name, and nothing where that check must pass.
def write_case(out_dir, case, text, traced, simulated):
    with open(os.path.join(out_dir, case + ".v"), "w") as stream:
        stream.write(text)
    for log, chains in (("trace", traced), ("sim", simulated)):
        with open(os.path.join(out_dir, f"{case}.{log}.expected"), "w") as stream:
            stream.write("".join(f"FAIL: chain {index}\n" for index in sorted(chains, key=str)))


def main():
    parser = argparse.ArgumentParser(description="Write netlist copies with broken scan chains")
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    parser.add_argument("--models", nargs="+", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.out_dir, exist_ok=True)
    netlist = trace_chains.Netlist(arguments.netlist, trace_chains.read_models(arguments.models))
    chains, _, _, _ = trace_chains.trace(netlist)
    with open(arguments.netlist) as stream:
        text = stream.read()

    # One scan input left open halfway along a chain
    name = middle_flop(chains, OPEN_CHAIN)
    write_case(arguments.out_dir, "scan_open", set_scan_input(text, name, ""), [OPEN_CHAIN], [OPEN_CHAIN])
    print(f"scan_open: SI of {name} on chain {OPEN_CHAIN} left open")

    # Two chains crossed halfway by exchanging the scan inputs of two flops
    first, second = (middle_flop(chains, index) for index in CROSSED_CHAINS)
    first_net, second_net = scan_input(text, first), scan_input(text, second)
    crossed = set_scan_input(set_scan_input(text, first, second_net), second, first_net)
    write_case(arguments.out_dir, "scan_crossed", crossed, CROSSED_CHAINS, CROSSED_CHAINS)
    print(f"scan_crossed: SI of {first} (chain {CROSSED_CHAINS[0]}) and {second} "
          f"(chain {CROSSED_CHAINS[1]}) exchanged")

    # Lockup latch bypassed. Both clocks are ideal and in phase in the
    # simulation, so only the trace can see this one.
    latched = [chain for chain in chains if chain["latches"]]
    if not latched:
        sys.exit("scan_chain_faults: the clean netlist has no lockup latch")
    elements = latched[0]["elements"]
    position = elements.index(latched[0]["latches"][0])
    if position == 0:
        sys.exit("scan_chain_faults: the lockup latch drives no flop")
    latch, follower = elements[position], elements[position - 1]
    bypassed = set_scan_input(text, follower.name, latch.pins["D"])
    write_case(arguments.out_dir, "scan_no_lockup", bypassed, [latched[0]["index"]], [])
    print(f"scan_no_lockup: {latch.name} bypassed on chain {latched[0]['index']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
