#!/usr/bin/env python3
"""Writes a copy of a routed netlist with every clock gate forced open.

The test enable (SCE) of each sg13g2_slgcp cell is tied high, so the gated
clocks run in idle as they do in shift mode.
"""

import argparse
import re
import sys

GATE = re.compile(r"^ (sg13g2_slgcp_\w+) (\\\S+ |\S+) \((.*?)\);$", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    count = 0

    def force_open(match):
        nonlocal count
        body, replaced = re.subn(r"\.SCE\((.*?)\)", ".SCE(1'b1)", match.group(3), count=1, flags=re.S)
        count += replaced
        return match.group(0)[:match.start(3) - match.start(0)] + body + ");"

    text = GATE.sub(force_open, text)
    if count == 0:
        sys.exit("open_clock_gates: no clock gate in " + args.netlist)

    with open(args.output, "w") as handle:
        handle.write(text)
    print("open_clock_gates: %d clock gates tied open" % count)


if __name__ == "__main__":
    main()
