#!/usr/bin/env python3
"""Writes a copy of a routed netlist with one AND gate turned into an OR.

The gate is the first sg13g2_and2_1 whose output goes straight to the D pin of
a register, unless --instance names another. The equivalence check must fail
on the copy.
"""

import argparse
import re
import sys

CELL = re.compile(r"^ (sg13g2_\w+) (\\\S+ |\S+) \((.*?)\);$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)", re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--instance", help="name of the and2 cell to change")
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()
    cells = list(CELL.finditer(text))

    register_inputs = set()
    for cell in cells:
        if "dfrb" in cell.group(1):
            pins = dict(PIN.findall(cell.group(3)))
            register_inputs.add(pins.get("D"))

    chosen = None
    for cell in cells:
        if cell.group(1) != "sg13g2_and2_1":
            continue
        name = cell.group(2).strip()
        output = dict(PIN.findall(cell.group(3))).get("X")
        if name == args.instance or (args.instance is None and output in register_inputs):
            chosen = cell
            break
    if chosen is None:
        sys.exit("no and2 cell found to change")

    changed = "sg13g2_or2_1" + text[chosen.start(1) + len(chosen.group(1)):chosen.end()]
    with open(args.output, "w") as stream:
        stream.write(text[:chosen.start(1)] + changed + text[chosen.end():])
    print(f"{chosen.group(2).strip()}: sg13g2_and2_1 -> sg13g2_or2_1")


if __name__ == "__main__":
    main()
