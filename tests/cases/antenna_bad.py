#!/usr/bin/env python3
# ============================================================================
# antenna_bad.py : generator of the antenna check test layout
# ============================================================================
"""Generator. Writes a GDS for scripts/antenna_gds.sh with five top cells.
Four are a sky130_fd_sc_hd__inv_1 whose input A is joined through mcon to a
met1 wire; in the fifth, antenna_inner, that inverter and its wire lie
inside a placed cell, as the gates and metal inside an SRAM do. antenna_bad,
antenna_driven_m2 and antenna_inner must fail, antenna_good and
antenna_driven_m1 must pass."""

import argparse
import os
import sys

import klayout.db as db

CELL        = "sky130_fd_sc_hd__inv_1"
LONG_WIRE   = 1000.0
SHORT_WIRE  = 10.0
DRIVEN_WIRE = 300.0
# The placed cell of antenna_inner sits on the row grid, this far right
INNER_OFFSET = 1104.0

MCON       = (67, 44)
MET1       = (68, 20)
MET1_LABEL = (68, 5)
VIA1       = (68, 44)
MET2       = (69, 20)


def box(layout, cell, layer, left, bottom, right, top):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, top))


def add_driver(layout, top, inverter, start, join):
    # Driver output
    # The driver sits 2 um beyond the far end of the wire, and its output Y
    # is brought out through mcon to a met1 pad at the height of a stub that
    # rises from the wire end.
    origin = start - 2.0
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(db.DVector(origin, 0))))
    box(layout, top, MCON, origin + 0.800, 1.700, origin + 0.970, 1.870)
    box(layout, top, MET1, origin + 0.740, 1.640, origin + 1.030, 1.930)
    box(layout, top, MET1, start, 1.125, start + 0.300, 1.930)

    if join == "met1":
        box(layout, top, MET1, origin + 0.740, 1.640, start + 0.300, 1.930)
    else:
        box(layout, top, VIA1, origin + 0.810, 1.710, origin + 0.960, 1.860)
        box(layout, top, VIA1, start + 0.075, 1.710, start + 0.225, 1.860)
        box(layout, top, MET2, origin + 0.700, 1.620, start + 0.340, 1.950)


def build_top(layout, name, inverter, length, join=None):
    top = layout.create_cell(name)
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans()))

    # Input pin tap
    # The mcon sits on the li1 pad of pin A, clear of the rails and of Y.
    box(layout, top, MCON, 0.400, 1.110, 0.570, 1.280)
    box(layout, top, MET1, 0.340, 1.050, 0.630, 1.340)

    # Antenna wire
    box(layout, top, MET1, 0.630 - length, 1.125, 0.630, 1.265)
    label = layout.layer(*MET1_LABEL)
    top.shapes(label).insert(db.DText("antenna_in", db.DTrans(db.DVector(0.485, 1.195))))

    if join:
        add_driver(layout, top, inverter, 0.630 - length, join)
    return top


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="GDS file to write")
    args = parser.parse_args()

    library = os.path.join(os.environ.get("PDK_ROOT", ""),
                           "sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds")
    if not os.path.isfile(library):
        sys.exit("antenna_bad: missing cell library %s" % library)

    source = db.Layout()
    source.read(library)
    if not source.has_cell(CELL):
        sys.exit("antenna_bad: %s not in %s" % (CELL, library))

    # Cell copy
    layout = db.Layout()
    layout.dbu = source.dbu
    inverter = layout.create_cell(CELL)
    inverter.copy_tree(source.cell(CELL))

    # Test cells
    # A driver counts only from the metal layer that joins it to the gate,
    # so the met2 join leaves the 300 um of met1 unprotected.
    build_top(layout, "antenna_bad", inverter, LONG_WIRE)
    build_top(layout, "antenna_good", inverter, SHORT_WIRE)
    build_top(layout, "antenna_driven_m1", inverter, DRIVEN_WIRE, "met1")
    build_top(layout, "antenna_driven_m2", inverter, DRIVEN_WIRE, "met2")

    # The long wire and its gate inside a placed cell, with nothing of the
    # net in the top cell itself
    block = build_top(layout, "antenna_block", inverter, LONG_WIRE)
    inner = layout.create_cell("antenna_inner")
    inner.insert(db.DCellInstArray(block.cell_index(), db.DTrans(db.DVector(INNER_OFFSET, 0.0))))
    layout.write(args.output)


if __name__ == "__main__":
    main()
