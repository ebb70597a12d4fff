import sys

import klayout.db as db

# IHP SG13G2 layers
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_cases")


def microns(value):
    return int(round(value * 1000))


def rectangle(cell, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*layer)).insert(db.Box(microns(x1), microns(y1), microns(x2), microns(y2)))


# A gate of 0.2 um2 joined on Metal2 to a square plate, with or without a diffusion joined on Metal1
def gate_with_plate(name, x_offset, plate_area, diode):
    cell = layout.create_cell(name)
    rectangle(cell, ACTIV, 0, 0, 1, 1)
    rectangle(cell, GATPOLY, 0.4, -0.5, 0.6, 1.5)
    rectangle(cell, GATPOLY, 0.2, 1.5, 0.8, 2.1)
    rectangle(cell, CONT, 0.4, 1.7, 0.56, 1.86)
    rectangle(cell, METAL1, 0.3, 1.6, 0.7, 2.0)
    rectangle(cell, VIA1, 0.41, 1.71, 0.6, 1.9)
    side = plate_area ** 0.5
    rectangle(cell, METAL2, 0.3, 1.6, 0.3 + side, 1.6 + side)
    if diode:
        rectangle(cell, ACTIV, -2.0, 1.4, -1.4, 2.0)
        rectangle(cell, CONT, -1.78, 1.62, -1.62, 1.78)
        rectangle(cell, METAL1, -1.9, 1.6, 0.7, 1.9)
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(microns(x_offset), 0)))


# CASES
gate_with_plate("gate_over_limit", 0, 60.0, False)  # ratio about 301
gate_with_plate("gate_within_allowance", 100, 42.0, False)  # about 211
gate_with_plate("gate_with_diode", 200, 60.0, True)
layout.write(sys.argv[1])
