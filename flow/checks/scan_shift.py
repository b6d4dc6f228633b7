#!/usr/bin/env python3
import argparse
import re

from common import cannot_run, cell_models, figure, icarus, need, netlist_of, tagged, verdict, ROOT

CHAINS = 8

parser = argparse.ArgumentParser(description="shift through every scan chain of the stitched netlist")
parser.add_argument("netlist", help="stitched netlist, or a database")
parser.add_argument("chains", help="chain report of the scan stitch (chain N CLOCK LENGTH lines)")
args = parser.parse_args()

expected = {}
for line in need(args.chains).read_text().splitlines():
    match = re.fullmatch(r"chain (\d+) (ck_core|ck_ring) (\d+)", line.strip())
    if match:
        expected[int(match.group(1))] = int(match.group(3))
    elif line.startswith("chain"):
        cannot_run(f"unparsed line in the chain report: {line}")
if sorted(expected) != list(range(CHAINS)):
    cannot_run(f"the chain report names chains {sorted(expected)}, not 0 to {CHAINS - 1}")

netlist = netlist_of(args.netlist, "scan_shift")
sources = cell_models("scan_shift") + [netlist, ROOT / "tests/checks/scan_shift_tb.sv"]
# 64 cycles beyond the longest chain leave a long enough pattern to tell lengths apart
cycles = max(expected.values()) + 128
output = icarus("scan_shift", sources, "scan_shift_tb", [f"+cycles={cycles}"], 3600)
if "DONE" not in output.split():
    cannot_run("the simulation did not finish")

measured = {int(chain): int(length) for chain, length in tagged(output, "CHAIN", 2)}
if sorted(measured) != list(range(CHAINS)):
    cannot_run("missing chain lines in the simulation log")
failures = []
for chain in range(CHAINS):
    figure(f"chain_{chain}_length", measured[chain])
    if measured[chain] == 0:
        failures.append(f"chain {chain}: the pattern never came out at scan_out[{chain}]")
    elif measured[chain] != expected[chain]:
        failures.append(f"chain {chain}: {measured[chain]} flops, the stitch reports {expected[chain]}")
figure("scan_flops", sum(measured.values()))
verdict(failures)
