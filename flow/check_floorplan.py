"""Floorplan, supply and scan check of a placed bethel_doa database (openroad -python -exit flow/check_floorplan.py DB)."""

import argparse
import re
import sys

try:
    import odb
    from openroad import Design, Tech
except ImportError:
    sys.exit("check_floorplan: run under 'openroad -python', which provides odb")

UTILIZATION = 54.0
# the outline is rounded up to whole rows and sites, which moves the planned figure by less than 0.5 point
PLANNED_TOLERANCE = 0.5
# placement repair takes part of the 1.18 allowance and the clock tree and hold buffers the rest, at most
# 18% of a cell area that fills about 40% of the core, so a placed design lies up to 8 points below the target
PLACED_RANGE = (46.0, 54.0)
# once routed, the growth of the tree and repairs varies by 15 to 20% of cell area, about 2 points
FINAL_TOLERANCE = 2.0
CELL_ALLOWANCE = 1.18
EDGE_KEEPOUT = 20.0
REGISTER_BAND = 40.0
HALO = 20.0
PIN_CHANNEL = 40.0
CORRIDOR = 20.0
CHAINS = 8
SIGNAL_LAYERS = ("Metal2", "Metal5")

# (role, master pattern, instance pattern, orientation)
SRAMS = [
    ("snapshot buffer", r"256x48", r"", "R0"),
    ("beam matrix", r"256x32", r"", "R0"),
    ("working factor", r"64x64", r"^u_qr\.", "MX"),
    ("published factor", r"64x64", r"^u_fit\.", "R0"),
    ("angle table A", r"256x64", r"table_a", "R0"),
    ("angle table B", r"256x64", r"table_b", "MX"),
]

HOP_PAIRS = [("ring_in_frame", "ring_out_frame"),
             ("strm_in_valid", "strm_out_valid"),
             ("strm_in_sop", "strm_out_sop")]
HOP_PAIRS += [(f"ring_in_data[{bit}]", f"ring_out_data[{bit}]") for bit in range(8)]
HOP_PAIRS += [(f"strm_in_data[{bit}]", f"strm_out_data[{bit}]") for bit in range(96)]

BUFFER_INPUTS = ("A",)
GATE_CLOCK_INPUTS = ("CLK", "A")


class Check:
    def __init__(self):
        self.misses = []

    def expect(self, condition, message):
        if not condition:
            self.misses.append(message)
            print(f"FAIL: {message}")
        return condition


def um(block, value):
    return block.dbuToMicrons(value)


def box_rect(inst):
    box = inst.getBBox()
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def pin_box(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            return box
    return None


def find_srams(block, check):
    found = {}
    blocks = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check.expect(len(blocks) == len(SRAMS), f"{len(blocks)} SRAMs in the design, expected {len(SRAMS)}")
    for role, master, name, orientation in SRAMS:
        matches = [inst for inst in blocks
                   if re.search(master, inst.getMaster().getName()) and re.search(name, inst.getName())]
        if check.expect(len(matches) == 1, f"{role}: {len(matches)} SRAMs match, expected one"):
            found[role] = (matches[0], orientation)
    return found


def check_utilization(block, check, routed):
    core = block.getCoreArea()
    core_area = um(block, core.dx()) * um(block, core.dy())
    macro_area = 0.0
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = um(block, master.getWidth()) * um(block, master.getHeight())
        if master.isBlock():
            macro_area += area
        elif not master.isFiller():
            cell_area += area
    actual = 100.0 * (macro_area + cell_area) / core_area
    print(f"utilization {actual:.1f}%")
    if routed:
        check.expect(abs(actual - UTILIZATION) <= FINAL_TOLERANCE,
                     f"utilization {actual:.1f}% is not within {FINAL_TOLERANCE} points of {UTILIZATION}%")
    else:
        check.expect(PLACED_RANGE[0] <= actual <= PLACED_RANGE[1],
                     f"placed utilization {actual:.1f}% lies outside {PLACED_RANGE[0]} to {PLACED_RANGE[1]}%")

    synthesized = odb.dbDoubleProperty_find(block, "synthesized_cell_area")
    if check.expect(synthesized is not None, "the floorplan recorded no synthesized cell area"):
        planned = 100.0 * (macro_area + CELL_ALLOWANCE * synthesized.getValue()) / core_area
        print(f"planned utilization {planned:.1f}% with {CELL_ALLOWANCE} times the synthesized cell area")
        check.expect(abs(planned - UTILIZATION) <= PLANNED_TOLERANCE,
                     f"planned utilization {planned:.1f}% is not within {PLANNED_TOLERANCE} point of {UTILIZATION}%")

    die = block.getDieArea()
    ratio = die.dy() / die.dx()
    check.expect(abs(ratio - 1.5) < 0.01,
                 f"outline is {um(block, die.dx()):.2f} by {um(block, die.dy()):.2f} um, not 2 wide by 3 high")


def check_srams(block, check, srams):
    die = block.getDieArea()
    core = block.getCoreArea()
    for role, (inst, orientation) in srams.items():
        box = inst.getBBox()
        west = um(block, box.xMin() - die.xMin())
        east = um(block, die.xMax() - box.xMax())
        check.expect(west >= EDGE_KEEPOUT and east >= EDGE_KEEPOUT,
                     f"{role} {inst.getName()} is {min(west, east):.2f} um from the west or east edge, "
                     f"below {EDGE_KEEPOUT} um")
        check.expect(str(inst.getOrient()) == orientation,
                     f"{role} is placed {inst.getOrient()}, expected {orientation}")
        check.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                     f"{role} is not fixed ({inst.getPlacementStatus()})")

        # the pin edge (south in R0, north in MX) must face a channel, never another SRAM
        if str(inst.getOrient()) == "MX":
            front = (box.xMin(), box.yMax(), box.xMax(), box.yMax() + block.micronsToDbu(PIN_CHANNEL))
        else:
            front = (box.xMin(), box.yMin() - block.micronsToDbu(PIN_CHANNEL), box.xMax(), box.yMin())
        for other_role, (other, _) in srams.items():
            if other is not inst:
                check.expect(not overlaps(front, box_rect(other)),
                             f"pin edge of the {role} faces the {other_role} within {PIN_CHANNEL} um")

    for role in ("snapshot buffer", "beam matrix"):
        if role in srams:
            box = srams[role][0].getBBox()
            check.expect(box.yMax() == core.yMax(), f"{role} is not flush with the north edge")
    if "snapshot buffer" in srams and "beam matrix" in srams:
        check.expect(srams["snapshot buffer"][0].getBBox().xMax() < srams["beam matrix"][0].getBBox().xMin(),
                     "snapshot buffer is not west of the beam matrix")

    pairs = [("working factor", "published factor"), ("angle table B", "angle table A")]
    for upper, lower in pairs:
        if upper in srams and lower in srams:
            top = srams[upper][0].getBBox()
            bottom = srams[lower][0].getBBox()
            gap = um(block, top.yMin() - bottom.yMax())
            check.expect(0 <= gap < HALO, f"{upper} and {lower} are not back to back ({gap:.2f} um apart)")
    if "angle table A" in srams:
        band = um(block, srams["angle table A"][0].getBBox().yMin() - core.yMin()) - HALO
        check.expect(band >= REGISTER_BAND,
                     f"register band under angle table A is {band:.2f} um, below {REGISTER_BAND} um")


