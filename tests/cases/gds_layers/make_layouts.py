#!/usr/bin/env python3
"""Tiny layouts on IHP SG13G2 layer numbers, the first and its changed copies."""

import sys

import klayout.db as db

METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
METAL2_TEXT = (10, 25)
ACTIV = (1, 0)


def build(change=None):
    layout = db.Layout()
    layout.dbu = 0.001
    layer = {key: layout.layer(*key) for key in (METAL1, VIA1, METAL2, METAL2_TEXT, ACTIV)}
    top = layout.create_cell("gds_case_top")

    via = layout.create_cell("via1_cut")
    via.shapes(layer[METAL1]).insert(db.Box(-100, -100, 100, 100))
    via.shapes(layer[VIA1]).insert(db.Box(-95, -95, 95, 95))
    via.shapes(layer[METAL2]).insert(db.Box(-100, -100, 100, 100))

    gate = layout.create_cell("gate_cell")
    gate.shapes(layer[ACTIV]).insert(db.Box(0, 0, 1000, 600))
    pin = db.Box(200, 200, 400, 800) if change == "changed_cell" else db.Box(200, 200, 400, 400)
    gate.shapes(layer[METAL1]).insert(pin)
    gate.shapes(layer[METAL1]).insert(db.Polygon([db.Point(600, 0), db.Point(900, 0), db.Point(900, 500)]))
    for column in range(3):
        top.insert(db.CellInstArray(gate.cell_index(), db.Trans(db.Vector(2000 * column, 0))))

    wire = db.Box(0, 2000, 6000, 2200)
    if change == "moved_shape":
        wire = db.Box(0, 2500, 6000, 2700)
    top.shapes(layer[METAL2]).insert(wire)
    top.shapes(layer[METAL1]).insert(db.Box(300, 300, 300 + 200, 2100))
    top.shapes(layer[METAL2_TEXT]).insert(db.Text("net_a", db.Trans(db.Vector(100, 2100))))

    for place in (db.Vector(400, 2100), db.Vector(4400, 2100)):
        if change == "moved_via" and place.x == 4400:
            place = db.Vector(4800, 2100)
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(place)))

    if change == "unnamed_layer":
        top.shapes(layout.layer(1000, 0)).insert(db.Box(0, 0, 100, 100))
    return layout


if __name__ == "__main__":
    folder = sys.argv[1]
    for change in (None, "moved_shape", "moved_via", "changed_cell", "unnamed_layer"):
        build(change).write(f"{folder}/{change or 'first'}.gds")
