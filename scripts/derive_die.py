#!/usr/bin/env python3
"""Derive the partition slab and the top die from the first synthesis.

Starting utilization is the area of all standard cells and macros at every
level over the die's core area, counted on the scan-inserted netlists, so the
plain flops of the synthesized netlists are counted at their scan twins' area.
The result is written as Tcl variables for the floorplan scripts.
"""

import argparse
import math
import re
import sys

UTILIZATION = 0.62
MAX_ASPECT = 1.3
MAX_DIE_AREA = 7.0e6

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

SCAN_TWIN = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}

PARTITION = "element_group"
WEIGHT = "RM_IHPSG13_2P_256x32_c2_bm_bist"
CORRELATION = "RM_IHPSG13_1P_256x64_c2_bm_bist"
REFERENCE = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Partition slab
PARTITION_MARGIN_X = 4.8
PARTITION_MARGIN_Y = 3.78
END_COLUMN = 60.0          # partition input and output registers, pin escape
MACRO_GAP = 70.0           # vertical routes and straps between macros of a row
BAND_LIMIT = 0.80          # cells over the logic band between the macro rows
MACRO_HALO = 8.0

# Top
TOP_MARGIN_X = 42 * SITE_WIDTH
TOP_MARGIN_Y = 6 * ROW_HEIGHT
WEST_COLUMN = 40.32
EAST_REGISTER_ZONE = 60.0
EAST_COLUMN_MIN = 100.0
CHANNEL = 6 * ROW_HEIGHT
# Vertical capacity of the east column's bus lane in wires per um: Metal2
# and Metal4 at 0.48 um, with the shares of their tracks that global routing
# leaves after its layer adjustments of 0.65 and 0.15.
BUS_WIRES_PER_UM = (0.35 + 0.85) / 0.48
STRIP_MIN = 180.0
# Share of the top's cells in the south strip, the rest being the port
# registers and distribution in the two columns, and their density there
STRIP_SHARE = 0.8
STRIP_UTILIZATION = 0.6


def liberty_areas(paths):
    areas = {}
    cell = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')
    area = re.compile(r'^\s*area\s*:\s*([0-9.eE+-]+)')
    for path in paths:
        current = None
        with open(path) as handle:
            for line in handle:
                match = cell.match(line)
                if match:
                    current = match.group(1)
                    continue
                match = area.match(line)
                if match and current and current not in areas:
                    areas[current] = float(match.group(1))
    return areas


def lef_sizes(paths):
    sizes = {}
    macro = re.compile(r'^\s*MACRO\s+(\S+)')
    size = re.compile(r'^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)')
    for path in paths:
        current = None
        with open(path) as handle:
            for line in handle:
                match = macro.match(line)
                if match:
                    current = match.group(1)
                    continue
                match = size.match(line)
                if match and current:
                    sizes[current] = (float(match.group(1)), float(match.group(2)))
                    current = None
    return sizes


KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def netlist_instances(path):
    """Master and connections of every instance in a flat structural netlist."""
    with open(path) as handle:
        text = re.sub(r'/\*.*?\*/', '', handle.read(), flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'\(\*.*?\*\)', '', text, flags=re.S)
    instances = []
    for statement in text.split(';'):
        match = re.match(r'\s*([A-Za-z_][A-Za-z0-9_$]*)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s+'
                         r'(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\((.*)\)\s*$',
                         statement, flags=re.S)
        if not match or match.group(1) in KEYWORDS:
            continue
        pins = {}
        for pin, value in re.findall(r'\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)', match.group(3)):
            pins[pin] = [net.strip() for net in value.strip("{} ").split(",") if net.strip()]
        instances.append((match.group(1), match.group(2), pins))
    return instances


