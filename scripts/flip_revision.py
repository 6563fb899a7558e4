#!/usr/bin/env python3
"""Copies of the top netlist and RTL with every revision bit on its other tie cell."""

import argparse
import re
import shutil
import sys
from pathlib import Path

BITS = 8
REVISION = re.compile(r"(localparam\s+logic\s*\[7:0\]\s*REVISION\s*=\s*8'h)([0-9A-Fa-f]{2})(\s*;)")

# One revision tie instance with its single output connection, as the router
# writes it: an escaped name ends at a space.
CELL = re.compile(
    r"(?P<master>sg13g2_tie(?:hi|lo))\s+"
    r"\\u_control_registers\.u_revision\.g_bit\[(?P<bit>[0-9]+)\]\.u_(?P<side>high|low)\s+"
    r"(?P<ports>\(\s*(?:\.(?P<pin>L_HI|L_LO)\s*\((?P<net>[^()]*)\)\s*)?\))\s*;"
)


def flip_netlist(text):
    cells = {}
    for match in CELL.finditer(text):
        key = (int(match["bit"]), match["side"])
        wanted = "sg13g2_tiehi" if match["side"] == "high" else "sg13g2_tielo"
        if key in cells or match["master"] != wanted:
            sys.exit(f"flip_revision: unexpected revision cell {match.group(0)!r}")
        cells[key] = match
    missing = [f"{bit}.u_{side}" for bit in range(BITS) for side in ("high", "low") if (bit, side) not in cells]
    if missing or len(cells) != 2 * BITS:
        sys.exit(f"flip_revision: revision cells missing from the netlist: {', '.join(missing) or len(cells)}")

    # The two cells of a bit trade their output nets, so the bit's loads move
    # to the other cell and the old cell drives the idle net or nothing.
    edits = []
    for bit in range(BITS):
        high, low = cells[(bit, "high")], cells[(bit, "low")]
        for cell, other, pin in ((high, low, "L_HI"), (low, high, "L_LO")):
            net = (other["net"] or "").strip()
            edits.append((cell.start("ports"), cell.end("ports"), f"(.{pin}({net} ))" if net else "()"))
    for start, end, ports in sorted(edits, reverse=True):
        text = text[:start] + ports + text[end:]
    return text


def flip_rtl(source, target):
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)
    registers = target / "control_registers.sv"
    text = registers.read_text()
    matches = REVISION.findall(text)
    if len(matches) != 1:
        sys.exit(f"flip_revision: expected one REVISION in {registers}, found {len(matches)}")
    value = int(matches[0][1], 16)
    flipped = value ^ 0xFF
    registers.write_text(REVISION.sub(lambda m: f"{m[1]}{flipped:02X}{m[3]}", text))
    return value, flipped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="final netlist of the top")
    parser.add_argument("--rtl", type=Path, default=Path("rtl"), help="RTL folder to copy")
    parser.add_argument("--out", type=Path, required=True, help="folder for the netlist and rtl/ copies")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    netlist = args.out / args.netlist.name
    netlist.write_text(flip_netlist(args.netlist.read_text()))
    value, flipped = flip_rtl(args.rtl, args.out / "rtl")
    print(f"flip_revision: {BITS} bits moved in {netlist}, REVISION 8'h{value:02X} to 8'h{flipped:02X} in {args.out / 'rtl'}")


if __name__ == "__main__":
    main()
