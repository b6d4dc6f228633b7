#!/usr/bin/env python3
import argparse
import re
import shutil
import time

from common import cannot_run, figure, need, openroad, run, tagged, verdict, work_dir, PDK, SRAM_MACROS, SRAM_VIEWS, THREADS

COPIES = 4
PAIRS = [("strm_in_", "strm_out_"), ("ring_in_", "ring_out_")]
SUPPLIES = ("VDD", "VSS")

parser = argparse.ArgumentParser(description="the kit's DRC and LVS on four instances abutted west to east")
parser.add_argument("gds")
parser.add_argument("--cell", default="bethel_doa")
parser.add_argument("--cdl", help="schematic of one instance; written from --odb when left out")
parser.add_argument("--odb", help="database of the instance, for its schematic")
parser.add_argument("--pitch", type=float, help="instance pitch in um; default the die width of --odb, "
                    "else the width of the placement boundary")
parser.add_argument("--no-density", action="store_true", help="leave out density rules, for small test layouts")
parser.add_argument("--seams", type=float, help="run the DRC on windows this many um either side of each seam "
                    "instead of the whole array, density rules left out")
parser.add_argument("--only", choices=["drc", "lvs"], help="run one of the two decks")
parser.add_argument("--lvs", choices=["magic", "klayout"], default="magic",
                    help="LVS by Magic extraction and a netgen comparison, or by the kit's KLayout deck")
parser.add_argument("--timeout", type=float, default=2.0, help="limit in hours for each tool run of the LVS")
args = parser.parse_args()

try:
    import klayout.db as kdb
    import klayout.rdb as rdb
except ImportError:
    cannot_run("no klayout module in this Python")

work = work_dir("array_decks")
array = f"{args.cell}_array"


def elapsed(step, started):
    figure(f"{step}_seconds", round(time.monotonic() - started))


# die width and schematic of one instance
die_width = None
block_cdl = need(args.cdl) if args.cdl else work / f"{args.cell}.cdl"
masters = [str(need(PDK / "libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl"))]
masters += [str(need(SRAM_VIEWS / f"cdl/{macro}.cdl")) for macro in SRAM_MACROS]
if args.odb:
    script = work / "instance.tcl"
    lines = [f"read_db {need(args.odb).resolve()}",
             'puts "DIE [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]"']
    if not args.cdl:
        lines.append(f"write_cdl -masters {{{' '.join(masters)}}} {block_cdl}")
    script.write_text("\n".join(lines) + "\n")
    started = time.monotonic()
    die = tagged(openroad(script, work / "instance.log", 900), "DIE", 1)
    elapsed("instance", started)
    if len(die) != 1:
        cannot_run("no die width in the database")
    die_width = float(die[0][0])
elif not args.cdl:
    cannot_run("give --cdl or --odb for the schematic")

# assemble
layout = kdb.Layout()
layout.read(str(need(args.gds)))
block = layout.cell(args.cell)
if block is None:
    cannot_run(f"no cell {args.cell} in {args.gds}")
pitch = args.pitch or die_width
if not pitch:
    boundary = kdb.Box()
    for datatype in (4, 0):
        index = layout.find_layer(189, datatype)
        if index is not None and boundary.empty():
            boundary = block.bbox_per_layer(index)
    if boundary.empty():
        boundary = block.bbox()
        print("note: no placement boundary (189/4), the pitch is the cell's extent")
    pitch = boundary.width() * layout.dbu
figure("pitch_um", pitch)
top = layout.create_cell(array)
for copy in range(COPIES):
    top.insert(kdb.DCellInstArray(block.cell_index(), kdb.DTrans(copy * pitch, 0.0)))
array_gds = work / f"{array}.gds"
layout.write(str(array_gds), kdb.SaveLayoutOptions())

