#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

# units by instance path
# the first pattern that matches a named instance or port decides, so sub-units come before their unit
UNITS = [
    ("pass-through", [r"u_passthru\.", r"strm_out_"]),
    ("core control", [r"u_control\.", r"u_core_reset\."]),
    ("snapshot buffer", [r"u_buffer\."]),
    ("beam MAC", [r"u_beam_mac\."]),
    ("rotator pipeline", [r"u_qr\.g_band\[\d+\]\.u_rotator\."]),
    ("QR update", [r"u_qr\."]),
    ("fit MAC", [r"u_fit\.u_mac\."]),
    ("fit divider", [r"u_fit\.u_divider\."]),
    ("fit reciprocal square root", [r"u_fit\.u_rsqrt\."]),
    ("fit", [r"u_fit\."]),
    ("report", [r"u_report\.", r"rpt_"]),
    ("ring stage", [r"u_ring\.", r"u_ring_reset\.", r"ring_out_"]),
    ("crossings", [r"u_table_receiver\.", r"u_status_sender\."]),
]
SRAMS = "SRAMs"
TIES = "tie cells"
BUFFERS = "synthesis buffers"
ROWS = [name for name, _ in UNITS] + [TIES, BUFFERS, SRAMS]
UNIT_PATTERNS = [(name, re.compile("|".join(patterns))) for name, patterns in UNITS]


def fail(message):
    print("unit sizes: " + message)
    sys.exit(1)


def unit_of(name):
    for unit, pattern in UNIT_PATTERNS:
        if pattern.match(name):
            return unit
    return None


# liberty
# only what sizing needs: area, pin directions and the kind of each cell
GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(area|direction|function|clock_gating_integrated_cell)\s*:\s*"?([^";]*?)"?\s*;')


def read_liberty(path, cells):
    with open(path) as stream:
        text = re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.S)
    stack = []
    cell = None
    pin = None
    for line in text.splitlines():
        group = GROUP.match(line)
        if group:
            kind, name = group.groups()
            if kind == "cell" and not stack[1:]:
                cell = {"area": None, "pins": {}, "functions": {}, "kind": "logic"}
                cells[name] = cell
            elif cell is not None and len(stack) == 2 and kind in ("pin", "bus"):
                pin = name
            elif cell is not None and kind in ("ff", "ff_bank"):
                cell["kind"] = "flop"
            elif cell is not None and kind == "latch" and cell["kind"] == "logic":
                cell["kind"] = "latch"
            elif cell is not None and kind == "memory":
                cell["kind"] = "sram"
            stack.append(kind)
        else:
            attribute = ATTRIBUTE.match(line)
            if attribute and cell is not None:
                key, value = attribute.groups()
                if key == "area" and len(stack) == 2:
                    cell["area"] = float(value)
                elif key == "direction" and len(stack) == 3 and pin is not None:
                    cell["pins"][pin] = value
                elif key == "function" and len(stack) == 3 and pin is not None:
                    cell["functions"][pin] = value
                elif key == "clock_gating_integrated_cell":
                    cell["kind"] = "clock gate"
            stack.extend(["{"] * (line.count("{") - (1 if group else 0)))
        for _ in range(line.count("}")):
            if stack:
                stack.pop()
            if len(stack) < 3:
                pin = None
            if len(stack) < 2:
                cell = None


def cell_role(cell):
    if cell["kind"] != "logic":
        return cell["kind"]
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    functions = [cell["functions"].get(pin, "").strip() for pin in outputs]
    if not inputs and functions in (["0"], ["1"]):
        return "tie"
    if len(inputs) == 1 and functions == inputs:
        return "buffer"
    return "logic"


# netlist
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhdo][0-9a-fA-FxzXZ_]+")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")


def read_netlist(path):
    instances = []
    ports = {}
    module = None
    current = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("(*") or stripped.startswith("wire "):
                continue
            if stripped.startswith("module "):
                if module is not None:
                    fail(f"{path}:{number}: more than one module, the netlist is not flat")
                module = stripped.split()[1].split("(")[0]
                continue
            if module is None or stripped.startswith(("/*", "//")):
                continue
            port = PORT.match(line)
            if port:
                direction, high, low, name = port.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
                continue
            if current is None:
                instance = INSTANCE.match(line)
                if instance:
                    cell, name = instance.groups()
                    current = {"cell": cell, "name": name.lstrip("\\"), "pins": {}}
                    continue
                if stripped in ("endmodule", ");"):
                    continue
                fail(f"{path}:{number}: not a cell instance: {stripped[:80]}")
            if stripped == ");":
                instances.append(current)
                current = None
                continue
            connection = CONNECTION.match(line)
            if not connection or re.search(r"\[\d+:\d+\]", connection.group(2)):
                fail(f"{path}:{number}: unread connection: {stripped[:80]}")
            pin, expression = connection.groups()
            nets = []
            for token in NET.findall(expression):
                nets.append(None if "'" in token else token.lstrip("\\"))
            current["pins"][pin] = nets
    if module is None:
        fail(f"{path}: no module")
    return module, instances, ports


