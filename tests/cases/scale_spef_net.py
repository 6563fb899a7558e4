#!/usr/bin/env python3
"""Scales the wires of some nets in a scratch copy of a SPEF file.

Used to damage the parasitics that the flat timing and clock skew checks read,
for example: scale_spef_net.py final.spef bad.spef 'clknet_leaf_3_*' 3
The net is a name or a glob pattern.
"""
import argparse
import fnmatch
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("spef")
    parser.add_argument("output")
    parser.add_argument("net", help="name or glob pattern")
    parser.add_argument("factor", type=float)
    args = parser.parse_args()

    with open(args.spef) as handle:
        lines = handle.readlines()

    # Mapped names of the nets
    keys = set()
    for line in lines:
        if line.startswith("*PORTS") or line.startswith("*D_NET"):
            break
        fields = line.split()
        if len(fields) == 2 and re.fullmatch(r"\*\d+", fields[0]) and fnmatch.fnmatchcase(fields[1], args.net):
            keys.add(fields[0])

    def matches(name):
        return name in keys or fnmatch.fnmatchcase(name, args.net)

    scaled = 0
    section = None
    inside = False
    for index, line in enumerate(lines):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "*D_NET":
            inside = matches(fields[1])
            if inside:
                fields[2] = f"{float(fields[2]) * args.factor:.6g}"
                lines[index] = " ".join(fields) + "\n"
            continue
        if not inside:
            continue
        if fields[0] in ("*CONN", "*CAP", "*RES"):
            section = fields[0]
        elif fields[0] == "*END":
            inside = False
        elif section in ("*CAP", "*RES") and re.fullmatch(r"\d+", fields[0]):
            fields[-1] = f"{float(fields[-1]) * args.factor:.6g}"
            lines[index] = " ".join(fields) + "\n"
            scaled += 1

    if not scaled:
        sys.exit(f"scale_spef_net: no parasitics of {args.net} in {args.spef}")
    with open(args.output, "w") as handle:
        handle.writelines(lines)
    print(f"scale_spef_net: {scaled} values of {args.net} scaled by {args.factor:g}")


if __name__ == "__main__":
    main()
