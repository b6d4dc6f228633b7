#!/usr/bin/env python3
import argparse
import re

from common import cannot_run, figure, need, openroad, tagged, verdict, work_dir, ROOT

LAYER = "Metal3"
PAIRS = [("strm_in_", "strm_out_"), ("ring_in_", "ring_out_")]
# coordinates are compared on the 5 nm manufacturing grid
GRID = 0.005


def read_lef(path, macro):
    """Die rectangle and pin shapes of one macro of a LEF abstract."""
    words = re.sub(r"#.*", "", path.read_text()).replace(";", " ; ").split()
    die = None
    shapes = []
    inside = False
    pin = None
    layer = None
    position = 0
    while position < len(words):
        word = words[position]
        if word == "MACRO":
            inside = words[position + 1] == macro
            position += 2
            continue
        if not inside:
            position += 1
            continue
        if word == "SIZE":
            die = (0.0, 0.0, float(words[position + 1]), float(words[position + 3]))
        elif word == "PIN":
            pin = words[position + 1]
        elif word == "OBS":
            pin = None
        elif word == "LAYER" and pin:
            layer = words[position + 1]
        elif word == "RECT" and pin:
            if words[position + 1] == "MASK":
                position += 2
            shapes.append((pin, layer, *map(float, words[position + 1:position + 5])))
        elif word == "END" and position + 1 < len(words) and words[position + 1] == macro:
            break
        position += 1
    if die is None:
        cannot_run(f"no macro {macro} with a SIZE in {path}")
    return die, shapes


def read_odb(path):
    output = openroad(ROOT / "flow/checks/abutment.tcl", work_dir("abutment") / "pins.log", 600,
                      env={"CHECK_ODB": str(path.resolve())})
    die = tagged(output, "DIE", 4)
    if len(die) != 1:
        cannot_run("no die area in the report")
    shapes = [(name, layer, *map(float, box)) for name, layer, *box in tagged(output, "PIN", 6)]
    return tuple(map(float, die[0])), shapes


parser = argparse.ArgumentParser(description="west and east pin twins of an abutted instance")
parser.add_argument("view", help="LEF abstract or database")
parser.add_argument("--macro", default="bethel_doa")
args = parser.parse_args()

view = need(args.view)
if view.suffix == ".lef":
    die, shapes = read_lef(view, args.macro)
else:
    die, shapes = read_odb(view)
west, east = die[0], die[2]


def snap(value):
    return round(value / GRID)


pins = {}
for name, layer, x0, y0, x1, y1 in shapes:
    pins.setdefault(name, []).append((layer, x0, y0, x1, y1))

failures = []
checked = 0
for source, target in PAIRS:
    inputs = sorted(name for name in pins if name.startswith(source))
    outputs = {name for name in pins if name.startswith(target)}
    if not inputs:
        failures.append(f"no {source}* pins")
    for name in inputs:
        twin = target + name[len(source):]
        outputs.discard(twin)
        checked += 1
        if twin not in pins:
            failures.append(f"{name} has no twin {twin}")
            continue
        if len(pins[name]) != 1 or len(pins[twin]) != 1:
            failures.append(f"{name} or {twin} has more than one shape")
            continue
        layer_in, ax0, ay0, ax1, ay1 = pins[name][0]
        layer_out, bx0, by0, bx1, by1 = pins[twin][0]
        if layer_in != LAYER or layer_out != LAYER:
            failures.append(f"{name} on {layer_in}, {twin} on {layer_out}, both must be on {LAYER}")
        if snap(ax0) != snap(west):
            failures.append(f"{name} at x {ax0} is not on the west edge {west}")
        if snap(bx1) != snap(east):
            failures.append(f"{twin} ends at x {bx1}, not on the east edge {east}")
        if (snap(ay0), snap(ay1)) != (snap(by0), snap(by1)):
            failures.append(f"{name} y {ay0}-{ay1}, {twin} y {by0}-{by1}")
        if snap(ax1 - ax0) != snap(bx1 - bx0):
            failures.append(f"{name} is {ax1 - ax0:.3f} um deep, {twin} {bx1 - bx0:.3f} um")
    for name in sorted(outputs):
        failures.append(f"{name} has no twin on the west edge")

figure("pin_pairs", checked)
figure("mismatches", len(failures))
verdict(failures)
