#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys

KINDS = [
    ("leaf pads", re.compile(r"^clock_leaf_pad_")),
    ("branch pads", re.compile(r"^clock_.*_pad_")),
    ("sram pads", re.compile(r"^clock_sram_")),
    ("dummy loads", re.compile(r"^clkload")),
    ("tree buffers", re.compile(r"^(clkbuf_|clock_|closing_leaf_)")),
]

parser = argparse.ArgumentParser(description="clock network cells of a routed DEF by kind, with their power")
parser.add_argument("def_file")
parser.add_argument("--power", help="instances.tsv of the sign-off power check")
args = parser.parse_args()

cells = {}
in_components = False
with open(args.def_file) as def_file:
    for line in def_file:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components and line.lstrip().startswith("- "):
            name, master = line.split()[1:3]
            for kind, pattern in KINDS:
                if pattern.match(name):
                    cells[name] = (kind, master)
                    break
if not cells:
    sys.exit(f"no clock cells in {args.def_file}")

counts = collections.Counter(kind for kind, master in cells.values())
masters = collections.Counter(cells.values())
power = collections.Counter()
if args.power:
    found = 0
    with open(args.power) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if row["instance"] in cells:
                power[cells[row["instance"]][0]] += float(row["total_w"]) * 1e3
                found += 1
    if found != len(cells):
        sys.exit(f"{len(cells) - found} clock cells have no power in {args.power}")

print(f"{'kind':14} {'cells':>6} {'mW':>7}  masters")
for kind, pattern in KINDS:
    detail = ", ".join(f"{masters[(k, m)]} {m.replace('sg13g2_', '')}" for k, m in sorted(masters) if k == kind)
    print(f"{kind:14} {counts[kind]:6d} {power[kind]:7.2f}  {detail}")
print(f"{'total':14} {sum(counts.values()):6d} {sum(power.values()):7.2f}")