# seam windows
# every instance is checked whole by the sign-off DRC, so the array adds only what lies near a seam
drc_gds, drc_top = array_gds, array
if args.seams:
    extent = top.dbbox()
    windows = [kdb.DBox(copy * pitch - args.seams, extent.bottom, copy * pitch + args.seams, extent.top).to_itype(layout.dbu)
               for copy in range(1, COPIES)]
    seams = layout.create_cell(f"{array}_seams")
    for clipped in layout.multi_clip(top.cell_index(), windows):
        seams.insert(kdb.CellInstArray(clipped, kdb.Trans()))
    drc_top = seams.name
    drc_gds = work / f"{drc_top}.gds"
    options = kdb.SaveLayoutOptions()
    options.add_cell(seams.cell_index())
    layout.write(str(drc_gds), options)
    figure("seam_window_um", args.seams)
    print(f"note: DRC on {COPIES - 1} windows of {2 * args.seams:.0f} um across the seams, density rules left out")

# supply pins of the array
# no supply shape of the block reaches its west or east edge, and the chip's grid joins the instances' supplies;
# a pin label at the top over each instance's own supply label stands for that grid and joins them by name
supply_labels = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    for shape in block.shapes(index).each(kdb.Shapes.STexts):
        if shape.text_string in SUPPLIES:
            supply_labels.setdefault(shape.text_string, (info.layer, shape.text))
for name, (number, label) in sorted(supply_labels.items()):
    for copy in range(COPIES):
        placed = label.transformed(kdb.Trans(round(copy * pitch / layout.dbu), 0))
        top.shapes(layout.layer(number, 2)).insert(placed)
figure("supply_pins", len(supply_labels))
lvs_gds = work / f"{array}_pins.gds"
options = kdb.SaveLayoutOptions()
options.add_cell(top.cell_index())
layout.write(str(lvs_gds), options)

# schematic: each instance's outputs drive the next one's inputs, the supplies are shared and all other pins
# stay apart
text = need(block_cdl).read_text()
header = re.search(rf"^\.SUBCKT\s+{re.escape(args.cell)}\b(.*?)(?=^[^+])", text, re.MULTILINE | re.DOTALL | re.IGNORECASE)
if not header:
    cannot_run(f"no .SUBCKT {args.cell} in {block_cdl}")
ports = header.group(1).replace("\n+", " ").split()


def net(copy, port):
    if port in SUPPLIES:
        return port
    for source, target in PAIRS:
        if port.startswith(source) and copy > 0:
            return f"i{copy - 1}_{target}{port[len(source):]}"
    return f"i{copy}_{port}"


def subcircuits(path):
    found = re.findall(r"^\.SUBCKT\s.*?^\.ENDS\b.*?$", need(path).read_text(), re.MULTILINE | re.DOTALL | re.IGNORECASE)
    return {block_text.split()[1].upper(): block_text for block_text in found}


# cell definitions
# magic writes the kit's transistors as subcircuit calls, as does the kit's SPICE cell library but not its CDL,
# and it reads the SRAMs from their LEF views, so they stay black boxes in both netlists (with the global marks
# of their supply pins dropped, as magic drops them)
definitions = {}
if args.lvs == "magic":
    cdl_cells = subcircuits(masters[0])
    for name, definition in subcircuits(PDK / "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice").items():
        pins = definition.replace("\n+", " ").split("\n")[0].split()[2:]
        if name not in cdl_cells or cdl_cells[name].replace("\n+", " ").split("\n")[0].split()[2:] != pins:
            cannot_run(f"the pins of {name} differ between the kit's CDL and SPICE cell libraries")
        definitions[name] = definition
    for master in masters[1:]:
        for name, definition in subcircuits(master).items():
            if name in (macro.upper() for macro in SRAM_MACROS):
                pins = definition.replace("\n+", " ").split("\n")[0].split()[2:]
                pins = [pin.replace("<", "[").replace(">", "]").rstrip("!") for pin in pins]
                definitions[name] = f".SUBCKT {definition.split()[1]} {' '.join(pins)}\n.ENDS"
else:
    # the SRAMs' netlists share their leaf cells, which may be defined once only
    for master in masters:
        for name, definition in subcircuits(master).items():
            definitions.setdefault(name, definition)
