#!/usr/bin/env python3
import argparse
import os
from pathlib import Path

import klayout.db as kdb

# the kit's layer numbers
LAYERS = {"Metal1": 8, "Via1": 19, "Metal2": 10, "Via2": 29, "Metal3": 30}
CUT = 0.19
PAD = 0.29

parser = argparse.ArgumentParser()
parser.add_argument("case")
parser.add_argument("gds")
args = parser.parse_args()

cells = kdb.Layout()
cells.read(str(Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))

layout = kdb.Layout()
layout.dbu = 0.001
block = None
for line in Path(args.case).read_text().splitlines():
    words = line.split()
    if not words or words[0].startswith("#"):
        continue
    if words[0] == "block":
        block = layout.create_cell(words[1])
        block.shapes(layout.layer(189, 4)).insert(kdb.DBox(0, 0, float(words[2]), float(words[3])))
    elif words[0] == "place":
        master = layout.create_cell(words[1])
        master.copy_tree(cells.cell(words[1]))
        block.insert(kdb.DCellInstArray(master.cell_index(), kdb.DTrans(float(words[2]), float(words[3]))))
    elif words[0] == "wire":
        block.shapes(layout.layer(LAYERS[words[1]], 0)).insert(kdb.DBox(*map(float, words[2:6])))
    elif words[0] == "via":
        x, y = float(words[2]), float(words[3])
        number = LAYERS[words[1]]
        block.shapes(layout.layer(number, 0)).insert(kdb.DBox(x - CUT / 2, y - CUT / 2, x + CUT / 2, y + CUT / 2))
        # the metal below is the cell's own pin
        above = {19: 10, 29: 30}[number]
        block.shapes(layout.layer(above, 0)).insert(kdb.DBox(x - PAD / 2, y - PAD / 2, x + PAD / 2, y + PAD / 2))
    elif words[0] == "pin":
        box = kdb.DBox(*map(float, words[3:7]))
        number = LAYERS[words[2]]
        for datatype in (0, 2):
            block.shapes(layout.layer(number, datatype)).insert(box)
        block.shapes(layout.layer(number, 25)).insert(kdb.DText(words[1], box.center().x, box.center().y))
    else:
        raise SystemExit(f"unparsed case line: {line}")
layout.write(args.gds)
