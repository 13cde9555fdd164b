"""Writes the two layouts that the antenna check's own test (tests/antenna/run.sh) judges, from the
kit's cell layouts: an sg13g2_inv_1 whose input pin carries a Metal2 wire of 600 x 0.2 um through one
Via1, 496 times the gate area on Metal2 against the limit of 200 (antenna_bad.gds), and the same with an
sg13g2_antennanp joined to the wire by its own Via1 on Metal2 (antenna_good.gds), and the inverter with a
wire of 253 um, about 210 on Metal2, over the limit and within the 220 that may stand (antenna_stand.gds).
Top cell antenna_case.
    $PYTHON_EXE tests/cases/antenna_case.py FOLDER"""
import os
import sys

import klayout.db as db

CELLS = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
METAL2 = (10, 0)
VIA1 = (19, 0)


def write(path, diode, length=600.0):
    layout = db.Layout()
    layout.read(CELLS)
    top = layout.create_cell("antenna_case")
    top.insert(db.DCellInstArray(layout.cell("sg13g2_inv_1").cell_index(), db.DTrans(0, 0)))
    # Pin A of sg13g2_inv_1 is the Metal1 box (0.31, 1.52) to (0.625, 1.85).
    top.shapes(layout.layer(*VIA1)).insert(db.DBox(0.37, 1.59, 0.56, 1.78))
    top.shapes(layout.layer(*METAL2)).insert(db.DBox(0.365, 1.585, 0.565, 1.585 + length))
    if diode:
        # Pin A of sg13g2_antennanp includes the Metal1 box (0.38, 1.13) to (0.63, 2.68); the
        # diode stands 10 um up the wire.
        top.insert(db.DCellInstArray(layout.cell("sg13g2_antennanp").cell_index(), db.DTrans(db.DVector(0, 10.0))))
        top.shapes(layout.layer(*VIA1)).insert(db.DBox(0.41, 11.8, 0.6, 11.99))
    layout.write(path)


folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
write(os.path.join(folder, "antenna_bad.gds"), False)
write(os.path.join(folder, "antenna_good.gds"), True)
write(os.path.join(folder, "antenna_stand.gds"), False, 253.0)