def read_stat(path):
    with open(path) as stream:
        text = stream.read()
    cells = re.search(r"^\s*(\d+)\s+\S+\s+cells\s*$", text, re.M)
    area = re.search(r"Chip area for module '\\?(\w+)':\s*([\d.]+)", text)
    if not cells or not area:
        fail(f"{path}: no cell count or chip area")
    kinds = Counter()
    for count, _, kind in re.findall(r"^\s*(\d+)\s+(\S+)\s+((?:sg13g2_|RM_IHP)\w+)\s*$", text, re.M):
        kinds[kind] += int(count)
    return area.group(1), int(cells.group(1)), float(area.group(2)), kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--stat", help="the synthesis statistics beside the netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()

    stat_path = args.stat or os.path.join(os.path.dirname(args.netlist), "synth_stat.txt")
    for path in [args.netlist, stat_path] + args.liberty:
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    module, instances, ports = read_netlist(args.netlist)
    stat_module, stat_cells, stat_area, stat_kinds = read_stat(stat_path)
    if stat_module != module:
        fail(f"{stat_path} is for {stat_module}, the netlist for {module}")

    # kinds and drivers
    roles = {}
    for kind in {instance["cell"] for instance in instances}:
        if kind not in cells:
            fail(f"{kind} is in no Liberty file")
        if cells[kind]["area"] is None:
            fail(f"{kind} has no area")
        roles[kind] = cell_role(cells[kind])
    drivers = {}
    loads = defaultdict(list)
    for index, instance in enumerate(instances):
        pins = cells[instance["cell"]]["pins"]
        for pin, nets in instance["pins"].items():
            direction = pins.get(pin)
            if direction is None:
                fail(f"{instance['name']}: {instance['cell']} has no pin {pin}")
            for net in nets:
                if net is None:
                    continue
                if direction == "output":
                    drivers[net] = index
                else:
                    loads[net].append(index)

    # named instances and output ports
    # flops, clock gates and SRAMs keep their RTL paths, so they are the anchors of every unit
    anchors = {}
    for index, instance in enumerate(instances):
        if re.fullmatch(r"_\d+_", instance["name"]):
            if roles[instance["cell"]] in ("flop", "latch", "clock gate", "sram"):
                fail(f"{instance['name']} ({instance['cell']}) has no path, so its unit is unknown")
            continue
        unit = unit_of(instance["name"])
        if unit is None:
            fail(f"{instance['name']} matches no unit")
        anchors[index] = unit
    outputs = {}
    for name, direction in ports.items():
        if direction != "output":
            continue
        if name in drivers:
            unit = unit_of(name)
            if unit is None and name.startswith("scan_out"):
                unit = TIES
            if unit is None:
                fail(f"output port {name} matches no unit")
            outputs[name] = unit

    # endpoints
    # each logic cell goes with the unit of most of the registers, SRAMs, clock gates and output ports
    # that its output reaches; the reach is a bit set over these endpoints
    endpoint_bits = {}
    endpoint_units = []
    for index in sorted(anchors):
        endpoint_bits[("instance", index)] = len(endpoint_units)
        endpoint_units.append(anchors[index])
    for name in sorted(outputs):
        endpoint_bits[("port", name)] = len(endpoint_units)
        endpoint_units.append(outputs[name])
    unit_masks = defaultdict(int)
    for bit, unit in enumerate(endpoint_units):
        unit_masks[unit] |= 1 << bit

    output_pins = {}
    for index, instance in enumerate(instances):
        pins = cells[instance["cell"]]["pins"]
        output_pins[index] = [net for pin, nets in instance["pins"].items() if pins[pin] == "output" for net in nets if net]

    reach = {}

    def reach_of(start):
        stack = [(start, False)]
        while stack:
            index, expanded = stack.pop()
            if index in reach:
                continue
            if not expanded:
                stack.append((index, True))
                for net in output_pins[index]:
                    for load in loads.get(net, ()):
                        if load not in anchors and load not in reach:
                            stack.append((load, False))
                continue
            bits = 0
            for net in output_pins[index]:
                if net in outputs:
                    bits |= 1 << endpoint_bits[("port", net)]
                for load in loads.get(net, ()):
                    if load in anchors:
                        bits |= 1 << endpoint_bits[("instance", load)]
                    elif load in reach:
                        bits |= reach[load]
                    else:
                        fail(f"{instances[load]['name']} lies on a combinational loop")
            reach[index] = bits
        return reach[start]

    units = {}
    tie_loads = Counter()
    for index, instance in enumerate(instances):
        role = roles[instance["cell"]]
        if role == "sram":
            units[index] = SRAMS
        elif index in anchors:
            units[index] = anchors[index]
        elif role == "tie":
            units[index] = TIES
        elif role == "buffer":
            units[index] = BUFFERS
        else:
            bits = reach_of(index)
            counts = [(bin(bits & unit_masks[unit]).count("1"), -position, unit)
                      for position, unit in enumerate(name for name, _ in UNITS)]
            best = max(counts)
            if best[0] == 0:
                fail(f"{instance['name']} ({instance['cell']}) reaches no register, SRAM or output port")
            units[index] = best[2]

    # loads of the tie nets
    # the floorplan gives each of them a tie cell of its own
    for index, instance in enumerate(instances):
        if roles[instance["cell"]] != "tie":
            continue
        nets = list(output_pins[index])
        while nets:
            net = nets.pop()
            if net in outputs:
                tie_loads[outputs[net]] += 1
            for load in loads.get(net, ()):
                if units[load] == BUFFERS:
                    nets.extend(output_pins[load])
                else:
                    tie_loads[units[load]] += 1

    # sums by row
    rows = {row: Counter() for row in ROWS}
    kinds = Counter()
    for index, instance in enumerate(instances):
        cell = cells[instance["cell"]]
        row = rows[units[index]]
        row["cells"] += 1
        row["area"] += cell["area"]
        kinds[instance["cell"]] += 1
        role = roles[instance["cell"]]
        if role == "flop":
            row["flops"] += 1
            pins = instance["pins"]
            reset = [net for pin, nets in pins.items() if pin.startswith("RESET") for net in nets]
            if reset and all(drivers.get(net) is not None and roles[instances[drivers[net]]["cell"]] == "tie" for net in reset):
                row["no reset"] += 1
        elif role == "clock gate":
            row["gates"] += 1
    for unit, count in tie_loads.items():
        rows[unit]["tie loads"] += count

    # table
    def show(name, figures):
        print(f"{name:28} {figures['cells']:8d} {figures['flops']:7d} {figures['no reset']:9d} "
              f"{figures['gates']:6d} {figures['tie loads']:6d} {figures['area']:12.1f}")

    print(f"{'unit':28} {'cells':>8} {'flops':>7} {'no reset':>9} {'gates':>6} {'ties':>6} {'area um2':>12}")
    logic = Counter()
    for name, _ in UNITS:
        show(name, rows[name])
        logic.update(rows[name])
    show("units", logic)
    total = Counter(logic)
    for name in (TIES, BUFFERS, SRAMS):
        show(name, rows[name])
        total.update(rows[name])
    show("total", total)
    reached = [index for index in reach if roles[instances[index]["cell"]] == "logic"]
    shared = [index for index in reached if sum(1 for name, _ in UNITS if reach[index] & unit_masks[name]) > 1]
    print(f"logic cells counted by reach: {len(reached)}, {len(shared)} of them reaching more than one unit")

    # against the netlist's own statistics
    errors = []
    if total["cells"] != stat_cells or total["cells"] != len(instances):
        errors.append(f"{total['cells']} cells counted, {stat_cells} in {stat_path}")
    if abs(total["area"] - stat_area) > 0.5:
        errors.append(f"{total['area']:.1f} um2 counted, {stat_area:.1f} in {stat_path}")
    for kind in sorted(set(kinds) | set(stat_kinds)):
        if kinds[kind] != stat_kinds[kind]:
            errors.append(f"{kind}: {kinds[kind]} counted, {stat_kinds[kind]} in {stat_path}")
    for error in errors:
        print("unit sizes: " + error)
    if errors:
        sys.exit(1)
    print(f"unit sizes match {stat_path}: {stat_cells} cells, {stat_area:.1f} um2")


if __name__ == "__main__":
    main()
