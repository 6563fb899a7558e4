#!/usr/bin/env python3
"""Copy of a routed netlist with the test-only connections taken off, for the equivalence check."""

import argparse
import re
import sys


def remove_output(text, module, port):
    header = re.compile(r"(module\s+" + re.escape(module) + r"\s*\()(.*?)(\);)", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"module {module} not found")
    ports = [name.strip() for name in match.group(2).split(",")]
    if port not in ports:
        sys.exit(f"{module} has no port {port}")
    ports.remove(port)
    text = text[:match.start(2)] + ",\n    ".join(ports) + text[match.end(2):]

    # The port's drivers stay, on an internal wire of the same name
    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text)
    if count != 1:
        sys.exit(f"no single output declaration of {port}")
    return text


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)")

# Cells that pass their input A on unchanged or inverted
BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")


def cells(text):
    found = {}
    for match in INSTANCE.finditer(text):
        pins = {name: net.strip() for name, net in PIN.findall(match.group(3))}
        found[match.group(2)] = (match.group(1), pins, match)
    return found


def source(net, drivers):
    """First driver of a net that is no buffer or inverter, and the parity of the inverters on the way"""
    inverted = 0
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        cell, pins = drivers[net]
        if BUFFER.match(cell):
            net = pins["A"]
        elif INVERTER.match(cell):
            net = pins["A"]
            inverted ^= 1
        else:
            break
    return net, inverted


def spaced(net):
    """An escaped name ends at white space"""
    return net + " " if net.startswith("\\") else net


def merge_gate_copies(text, gate_cell, copy_pattern):
    """Each copy of a clock gate becomes a buffer from the gate that it copies.

    A copy is merged only if its enable, test enable and clock come from the
    same sources, with the same parity, as those of exactly one gate of the
    RTL. The two then give the same gated clock, so the copy's loads may take
    the gate's output instead.
    """
    instances = cells(text)
    drivers = {}
    for cell, pins, _ in instances.values():
        output = "Y" if INVERTER.match(cell) else "X" if BUFFER.match(cell) else None
        if output and output in pins:
            drivers[pins[output]] = (cell, pins)

    def key(pins):
        return tuple(source(pins.get(pin), drivers) for pin in ("GATE", "SCE", "CLK"))

    copy_name = re.compile(copy_pattern)
    gates = {}
    copies = []
    for name, (cell, pins, match) in instances.items():
        if cell != gate_cell:
            continue
        if copy_name.fullmatch(name):
            copies.append(name)
        else:
            gates.setdefault(key(pins), []).append(name)
    if not copies:
        return text, []

    merged = []
    edits = []
    for name in copies:
        _, pins, match = instances[name]
        originals = gates.get(key(pins), [])
        if len(originals) != 1:
            sys.exit(f"clock gate copy {name} matches {len(originals)} gates of the RTL: {originals}")
        original = instances[originals[0]][1]
        indent = re.match(r"\s*", match.group(0)).group(0)
        edits.append((match.start(), match.end(),
                      f"{indent}sg13g2_buf_1 {name} (.A({spaced(original['GCLK'])}), .X({spaced(pins['GCLK'])}));"))
        merged.append((name, originals[0]))
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    return text, merged


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-output", action="append", default=[])
    parser.add_argument("--gate-cell", default="sg13g2_slgcp_1", help="clock gate cell of the RTL's wrapper")
    parser.add_argument("--gate-copies", help="pattern of the names of clock gate copies to merge")
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()
    for port in args.remove_output:
        text = remove_output(text, args.top, port)
    if args.gate_copies:
        text, merged = merge_gate_copies(text, args.gate_cell, args.gate_copies)
        for copy, original in merged:
            print(f"equivalence netlist: {copy} merged into {original}")
    with open(args.output, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
