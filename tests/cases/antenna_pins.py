import sys

import klayout.db as db

# IHP SG13G2 layers
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)

WIDTH = 20.0
HEIGHT = 10.0

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_pins")


def microns(value):
    return int(round(value * 1000))


def rectangle(cell, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*layer)).insert(db.Box(microns(x1), microns(y1), microns(x2), microns(y2)))


# A gate of 0.2 um2 joined on Metal2 and Metal3 to an input pin on the east edge at height y, with or
# without a diffusion joined on Metal1
def gate_behind_pin(name, y, diode):
    cell = layout.create_cell(name)
    rectangle(cell, ACTIV, 0, 0, 1, 1)
    rectangle(cell, GATPOLY, 0.4, -0.5, 0.6, 1.5)
    rectangle(cell, GATPOLY, 0.2, 1.5, 0.8, 2.1)
    rectangle(cell, CONT, 0.4, 1.7, 0.56, 1.86)
    rectangle(cell, METAL1, 0.3, 1.6, 0.7, 2.0)
    rectangle(cell, VIA1, 0.41, 1.71, 0.6, 1.9)
    rectangle(cell, METAL2, 0.3, 1.6, 3.0, 2.0)
    rectangle(cell, VIA2, 2.6, 1.7, 2.79, 1.89)
    rectangle(cell, METAL3, 2.5, 1.65, WIDTH - 2.0, 1.95)
    if diode:
        rectangle(cell, ACTIV, -2.0, 1.4, -1.4, 2.0)
        rectangle(cell, CONT, -1.78, 1.62, -1.62, 1.78)
        rectangle(cell, METAL1, -1.9, 1.6, 0.7, 1.9)
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(microns(2.0), microns(y - 1.8))))


# CASES
gate_behind_pin("gate_behind_bare_pin", 3.0, False)
gate_behind_pin("gate_behind_protected_pin", 7.0, True)
layout.write(sys.argv[1])

# The LEF of the block, with both pins on Metal3 at the east edge
with open(sys.argv[2], "w") as lef:
    lef.write(f"VERSION 5.8 ;\nMACRO antenna_pins\n  CLASS BLOCK ;\n  SIZE {WIDTH} BY {HEIGHT} ;\n")
    for pin, y in (("bare", 3.0), ("protected", 7.0)):
        lef.write(f"  PIN {pin}\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER Metal3 ;\n"
                  f"        RECT {WIDTH - 0.6} {y - 0.15} {WIDTH} {y + 0.15} ;\n    END\n  END {pin}\n")
    lef.write("END antenna_pins\nEND LIBRARY\n")
