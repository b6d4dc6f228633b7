#!/usr/bin/env python3
import argparse

from common import cannot_run, cell_models, figure, icarus, netlist_of, tagged, verdict, ROOT

parser = argparse.ArgumentParser(description="no unknown control output after both resets, in Icarus")
parser.add_argument("netlist", help="synthesized or final netlist, or a database")
args = parser.parse_args()

netlist = netlist_of(args.netlist, "four_state")
sources = cell_models("four_state") + [netlist, ROOT / "tests/checks/four_state_tb.sv"]
output = icarus("four_state", sources, "four_state_tb", [], 1800)
if "DONE" not in output.split():
    cannot_run("the simulation did not finish")

# counts are cycles with an unknown bit, out of 512 after reset
outputs = tagged(output, "OUTPUT", 3)
if len(outputs) != 8:
    cannot_run("missing output lines in the simulation log")
failures = []
for kind, name, cycles in outputs:
    figure(f"unknown_cycles_{name}", int(cycles))
    if kind == "control" and int(cycles) > 0:
        failures.append(f"{name} unknown in {cycles} of 512 cycles after reset")
verdict(failures)
