#!/usr/bin/env python3
import argparse
import re

from common import cannot_run, figure, liberty, need, sta, verdict, work_dir, PLATFORM, ROOT, SRAM_MACROS, SRAM_VIEWS

PAIRS = [("strm_in_", "strm_out_"), ("ring_in_", "ring_out_")]
# antenna statements of a LEF pin, as the kit's own LEFs give them
ANTENNA_FIGURES = {"ANTENNAGATEAREA": "gate", "ANTENNADIFFAREA": "diff", "ANTENNAPARTIALMETALAREA": "metal"}
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
COVERED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
# coordinates are compared on the 5 nm manufacturing grid
GRID = 0.005


def snap(value):
    return round(value / GRID)


def read_lef(path, macro):
    """Size, pins and obstructions of one macro of a LEF abstract."""
    words = re.sub(r"#.*", "", path.read_text()).replace(";", " ; ").split()
    size = None
    pins = {}
    obstructions = {}
    inside = False
    pin = None
    in_obs = False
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
            size = (float(words[position + 1]), float(words[position + 3]))
        elif word == "PIN":
            pin = words[position + 1]
            pins[pin] = {"use": "SIGNAL", "direction": None, "shapes": [], "gate": None, "diff": None, "metal": {}}
            in_obs = False
        elif word == "USE" and pin:
            pins[pin]["use"] = words[position + 1]
        elif word == "DIRECTION" and pin:
            pins[pin]["direction"] = words[position + 1]
        elif word in ANTENNA_FIGURES and pin:
            value = words[position + 1]
            try:
                area = float(value)
            except ValueError:
                cannot_run(f"unparsed {word} of pin {pin} in {path}: {value}")
            if word == "ANTENNAPARTIALMETALAREA":
                if words[position + 2] != "LAYER":
                    cannot_run(f"{word} of pin {pin} in {path} names no layer")
                metal_layer = words[position + 3]
                pins[pin]["metal"][metal_layer] = pins[pin]["metal"].get(metal_layer, 0.0) + area
                position += 4
                continue
            pins[pin][ANTENNA_FIGURES[word]] = area
            position += 2
            continue
        elif word == "OBS":
            pin = None
            in_obs = True
        elif word == "LAYER" and (pin or in_obs):
            layer = words[position + 1]
        elif word == "RECT" and (pin or in_obs):
            if words[position + 1] == "MASK":
                position += 2
            try:
                box = tuple(map(float, words[position + 1:position + 5]))
            except ValueError:
                cannot_run(f"unparsed RECT in {path}: {' '.join(words[position:position + 6])}")
            if in_obs:
                obstructions.setdefault(layer, []).append(box)
            else:
                pins[pin]["shapes"].append((layer, *box))
        elif word == "END" and position + 1 < len(words):
            if words[position + 1] == macro:
                break
            if words[position + 1] == pin:
                pin = None
        position += 1
    if size is None:
        cannot_run(f"no macro {macro} with a SIZE in {path}")
    if not pins:
        cannot_run(f"no pins in macro {macro} of {path}")
    return size, pins, obstructions


def read_core(path):
    """Bounding box of the placement rows of a DEF, in um."""
    scale = None
    rows = []
    with path.open() as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "ROW":
                if scale is None or len(words) < 11 or words[6] != "DO":
                    cannot_run(f"unparsed row in {path}: {line.strip()}")
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                rows.append((x / scale, y / scale, (x + count * step) / scale))
            elif words[0] in ("COMPONENTS", "NETS"):
                break
    levels = sorted({row[1] for row in rows})
    if len(levels) < 2:
        cannot_run(f"no placement rows in {path}")
    height = min(b - a for a, b in zip(levels, levels[1:]))
    return min(r[0] for r in rows), levels[0], max(r[2] for r in rows), levels[-1] + height


