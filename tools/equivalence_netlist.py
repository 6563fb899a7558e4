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


def instances(text, cell):
    pattern = re.compile(r"^\s*" + re.escape(cell) + r"\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    return {match.group(1): match for match in pattern.finditer(text)}


def pin_pattern(pin):
    return re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(((?:\{[^}]*\})|[^()]*)\)")


def copy_box_pins(text, reference, cell, pins):
    wanted = instances(reference, cell)
    found = instances(text, cell)
    if not found or set(found) != set(wanted):
        sys.exit(f"instances of {cell} differ: {sorted(found)} against {sorted(wanted)}")

    # Replace from the end so that earlier offsets stay valid
    for name, match in sorted(found.items(), key=lambda item: -item[1].start()):
        body = match.group(2)
        for pin in pins:
            given = pin_pattern(pin).search(wanted[name].group(2))
            if not given:
                sys.exit(f"{name}.{pin} not connected in the reference")
            body, count = pin_pattern(pin).subn(lambda m: f".{pin}({given.group(1).strip()})", body)
            if count != 1:
                sys.exit(f"{name}.{pin} not connected in the netlist")
        text = text[:match.start(2)] + body + text[match.end(2):]
    return text


def bypass_latches(text, pattern):
    latch = re.compile(r"^(\s*)(sg13g2_dl\w+)\s+(" + pattern + r")\s*\((.*?)\);", re.S | re.M)

    def buffer(match):
        pins = dict((name, net.strip()) for name, net in pin_pattern_any.findall(match.group(4)))
        return f"{match.group(1)}sg13g2_buf_1 {match.group(3)} (.A({pins['D']}), .X({pins['Q']}));"

    text, count = latch.subn(buffer, text)
    if count == 0:
        sys.exit(f"no latch matches {pattern}")
    return text


pin_pattern_any = re.compile(r"\.(\w+)\(((?:\{[^}]*\})|[^()]*)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-output", action="append", default=[])
    parser.add_argument("--reference", help="reference netlist for --box-pin")
    parser.add_argument("--box", help="black box cell whose pins are copied from the reference")
    parser.add_argument("--box-pin", action="append", default=[])
    parser.add_argument("--bypass-latches", help="pattern of lockup latch names to replace by buffers")
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()
    for port in args.remove_output:
        text = remove_output(text, args.top, port)
    if args.bypass_latches:
        text = bypass_latches(text, args.bypass_latches)
    if args.box and args.box_pin:
        with open(args.reference) as stream:
            text = copy_box_pins(text, stream.read(), args.box, args.box_pin)
    with open(args.output, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