supplies = [port for port in SUPPLIES if port in ports]
lines = list(definitions.values()) + [text.rstrip(), "", f".SUBCKT {array} {' '.join(supplies)}"]
for copy in range(COPIES):
    lines.append(f"X{copy} {' '.join(net(copy, port) for port in ports)} {args.cell}")
lines += [".ENDS", ""]
array_cdl = work / f"{array}.cdl"
array_cdl.write_text("\n".join(lines))

def marker_box(value):
    for test, shape in (("is_box", "box"), ("is_polygon", "polygon"), ("is_edge", "edge"), ("is_edge_pair", "edge_pair")):
        if getattr(value, test)():
            found = getattr(value, shape)()
            return found if shape == "box" else found.bbox()
    return None


# drc
tech = PDK / "libs.tech/klayout/tech"
drc_dir = work / "drc"
shutil.rmtree(drc_dir, ignore_errors=True)
violations = {}
if args.only != "lvs":
    drc_command = ["python3", str(need(tech / "drc/run_drc.py")), f"--path={drc_gds}", f"--topcell={drc_top}",
                   f"--run_dir={drc_dir}", f"--mp={THREADS}", f"--density_thr={THREADS}", "--run_mode=deep"]
    if args.no_density or args.seams:
        drc_command.append("--no_density")
        print("note: density rules left out")
    started = time.monotonic()
    drc_output = run(drc_command, work / "drc.log", 7200, allowed=(0, 1))
    elapsed("drc", started)
    # in a seam window the cut at its outer edges makes shapes of its own, so only markers well inside
    # the window count there
    inside = (args.seams or 0) - 5.0
    clipped = 0
    reports = sorted(drc_dir.glob("*.lyrdb"))
    for report in reports:
        database = rdb.ReportDatabase("drc")
        database.load(str(report))
        for item in database.each_item():
            rule = database.category_by_id(item.category_id()).name()
            if args.seams:
                boxes = [marker_box(value) for value in item.each_value()]
                boxes = [box for box in boxes if box is not None]
                if not boxes:
                    cannot_run(f"a {rule} marker without a shape in {report}")
                centre = boxes[0].center().x
                if min(abs(centre - copy * pitch) for copy in range(1, COPIES)) > inside:
                    clipped += 1
                    continue
            violations[rule] = violations.get(rule, 0) + 1
    if args.seams:
        figure("drc_markers_at_window_edges", clipped)
    if "Passed" not in drc_output and not reports:
        cannot_run(f"the DRC neither passed nor wrote a report, log {work / 'drc.log'}")
    figure("drc_violations", sum(violations.values()))
    for rule, count in sorted(violations.items()):
        figure(f"drc_{rule}", count)
else:
    print("note: DRC left out")

# lvs
lvs_dir = work / "lvs"
shutil.rmtree(lvs_dir, ignore_errors=True)
lvs_dir.mkdir()
lvs_failure = None
limit = round(args.timeout * 3600)
if args.only == "drc":
    print("note: LVS left out")
elif args.lvs == "klayout":
    started = time.monotonic()
    lvs_output = run(["python3", str(need(tech / "lvs/run_lvs.py")), f"--layout={lvs_gds}", f"--netlist={array_cdl}",
                      f"--topcell={array}", f"--run_dir={lvs_dir}", "--run_mode=deep", "--ignore_top_ports_mismatch"],
                     work / "lvs.log", limit, allowed=(0, 1))
    elapsed("lvs", started)
    logs = "\n".join(path.read_text(errors="replace") for path in lvs_dir.rglob("*.log")) + lvs_output
    if "Netlists match" in logs and "don't match" not in logs:
        pass
    elif "don't match" in logs:
        lvs_failure = "netlists do not match"
    else:
        cannot_run(f"the LVS gave no comparison result, log {work / 'lvs.log'}")