def level_figures(path, areas, sizes):
    cells = buffers = 0
    cell_area = macro_area = 0.0
    macros = {}
    partitions = []
    for master, name, pins in netlist_instances(path):
        if master == PARTITION:
            partitions.append(pins)
        elif master in sizes and master.startswith("RM_"):
            width, height = sizes[master]
            macro_area += width * height
            macros[master] = macros.get(master, 0) + 1
        elif master in areas:
            cells += 1
            if master.startswith("sg13g2_buf_"):
                buffers += 1
            cell_area += areas[SCAN_TWIN.get(master, master)]
        else:
            sys.exit(f"derive_die: no area for {master} ({name})")
    return {"cells": cells, "buffers": buffers, "cell_area": cell_area,
            "macro_area": macro_area, "macros": macros, "partitions": partitions}


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    areas = liberty_areas(args.liberty)
    sizes = lef_sizes(args.lef)
    part = level_figures(args.partition_netlist, areas, sizes)
    top = level_figures(args.top_netlist, areas, sizes)
    count = len(top["partitions"])
    if count != 4:
        sys.exit(f"derive_die: the top holds {count} partitions, not 4")

    # Partition width: one macro row at each long edge, with end columns
    north = [WEIGHT, CORRELATION, WEIGHT]
    row_width = sum(sizes[m][0] for m in north) + 2 * MACRO_GAP
    partition_width = snap_up(row_width + 2 * END_COLUMN + 2 * PARTITION_MARGIN_X, 2 * SITE_WIDTH)
    macro_row = max(sizes[m][1] for m in north)

    # East column: its bus lane carries every net of the partitions' top-facing
    # pins but the streams and the clock past the lowest partition
    bus_nets = set()
    for pins in top["partitions"]:
        for pin, nets in pins.items():
            if pin.startswith(("lane_in_", "lane_out_", "clk_")):
                continue
            bus_nets.update(net for net in nets if not re.match(r"\d+'", net))
    bus_lane = snap_up(len(bus_nets) / BUS_WIRES_PER_UM, SITE_WIDTH)
    east_column = max(EAST_COLUMN_MIN, bus_lane + EAST_REGISTER_ZONE)
    east_column = snap_up(east_column, SITE_WIDTH)

    # Core: the utilization rule gives its area and the columns its width
    total_area = count * (part["cell_area"] + part["macro_area"]) + top["cell_area"] + top["macro_area"]
    core_width = WEST_COLUMN + partition_width + east_column
    die_width = core_width + 2 * TOP_MARGIN_X
    core_height = snap_up(total_area / UTILIZATION / core_width, ROW_HEIGHT)
    die_height = core_height + 2 * TOP_MARGIN_Y
    largest_height = math.floor((MAX_DIE_AREA / die_width - 2 * TOP_MARGIN_Y) / ROW_HEIGHT) * ROW_HEIGHT

    # South strip: the top memories along its north side and a logic band
    # for the top's cells outside the two columns; the partitions share what
    # is left
    strip_memory = max(sizes[m][1] for m in (WEIGHT, REFERENCE))
    strip_logic = top["cell_area"] * STRIP_SHARE / (STRIP_UTILIZATION * core_width)
    strip_height = snap_up(strip_memory + MACRO_HALO + strip_logic, ROW_HEIGHT)
    partition_height = math.floor(((core_height - strip_height) / count - CHANNEL) / ROW_HEIGHT) * ROW_HEIGHT
    strip_height = core_height - count * (partition_height + CHANNEL)
    band_height = partition_height - 2 * (macro_row + MACRO_HALO + PARTITION_MARGIN_Y)
    band_utilization = part["cell_area"] / (band_height * (partition_width - 2 * PARTITION_MARGIN_X))

    aspect = max(die_width, die_height) / min(die_width, die_height)
    die_area = die_width * die_height
    utilization = total_area / (core_width * core_height)
    area_over = total_area - UTILIZATION * core_width * largest_height

    figures = [
        ("partition cells", part["cells"]),
        ("partition buffers", part["buffers"]),
        ("partition cells without buffers", part["cells"] - part["buffers"]),
        ("partition cell area um2 (scan)", round(part["cell_area"])),
        ("partition macro area um2", round(part["macro_area"])),
        ("top cells", top["cells"]),
        ("top buffers", top["buffers"]),
        ("top cells without buffers", top["cells"] - top["buffers"]),
        ("top cell area um2 (scan)", round(top["cell_area"])),
        ("top macro area um2", round(top["macro_area"])),
        ("all cells", count * part["cells"] + top["cells"]),
        ("east column bus nets", len(bus_nets)),
        ("die um", f"{die_width:.2f} x {die_height:.2f}"),
        ("die area mm2", f"{die_area / 1e6:.3f}"),
        ("aspect ratio", f"{aspect:.3f}"),
        ("starting utilization", f"{utilization:.3f}"),
        ("partition um", f"{partition_width:.2f} x {partition_height:.2f}"),
        ("partition band utilization", f"{band_utilization:.3f}"),
        ("south strip um", f"{strip_height:.2f}"),
    ]
    for name, value in figures:
        print(f"{name:34s} {value}")

    failures = []
    if area_over > 0:
        failures.append(f"die area {die_area / 1e6:.3f} mm2 over {MAX_DIE_AREA / 1e6} mm2: at "
                        f"{UTILIZATION} the cell area must come down by {area_over / 1e6:.3f} mm2")
    if band_utilization > BAND_LIMIT:
        failures.append(f"partition band utilization {band_utilization:.3f} over {BAND_LIMIT}")
    if aspect > MAX_ASPECT:
        failures.append(f"aspect ratio {aspect:.3f} exceeds {MAX_ASPECT}")
    if strip_height < STRIP_MIN:
        failures.append(f"south strip of {strip_height:.1f} um is under {STRIP_MIN} um")
    with open(args.output, "w") as handle:
        handle.write("# generated by scripts/derive_die.py from the first synthesis; do not edit\n")
        for name, value in figures:
            handle.write(f"# {name}: {value}\n")
        values = [
            ("partition_width", partition_width),
            ("partition_height", partition_height),
            ("partition_margin_x", PARTITION_MARGIN_X),
            ("partition_margin_y", PARTITION_MARGIN_Y),
            ("partition_end_column", END_COLUMN),
            ("partition_macro_gap", MACRO_GAP),
            ("die_width", die_width),
            ("die_height", die_height),
            ("top_margin_x", TOP_MARGIN_X),
            ("top_margin_y", TOP_MARGIN_Y),
            ("west_column", WEST_COLUMN),
            ("east_column", east_column),
            ("east_bus_lane", bus_lane),
            ("channel", CHANNEL),
            ("south_strip", strip_height),
            ("starting_utilization", UTILIZATION),
        ]
        for name, value in values:
            handle.write(f"set {name} {value:.2f}\n")
    # The file is written in any case, so that layout can go on while a
    # limit is missed, and the floorplan check reports the miss.
    for failure in failures:
        print(f"derive_die: {failure}", file=sys.stderr)
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