def expand_names(cell):
    """Pin names of a table cell: 'a, b', 'x[0] to x[63]' or 'a[0], b[0] to a[7], b[7]'."""
    first, to, last = cell.partition(" to ")
    names = [name.strip() for name in first.split(",")]
    if not to:
        return names
    ends = [name.strip() for name in last.split(",")]
    pattern = re.compile(r"^(\w+)\[(\d+)\]$")
    starts = [pattern.match(name) for name in names]
    stops = [pattern.match(name) for name in ends]
    if not all(starts) or not all(stops) or [m.group(1) for m in starts] != [m.group(1) for m in stops]:
        cannot_run(f"unparsed pin range in the integration notes: {cell}")
    low, high = int(starts[0].group(2)), int(stops[0].group(2))
    return [f"{m.group(1)}[{i}]" for i in range(low, high + 1) for m in starts]


def list_tables(text):
    """Rows of every list-table of a reStructuredText document, as lists of cell texts."""
    tables = []
    rows = None
    for line in text.splitlines():
        if line.startswith(".. list-table::"):
            rows = []
            tables.append(rows)
        elif rows is not None and re.match(r"^\s+\* - ", line):
            rows.append([line.split("* - ", 1)[1].strip()])
        elif rows is not None and rows and re.match(r"^\s+- ", line):
            rows[-1].append(line.split("- ", 1)[1].strip())
        elif rows is not None and rows and line.strip() and not line.startswith(" "):
            rows = None
    return tables


def documented_pins(path):
    """Pin centres stated by the integration notes: {pin: (edge, layer, offset)}."""
    expected = {}
    for rows in list_tables(path.read_text()):
        header = rows[0] if rows else []
        if len(header) == 3 and header[0].startswith("south pins"):
            layer = header[2].split()[-1]
            for names, bits, offsets in rows[1:]:
                pins = expand_names(names)
                numbers = re.match(r"([0-9.]+)(?:\s*(?:to|,)\s*([0-9.]+))?", offsets)
                if not numbers or len(pins) != int(bits):
                    cannot_run(f"unparsed south pin row in {path}: {names} | {bits} | {offsets}")
                first = float(numbers.group(1))
                last = float(numbers.group(2) or first)
                pitch = (last - first) / (len(pins) - 1) if len(pins) > 1 else 0.0
                for i, pin in enumerate(pins):
                    expected[pin] = ("south", layer, first + i * pitch)
        elif len(header) == 5 and header[0] == "west pin":
            for west, east, bits, layer, offsets in rows[1:]:
                width = int(bits)
                if width == 1:
                    expected[west] = ("west", layer, float(offsets))
                    continue
                span = re.match(r"([0-9.]+) for bit (\d+) to ([0-9.]+) for bit (\d+)$", offsets)
                if not span or {int(span.group(2)), int(span.group(4))} != {0, width - 1}:
                    cannot_run(f"unparsed west pin row in {path}: {west} | {bits} | {offsets}")
                at = {int(span.group(2)): float(span.group(1)), int(span.group(4)): float(span.group(3))}
                pitch = (at[width - 1] - at[0]) / (width - 1)
                for bit in range(width):
                    expected[f"{west}[{bit}]"] = ("west", layer, at[0] + bit * pitch)
    if not any(edge == "south" for edge, _, _ in expected.values()):
        cannot_run(f"no south pin table in {path}")
    if not any(edge == "west" for edge, _, _ in expected.values()):
        cannot_run(f"no west pin table in {path}")
    return expected


def gds_layers(map_file):
    """Pin and label layers of the kit's layer map: {layer: ((number, type), (number, type))}."""
    pin_layers = {}
    label_layers = {}
    boundary = None
    for line in map_file.read_text().splitlines():
        words = line.split()
        if len(words) != 4 or line.startswith("#"):
            continue
        name, purposes, number, datatype = words[0], words[1].split(","), int(words[2]), int(words[3])
        if name == "NAME" and purposes[0].endswith("/PIN"):
            label_layers[purposes[0].split("/")[0]] = (number, datatype)
        elif purposes == ["PIN", "LEFPIN"]:
            pin_layers[name] = (number, datatype)
        elif name == "DIEAREA":
            boundary = (number, datatype)
    if not pin_layers or not label_layers or boundary is None:
        cannot_run(f"no pin, label or boundary layers in {map_file}")
    return {layer: (pin_layers[layer], label_layers[layer]) for layer in pin_layers if layer in label_layers}, boundary