else:
    # extraction
    # every cell is extracted once, and the top only where the instances meet
    layout_spice = lvs_dir / f"{array}.spice"
    feedback = lvs_dir / "extraction_feedback.tcl"
    extracted = lvs_dir / "ext"
    extracted.mkdir()
    body = [f"lef read {need(SRAM_VIEWS / f'lef/{macro}.lef')}" for macro in SRAM_MACROS]
    body += ["gds noduplicates true",
             "gds flatglob VIA_*",
             f"gds read {lvs_gds}",
             f"load {array}",
             f"extract path {extracted}",
             "extract no capacitance",
             "extract no coupling",
             "extract no resistance",
             "extract no length",
             "extract all",
             f"feedback save {feedback}",
             "ext2spice lvs",
             "ext2spice blackbox on",
             f"ext2spice -p {extracted} -o {layout_spice}"]
    # a failing command would leave magic waiting at its prompt
    script = lvs_dir / "extract.tcl"
    script.write_text("if {[catch {\n" + "\n".join(body) + "\n} message]} {\n  puts \"EXTRACTION FAILED $message\"\n}\nquit -noprompt\n")
    started = time.monotonic()
    output = run(["magic", "-dnull", "-noconsole", "-rcfile", str(need(PDK / "libs.tech/magic/ihp-sg13g2.magicrc")),
                  str(script)], work / "extract.log", limit)
    elapsed("extraction", started)
    failed = [line for line in output.splitlines() if line.startswith("EXTRACTION FAILED")]
    if failed:
        cannot_run(f"{failed[0]}, log {work / 'extract.log'}")
    if not layout_spice.is_file() or f".subckt {array}" not in layout_spice.read_text():
        cannot_run(f"magic wrote no netlist of {array}, log {work / 'extract.log'}")
    messages = re.findall(r'^feedback add "((?:[^"\\]|\\.)*)"', feedback.read_text() if feedback.is_file() else "", re.MULTILINE)
    figure("extraction_warnings", len(messages))
    kinds = {}
    for message in messages:
        kind = re.sub(r": \S+$", "", message.replace('\\"', '"'))
        kinds[kind] = kinds.get(kind, 0) + 1
    for kind, count in sorted(kinds.items()):
        print(f"note: magic, {count} x {kind}")

    # comparison
    # the block is never flattened, so a mismatch inside it ends in a black box rather than a flat run
    report = lvs_dir / "comparison.out"
    script = lvs_dir / "compare.tcl"
    script.write_text(f"set layout [readnet spice {layout_spice}]\n"
                      f"set schematic [readnet spice {array_cdl}]\n"
                      f'lvs "$layout {array}" "$schematic {array}" {need(PDK / "libs.tech/netgen/ihp-sg13g2_setup.tcl")} '
                      f"{report} -blackbox -noflatten={args.cell}\n"
                      "quit\n")
    started = time.monotonic()
    run(["netgen", "-batch", "source", str(script)], work / "compare.log", limit)
    elapsed("comparison", started)
    if not report.is_file():
        cannot_run(f"netgen wrote no report, log {work / 'compare.log'}")
    comparison = report.read_text(errors="replace")
    if "Final result:" not in comparison:
        cannot_run(f"no final result in {report}")
    result = [line.strip() for line in comparison[comparison.rindex("Final result:") + 13:].splitlines()]
    result = [line for line in result if line not in ("", ".")]
    outcome = result[0] if result else ""
    if outcome == "Circuits match uniquely." and len(result) == 1:
        pass
    elif re.fullmatch(r"Netlists do not match\.|Subcell\(s\) failed matching\.|Top level cell failed pin matching\.|"
                      r"Circuits match uniquely( with port errors)?\.|Circuits match with \d+ symmetr(y|ies)\.", outcome):
        lvs_failure = " ".join(result[:2])
    else:
        cannot_run(f"unparsed netgen result: {' '.join(result[:2])}")
    print(f"netgen: {' '.join(result[:2])}")
if args.only != "drc":
    figure("lvs_match", int(lvs_failure is None))

failures = [f"DRC {rule}: {count}" for rule, count in sorted(violations.items())]
if lvs_failure:
    failures.append(f"LVS: {lvs_failure} ({lvs_dir})")
verdict(failures)
