#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_faults.py : damaged netlist copies for the test self-tests
# ----------------------------------------------------------------------------

import argparse
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402


def instance_span(text, name):
    reference = name if scan_chains.PLAIN_NAME.match(name) else "\\" + name
    pattern = re.compile(r"(?<=\s)" + re.escape(reference) + r"\s*\(")
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        raise SystemExit(f"netlist_faults.py: instance {name} found {len(matches)} times")
    start = matches[0].end()
    return start, text.index(");", start)


def pin_text(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\.\s*" + pin + r"\s*\(([^()]*)\)", text[start:end])
    if not match:
        raise SystemExit(f"netlist_faults.py: {name} has no pin {pin}")
    return start + match.start(1), start + match.end(1), match.group(1)


def set_pin(text, name, pin, value):
    begin, end, old = pin_text(text, name, pin)
    print(f"{name}: {pin} changed from {old.strip()} to {value.strip()}")
    return text[:begin] + value + text[end:]


def skip_flop(args, text):
    """Reconnect one scan input around the flip-flop before it, in the partition."""
    with open(args.chains) as handle:
        chains = json.load(handle)["chains"]
    for chain in chains:
        elements = chain["elements"]
        for first, second in zip(elements, elements[1:]):
            if (first["kind"] == second["kind"] == "scan_flop"
                    and first["level"] == second["level"] != "top"):
                prefix = first["level"] + "/"
                launch = first["name"][len(prefix):]
                capture = second["name"][len(prefix):]
                source = pin_text(text, launch, "SI")[2]
                print(f"{launch} is taken off chain scan_in[{chain['scan_in']}]")
                return set_pin(text, capture, "SI", source)
    raise SystemExit("netlist_faults.py: no two partition flip-flops in a row on any chain")


def hold_output(args, text):
    """Feed the flip-flop behind an output port from its own output, so no reset reaches it."""
    modules = scan_chains.read_netlist(args.netlist)
    library = scan_chains.Library()
    for path in sorted(glob.glob(os.path.join(args.cells, "*.v"))):
        library.read(path)
    module = modules[args.module]
    driver = {}
    for cell, name, connections in module.instances:
        entry = library.lookup(cell)
        if entry is None:
            continue
        for pin, bits in connections.items():
            if bits and entry[2].get(pin) == "output":
                driver[bits[-1]] = (cell, name, connections)
    aliases = {}
    for lhs, rhs in module.assigns:
        for left, right in zip(lhs, rhs):
            aliases[left] = right
    net = args.port
    for _ in range(20):
        net = aliases.get(net, net)
        if net not in driver:
            raise SystemExit(f"netlist_faults.py: {net} has no cell driver")
        cell, name, connections = driver[net]
        function = library.function.get(scan_chains.library_key(cell))
        if function:
            net = connections[function[1]][-1]
            continue
        if "QN" not in connections or "D" not in connections:
            raise SystemExit(f"netlist_faults.py: {args.port} comes from {name} ({cell})")
        output = pin_text(text, name, "QN")[2]
        return set_pin(text, name, "D", output)
    raise SystemExit(f"netlist_faults.py: no flip-flop found behind {args.port}")


def main():
    parser = argparse.ArgumentParser(description="Write a damaged netlist copy.")
    parser.add_argument("fault", choices=["skip-flop", "hold-output"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chains", help="traced chains, for skip-flop")
    parser.add_argument("--port", default="pready", help="output port, for hold-output")
    parser.add_argument("--module", default="secy_top")
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms/asap7/verilog/stdcell"))
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    if args.fault == "skip-flop":
        text = skip_flop(args, text)
    else:
        text = hold_output(args, text)
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