def check_layout(gds, macro, size, pins, failures):
    try:
        import klayout.db as kdb
    except ImportError:
        cannot_run("no klayout module in this Python; use $PYTHON_EXE")
    layers, boundary_layer = gds_layers(need(PLATFORM / "sg13g2.map"))
    layout = kdb.Layout()
    layout.read(str(gds))
    top = layout.cell(macro)
    if top is None:
        cannot_run(f"no cell {macro} in {gds}")
    dbu = layout.dbu

    def to_dbu(value):
        return int(round(value / dbu))

    boundary = layout.find_layer(*boundary_layer)
    outline = kdb.Region(top.shapes(boundary)) if boundary is not None else kdb.Region()
    if outline.bbox() != kdb.Box(0, 0, to_dbu(size[0]), to_dbu(size[1])):
        failures.append(f"GDS outline {outline.bbox()} differs from the LEF size {size[0]} x {size[1]}")

    pin_boxes = {}
    labels = {}
    for layer, (pin_layer, label_layer) in layers.items():
        index = layout.find_layer(*pin_layer)
        if index is not None:
            boxes = [s.bbox() for s in top.shapes(index).each()
                     if s.is_box() or (s.is_polygon() and s.polygon.is_box())]
            pin_boxes[layer] = {(b.left, b.bottom, b.right, b.top) for b in boxes}
        index = layout.find_layer(*label_layer)
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    labels.setdefault(shape.text.string, []).append((layer, shape.text.x, shape.text.y))

    shapes = 0
    for name, pin in sorted(pins.items()):
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            shapes += 1
            box = (to_dbu(x0), to_dbu(y0), to_dbu(x1), to_dbu(y1))
            if layer not in layers:
                failures.append(f"{name} on {layer}, which has no pin layer in the kit's map")
            elif box not in pin_boxes.get(layer, set()):
                failures.append(f"{name} has no GDS pin shape on {layer} at {x0} {y0} {x1} {y1}")
        placed = [(layer, x, y) for layer, x, y in labels.get(name, [])
                  if any(shape[0] == layer and to_dbu(shape[1]) <= x <= to_dbu(shape[3])
                         and to_dbu(shape[2]) <= y <= to_dbu(shape[4]) for shape in pin["shapes"])]
        if not placed:
            failures.append(f"{name} has no GDS label on one of its shapes")
    for name in sorted(set(labels) - set(pins)):
        failures.append(f"GDS label {name} names no LEF pin")
    figure("gds_pin_shapes", shapes)
    figure("gds_labels", sum(len(found) for found in labels.values()))


def check_pins(size, pins, expected, failures):
    width, height = size
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    pairs = 0
    for source, target in PAIRS:
        for name in sorted(n for n in signals if n.startswith(source)):
            twin = target + name[len(source):]
            pairs += 1
            if twin not in signals:
                failures.append(f"{name} has no twin {twin}")
                continue
            if len(signals[name]["shapes"]) != 1 or len(signals[twin]["shapes"]) != 1:
                failures.append(f"{name} or {twin} has more than one shape")
                continue
            layer_in, ax0, ay0, ax1, ay1 = signals[name]["shapes"][0]
            layer_out, bx0, by0, bx1, by1 = signals[twin]["shapes"][0]
            if layer_in != layer_out:
                failures.append(f"{name} on {layer_in}, {twin} on {layer_out}")
            if snap(ax0) != 0 or snap(bx1) != snap(width):
                failures.append(f"{name} or {twin} is not on its edge")
            if (snap(ay0), snap(ay1)) != (snap(by0), snap(by1)) or snap(ax1 - ax0) != snap(bx1 - bx0):
                failures.append(f"{name} at y {ay0}-{ay1}, {twin} at y {by0}-{by1}")
        for name in sorted(n for n in signals if n.startswith(target)):
            if source + name[len(target):] not in signals:
                failures.append(f"{name} has no twin on the west edge")
    figure("pin_pairs", pairs)

    documented = 0
    for name, pin in sorted(signals.items()):
        if any(name.startswith(target) for _, target in PAIRS):
            continue
        if name not in expected:
            failures.append(f"{name} is not in the integration notes")
            continue
        documented += 1
        edge, layer, offset = expected[name]
        if len(pin["shapes"]) != 1:
            failures.append(f"{name} has {len(pin['shapes'])} shapes")
            continue
        shape_layer, x0, y0, x1, y1 = pin["shapes"][0]
        centre = (x0 + x1) / 2 if edge == "south" else (y0 + y1) / 2
        touching = snap(y0) == 0 if edge == "south" else snap(x0) == 0
        if shape_layer != layer:
            failures.append(f"{name} on {shape_layer}, the integration notes say {layer}")
        if not touching:
            failures.append(f"{name} does not reach the {edge} edge")
        if snap(centre) != snap(offset):
            failures.append(f"{name} centred at {centre:.3f}, the integration notes say {offset:.3f}")
    for name in sorted(set(expected) - set(signals)):
        failures.append(f"{name} of the integration notes is not a LEF pin")
    figure("documented_pins", documented)