def check_pins(block, check):
    die = block.getDieArea()
    hop_names = set()
    for west_name, east_name in HOP_PAIRS:
        hop_names.update((west_name, east_name))
        west = block.findBTerm(west_name)
        east = block.findBTerm(east_name)
        if not check.expect(west is not None and east is not None, f"port {west_name} or {east_name} missing"):
            continue
        west_box = pin_box(west)
        east_box = pin_box(east)
        if not check.expect(west_box is not None and east_box is not None, f"{west_name} or {east_name} has no pin"):
            continue
        check.expect(west_box.xMin() == die.xMin(), f"{west_name} is not on the west edge")
        check.expect(east_box.xMax() == die.xMax(), f"{east_name} is not on the east edge")
        for name, box in ((west_name, west_box), (east_name, east_box)):
            check.expect(box.getTechLayer().getName() == "Metal3", f"{name} is on {box.getTechLayer().getName()}, not Metal3")
        check.expect(west_box.yMin() == east_box.yMin() and west_box.yMax() == east_box.yMax(),
                     f"{west_name} and {east_name} lie at different offsets "
                     f"({um(block, west_box.yMin()):.3f} and {um(block, east_box.yMin()):.3f} um)")
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND") or bterm.getName() in hop_names:
            continue
        box = pin_box(bterm)
        if check.expect(box is not None, f"{bterm.getName()} has no pin"):
            check.expect(box.yMin() == die.yMin(), f"{bterm.getName()} is not on the south edge")


def check_corridor(block, check, srams):
    clock = block.findBTerm("ck_core")
    box = pin_box(clock) if clock else None
    if not check.expect(box is not None, "ck_core has no pin"):
        return
    half = block.micronsToDbu(CORRIDOR)
    north_band = min(srams[role][0].getBBox().yMin() for role in ("snapshot buffer", "beam matrix") if role in srams)
    corridor = (box.xMin() - half, block.getDieArea().yMin(), box.xMax() + half, north_band)
    for role, (inst, _) in srams.items():
        if role not in ("snapshot buffer", "beam matrix"):
            check.expect(not overlaps(corridor, box_rect(inst)),
                         f"{role} lies in the ck_core corridor north of the pin")


