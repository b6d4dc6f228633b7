#!/usr/bin/env python3
import argparse
from pathlib import Path

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("case")
parser.add_argument("gds")
parser.add_argument("cdl")
args = parser.parse_args()

layout = kdb.Layout()
layout.dbu = 0.001
cell = None
pins = []
for line in Path(args.case).read_text().splitlines():
    words = line.split()
    if not words or words[0].startswith("#"):
        continue
    if words[0] == "cell":
        name, width, height = words[1], float(words[2]), float(words[3])
        cell = layout.create_cell(name)
        boundary = kdb.DBox(0, 0, width, height)
        cell.shapes(layout.layer(189, 4)).insert(boundary)
    elif words[0] == "pin":
        pin = words[1]
        box = kdb.DBox(*map(float, words[2:6]))
        for datatype in (0, 2):
            cell.shapes(layout.layer(30, datatype)).insert(box)
        cell.shapes(layout.layer(30, 25)).insert(kdb.DText(pin, box.center().x, box.center().y))
        pins.append(pin)
    else:
        raise SystemExit(f"unparsed case line: {line}")
layout.write(args.gds)
Path(args.cdl).write_text(f".SUBCKT {cell.name} {' '.join(pins)}\n.ENDS\n")
