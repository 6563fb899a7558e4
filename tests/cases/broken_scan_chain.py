#!/usr/bin/env python3
"""Writes a copy of a routed netlist with one scan connection broken.

swap: a flop X whose Q drives the scan data pin of flop Y directly trades its
own scan data net with Y's, so X shifts into itself and drops out of the
chain, which is then one bit short. cut: Y's scan data pin is tied low.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^ (sg13g2_sdfrb\w*) (\\\S+ |\S+) \((.*?)\);$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)", re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--mode", choices=["swap", "cut"], default="swap")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    flops = []
    for match in INSTANCE.finditer(text):
        pins = {name: net.strip() for name, net in PIN.findall(match.group(3))}
        if "SCD" in pins and "Q" in pins:
            flops.append((match, pins))
    if not flops:
        sys.exit("broken_scan_chain: no scan flops in " + args.netlist)

    by_q = {pins["Q"]: index for index, (_, pins) in enumerate(flops)}
    pairs = [(by_q[pins["SCD"]], index) for index, (_, pins) in enumerate(flops)
             if pins["SCD"] in by_q and by_q[pins["SCD"]] != index]
    if not pairs:
        sys.exit("broken_scan_chain: no flop feeds another's scan data pin directly")
    pairs.sort(key=lambda pair: flops[pair[1]][0].group(2))
    source, target = pairs[len(pairs) // 2]

    source_match, source_pins = flops[source]
    target_match, target_pins = flops[target]
    if args.mode == "swap":
        new_scan_data = {source: target_pins["SCD"], target: source_pins["SCD"]}
    else:
        new_scan_data = {target: "1'b0"}

    # Edits from the end of the file backwards, so that offsets stay valid
    for index in sorted(new_scan_data, key=lambda i: flops[i][0].start(), reverse=True):
        match = flops[index][0]
        net = new_scan_data[index]
        if net.startswith("\\"):
            net += " "
        body = re.sub(r"\.SCD\((.*?)\)", lambda _: ".SCD(%s)" % net, match.group(3), count=1, flags=re.S)
        text = text[:match.start(3)] + body + text[match.end(3):]

    with open(args.output, "w") as handle:
        handle.write(text)
    names = ", ".join(flops[i][0].group(2).strip() for i in sorted(new_scan_data))
    print("broken_scan_chain: %s at %s" % (args.mode, names))


if __name__ == "__main__":
    main()