def clock_port(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = None
        for term in net.getITerms():
            if term.isOutputSignal():
                driver = term
        if driver is None:
            return None
        inst = driver.getInst()
        inputs = [inst.findITerm(name) for name in GATE_CLOCK_INPUTS]
        inputs = [term for term in inputs if term is not None]
        if not inputs:
            return None
        net = inputs[0].getNet()
    return None


def is_scan_flop(inst):
    return inst.findITerm("SCD") is not None and inst.findITerm("SCE") is not None


def is_buffer(inst):
    master = inst.getMaster().getName()
    return re.match(r"sg13g2_(buf|inv|dlygate)", master) is not None


def next_stage(net, scan_out):
    """Follow a net through buffers to the next scan input, or to the chain's own scan_out."""
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getName() == scan_out:
                return "end"
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SCD" and is_scan_flop(inst):
                return inst
            if is_buffer(inst) and iterm.isInputSignal():
                for output in inst.getITerms():
                    if output.isOutputSignal():
                        pending.append(output.getNet())
    return None


def check_chains(block, check):
    on_chain = set()
    lengths = {}
    for chain in range(CHAINS):
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        scan_out = f"scan_out[{chain}]"
        if not check.expect(scan_in is not None and block.findBTerm(scan_out) is not None,
                            f"chain {chain} has no scan_in or scan_out port"):
            continue
        expected = "ck_core" if chain < 7 else "ck_ring"
        flops = []
        stage = next_stage(scan_in.getNet(), scan_out)
        while isinstance(stage, odb.dbInst):
            if stage.getName() in on_chain:
                check.expect(False, f"chain {chain} reaches {stage.getName()} a second time")
                break
            on_chain.add(stage.getName())
            flops.append(stage)
            stage = next_stage(stage.findITerm("Q").getNet(), scan_out)
        check.expect(stage == "end", f"chain {chain} breaks after {len(flops)} flops")
        check.expect(len(flops) > 0, f"chain {chain} is empty")
        clocks = {clock_port(flop.findITerm("CLK")) for flop in flops}
        check.expect(clocks <= {expected}, f"chain {chain} has flops on {sorted(str(c) for c in clocks)}, expected {expected}")
        for flop in flops:
            check.expect(not re.search(r"\.stage1\$", flop.getName()),
                         f"chain {chain} holds the synchronizer first stage {flop.getName()}")
        lengths[chain] = len(flops)
        print(f"chain {chain}: {len(flops)} flops on {expected}")

    core_lengths = [lengths[chain] for chain in range(7) if chain in lengths]
    if core_lengths:
        check.expect(max(core_lengths) - min(core_lengths) <= 1, f"ck_core chains are not balanced: {core_lengths}")
    off_chain = [inst.getName() for inst in block.getInsts() if is_scan_flop(inst) and inst.getName() not in on_chain]
    check.expect(not off_chain, f"{len(off_chain)} scan flops are on no chain, e.g. {off_chain[:3]}")
    for inst in block.getInsts():
        if re.search(r"\.stage1\$", inst.getName()) and inst.getMaster().isSequential():
            check.expect(not is_scan_flop(inst), f"synchronizer first stage {inst.getName()} is a scan flop")


def check_supplies(block, check):
    """Every supply pin of every standard cell and SRAM is on a supply net of its own kind."""
    pins = 0
    open_pins = []
    crossed = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getMTerm().getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            pins += 1
            net = iterm.getNet()
            name = f"{inst.getName()}/{iterm.getMTerm().getName()}"
            if net is None:
                open_pins.append(name)
            elif net.getSigType() != kind:
                crossed.append(f"{name} on {net.getName()}")
    print(f"supply pins: {pins}, {len(open_pins)} unconnected, {len(crossed)} on a net of the other kind")
    check.expect(pins > 0, "no supply pins in the design")
    check.expect(not open_pins, f"{len(open_pins)} supply pins are on no net, e.g. {open_pins[:3]}")
    check.expect(not crossed, f"{len(crossed)} supply pins are on a net of the other kind, e.g. {crossed[:3]}")


def check_layers(block, tech, check):
    names = []
    for level in (block.getMinRoutingLayer(), block.getMaxRoutingLayer()):
        layer = tech.findRoutingLayer(level) if level > 0 else None
        names.append(layer.getName() if layer else "unset")
    check.expect(tuple(names) == SIGNAL_LAYERS,
                 f"signal routing layers are {names[0]} to {names[1]}, expected {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}")
    allowed = {tech.findRoutingLayer(level).getName() for level in range(2, 6)}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = pin_box(bterm)
        if box is not None:
            check.expect(box.getTechLayer().getName() in allowed,
                         f"{bterm.getName()} is on {box.getTechLayer().getName()}, outside Metal2 to Metal5")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--routed", action="store_true", help="the database has its clock tree and repairs")
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.database)
    block = design.getBlock()
    check = Check()

    srams = find_srams(block, check)
    check_utilization(block, check, args.routed)
    check_srams(block, check, srams)
    check_pins(block, check)
    check_corridor(block, check, srams)
    check_chains(block, check)
    check_supplies(block, check)
    check_layers(block, design.getTech().getDB().getTech(), check)

    if check.misses:
        print(f"floorplan check FAILED: {len(check.misses)} misses in {args.database}")
        sys.exit(1)
    print(f"floorplan check passed: {args.database}")


main()