def cell_antennas(paths):
    """Largest gate and diffusion area of each (cell, pin) in the kit's LEFs."""
    table = {}
    for path in paths:
        macro = pin = None
        for line in need(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                if macro is None or pin is None:
                    cannot_run(f"antenna figure outside a macro pin in {path}: {line.strip()}")
                try:
                    area = float(words[1])
                except (IndexError, ValueError):
                    cannot_run(f"unparsed antenna figure in {path}: {line.strip()}")
                key = ANTENNA_FIGURES[words[0]]
                entry = table.setdefault((macro, pin), {"gate": 0.0, "diff": 0.0})
                entry[key] = max(entry[key], area)
    if not table:
        cannot_run("no antenna figures in the kit's LEFs")
    return table


def netlist_pins(path):
    """Cell pins on each port bit of a structural netlist, with nets joined by its assigns."""
    text = re.sub(r"//.*", "", need(path).read_text())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    name = r"(\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)"
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    def canonical(net):
        net = net.strip()
        if net.startswith("\\"):
            net = net[1:]
        return re.sub(r"\s+", "", net)

    ports = []
    connections = []
    for statement in text.split(";"):
        statement = statement.strip()
        declared = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
        if declared:
            for port in declared.group(4).split(","):
                port = canonical(port)
                if declared.group(2) is None:
                    ports.append((port, declared.group(1)))
                else:
                    high, low = int(declared.group(2)), int(declared.group(3))
                    ports += [(f"{port}[{bit}]", declared.group(1)) for bit in range(min(high, low), max(high, low) + 1)]
            continue
        if re.fullmatch(r"assign\s+" + name + r"\s*=\s*\d+'[bdh][0-9a-fA-FxXzZ_]+", statement, re.S):
            continue
        assigned = re.match(r"assign\s+" + name + r"\s*=\s*" + name + r"$", statement, re.S)
        if assigned:
            left, right = root(canonical(assigned.group(1))), root(canonical(assigned.group(2)))
            parent[left] = right
            continue
        if not statement or re.match(r"(endmodule\s*)?(module|wire|reg|supply0|supply1)\b", statement) \
                or statement == "endmodule":
            continue
        instance = re.match(r"([A-Za-z_]\w*)\s+" + name + r"\s*\((.*)\)$", statement, re.S)
        if not instance:
            cannot_run(f"unparsed statement in {path}: {statement[:80]}")
        for cell_pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", instance.group(3)):
            net = net.strip()
            # a concatenation joins a bus pin's bits, the first named being the highest
            if net.startswith("{") and net.endswith("}"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                nets = [(f"{cell_pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
            else:
                nets = [(cell_pin, net)]
            for bit_pin, bit in nets:
                if not bit or re.fullmatch(r"\d+'[bdh][0-9a-fA-FxXzZ_]+", bit):
                    continue
                if not re.fullmatch(name, bit):
                    cannot_run(f"unparsed connection .{cell_pin}({bit}) in {path}")
                connections.append((instance.group(1), bit_pin, canonical(bit)))
    if not ports:
        cannot_run(f"no ports in {path}")
    by_net = {}
    for cell, cell_pin, net in connections:
        by_net.setdefault(root(net), []).append((cell, cell_pin))
    return {port: (direction, by_net.get(root(port), [])) for port, direction in ports}


def check_antennas(pins, netlist, cell_lefs, failures):
    """Antenna figures of each signal pin: present, and equal to the netlist's cell pins on its net."""
    figures = cell_antennas(cell_lefs)
    nets = netlist_pins(netlist)
    missing = []
    compared = 0
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["metal"] or (pin["direction"] == "INPUT" and pin["gate"] is None) \
                or (pin["direction"] == "OUTPUT" and pin["diff"] is None):
            missing.append(name)
            continue
        for layer in pin["metal"]:
            if layer not in ROUTING_LAYERS:
                failures.append(f"{name} has wire area on {layer}, which is no routing layer")
        if name not in nets:
            failures.append(f"{name} is not a port of the netlist")
            continue
        cell_pins = nets[name][1]
        for key, label in (("gate", "gate"), ("diff", "diffusion")):
            lef_area = pin[key] or 0.0
            netlist_area = sum(figures.get(cell_pin, {}).get(key, 0.0) for cell_pin in cell_pins)
            if abs(lef_area - netlist_area) > 0.0002 + 1e-3 * netlist_area:
                failures.append(f"{name} antenna {label} area {lef_area:.4f} um2, "
                                f"the netlist's cell pins on its net {netlist_area:.4f} um2")
        compared += 1
    if missing:
        failures.append(f"{len(missing)} signal pins without antenna figures, among them {', '.join(missing[:3])}")
    figure("antenna_pins", compared)


def check_supplies(size, pins, failures):
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    for use in ("POWER", "GROUND"):
        if not any(pin["use"] == use for pin in supplies.values()):
            failures.append(f"no supply pin of use {use}")
    for name, pin in sorted(supplies.items()):
        layers = sorted({shape[0] for shape in pin["shapes"]})
        if layers != [SUPPLY_LAYER]:
            failures.append(f"supply pin {name} on {', '.join(layers) or 'no layer'}, expected {SUPPLY_LAYER} only")
        straps = [s for s in pin["shapes"] if snap(s[2]) == 0 and snap(s[4]) == snap(size[1])]
        if not straps:
            failures.append(f"supply pin {name} has no strap over the full height")
        figure(f"straps_{name}", len(straps))


def check_obstructions(core, obstructions, failures):
    try:
        import klayout.db as kdb
    except ImportError:
        cannot_run("no klayout module in this Python; use $PYTHON_EXE")

    def box(x0, y0, x1, y1):
        return kdb.Box(snap(x0), snap(y0), snap(x1), snap(y1))

    for layer in COVERED_LAYERS:
        covered = kdb.Region()
        for rect in obstructions.get(layer, []):
            covered.insert(box(*rect))
        open_area = kdb.Region(box(*core)) - covered
        if not open_area.is_empty():
            open_um2 = open_area.area() * GRID * GRID
            failures.append(f"obstruction on {layer} leaves {open_um2:.1f} um2 of the core open, "
                            f"first at {open_area.bbox().left * GRID:.2f} {open_area.bbox().bottom * GRID:.2f}")


def sdc_commands(path):
    """Commands of a written SDC, joined across continued lines."""
    commands = []
    pending = ""
    for line in path.read_text().splitlines():
        if line.startswith("#"):
            continue
        pending += line.rstrip("\\").strip() + " " if line.endswith("\\") else line.strip()
        if not line.endswith("\\"):
            if pending:
                commands.append(pending)
            pending = ""
    return commands


def check_constraints(mode, view, source, netlist, failures):
    text = view.read_text()
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if words and words[0] in ("source", "read_sdc", "include"):
            failures.append(f"{mode}: {view.name} line {number} reads another file: {line.strip()}")
        if "[file " in line or "info script" in line or re.search(r"(^|[\s{\"])/[A-Za-z]\w*/", line) \
                or str(ROOT) in line or "constraints/" in line:
            failures.append(f"{mode}: {view.name} line {number} names a file: {line.strip()[:80]}")

    work = work_dir("views")
    written = {}
    for kind, sdc in (("view", view), ("source", source)):
        out = work / f"{mode}_{kind}.sdc"
        out.unlink(missing_ok=True)
        log = work / f"{mode}_{kind}.log"
        output = sta(ROOT / "flow/checks/views.tcl", log, 900,
                     env={"VIEW_LIBERTY": " ".join(liberty("typical")), "VIEW_NETLIST": str(netlist),
                          "VIEW_SDC": str(sdc.resolve()), "VIEW_OUT": str(out)})
        if "WRITTEN" not in output.split():
            cannot_run(f"{mode}: the {kind} constraints were not read through, log {log}")
        if kind == "view":
            for line in output.splitlines():
                if re.match(r"^(Warning|Error)\b", line):
                    failures.append(f"{mode}: reading {view.name}: {line.strip()}")
        written[kind] = sdc_commands(need(out))
        if not written[kind]:
            cannot_run(f"{mode}: no {kind} constraints written, log {log}")

    # the view counts port delays from a register clocked by the propagated tree; the source, read
    # without the tree, counts them from the clock, and every other command must be the same
    def plain(command):
        return re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", command)

    view_set = {plain(c) for c in written["view"] if not c.startswith("set_propagated_clock")}
    source_set = {plain(c) for c in written["source"]}
    missing = sorted(source_set - view_set)
    extra = sorted(view_set - source_set)
    references = {m for c in written["view"] for m in re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", c)}
    propagated = sum(c.startswith("set_propagated_clock") for c in written["view"])
    figure(f"{mode}_commands", len(written["view"]))
    figure(f"{mode}_reference_pins", len(references))
    figure(f"{mode}_propagated_clocks", propagated)
    if missing:
        failures.append(f"{mode}: {len(missing)} constraints of the source missing from the view, "
                        f"among them {missing[0][:100]}")
    if extra:
        failures.append(f"{mode}: {len(extra)} constraints of the view not in the source, among them {extra[0][:100]}")


def by_mode(values, option):
    table = {}
    for value in values:
        mode, equals, path = value.partition("=")
        if not equals:
            cannot_run(f"{option} {value}: expected MODE=PATH")
        table[mode] = need(path)
    return table


parser = argparse.ArgumentParser(description="hand-off views as the chip reads them: LEF against GDS and the "
                                 "integration notes, supply pins, obstructions, and the mode constraints")
parser.add_argument("lef")
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same layout, for its core rows")
parser.add_argument("--notes", default=str(ROOT / "doc/integration.rst"))
parser.add_argument("--netlist", required=True, help="netlist that the constraints are read on")
parser.add_argument("--sdc", nargs="+", required=True, help="MODE=PATH of each hand-off SDC")
parser.add_argument("--source", nargs="*", default=[], help="MODE=PATH of the project's SDC, "
                    "by default constraints/MODE.sdc")
parser.add_argument("--macro", default="bethel_doa")
parser.add_argument("--cell-lef", nargs="+", default=[str(PLATFORM / "lef/sg13g2_stdcell.lef")]
                    + [str(SRAM_VIEWS / f"lef/{macro}.lef") for macro in SRAM_MACROS],
                    help="LEFs with the antenna figures of the cells in the netlist")
args = parser.parse_args()

size, pins, obstructions = read_lef(need(args.lef), args.macro)
core = read_core(need(args.def_file))
expected = documented_pins(need(args.notes))
views = by_mode(args.sdc, "--sdc")
sources = by_mode(args.source, "--source")

failures = []
figure("lef_pins", len(pins))
check_pins(size, pins, expected, failures)
check_supplies(size, pins, failures)
check_obstructions(core, obstructions, failures)
check_layout(need(args.gds), args.macro, size, pins, failures)
netlist = need(args.netlist).resolve()
check_antennas(pins, netlist, args.cell_lef, failures)
for mode, view in sorted(views.items()):
    source = sources.get(mode) or need(ROOT / f"constraints/{mode}.sdc")
    check_constraints(mode, view, source, netlist, failures)
figure("mismatches", len(failures))
verdict(failures)
