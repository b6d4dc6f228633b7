#!/usr/bin/env python3
import argparse
import statistics

from common import by_corner, cannot_run, figure, for_corner, liberty, need, openroad, tagged, verdict, work_dir, ROOT

INSERTION_NS = 2.7
SKEW_NS = 0.6

parser = argparse.ArgumentParser(description="ck_core insertion delay and skew after the clock tree")
parser.add_argument("odb")
parser.add_argument("--spef", nargs="*", help="extracted parasitics, CORNER=PATH or one for all; "
                    "without them, placement estimates")
parser.add_argument("--sdc", default=str(ROOT / "constraints/func.sdc"))
parser.add_argument("--clock", default="ck_core")
parser.add_argument("--corners", nargs="+", choices=["slow", "typical", "fast"], default=["slow", "typical", "fast"])
args = parser.parse_args()

work = work_dir("clock_tree")
spefs = by_corner(args.spef, "--spef")
failures = []
for corner in args.corners:
    env = {
        "CHECK_ODB": str(need(args.odb).resolve()),
        "CHECK_SPEF": for_corner(spefs, corner),
        "CHECK_SDC": str(need(args.sdc).resolve()),
        "CHECK_LIBERTY": " ".join(liberty(corner)),
        "CHECK_CLOCK": args.clock,
    }
    if not env["CHECK_SPEF"]:
        print(f"note: {corner} without extracted parasitics, wires estimated from placement")
    output = openroad(ROOT / "flow/checks/clock_tree.tcl", work / f"{corner}.log", 1800, env=env)
    sinks = tagged(output, "SINK", 3)
    tree = tagged(output, "TREE", 1)
    if not sinks or len(tree) != 1:
        cannot_run(f"{corner}: no {args.clock} sinks or no tree count in the report")
    by_pin = {}
    for pin, cell, arrival in sinks:
        try:
            by_pin[pin] = float(arrival)
        except ValueError:
            cannot_run(f"{corner}: {pin} has no arrival ({arrival})")
    arrivals = list(by_pin.values())
    buffers = int(tree[0][0])
    mean = statistics.fmean(arrivals)
    latest = max(arrivals)
    skew = latest - min(arrivals)
    figure(f"clock_sinks_{corner}", len(arrivals))
    figure(f"clock_buffers_{corner}", buffers)
    figure(f"insertion_mean_{corner}_ns", mean)
    figure(f"insertion_max_{corner}_ns", latest)
    figure(f"skew_{corner}_ns", skew)
    if buffers == 0 and len(arrivals) > 8:
        failures.append(f"{corner}: no clock tree in the database")
    if latest > INSERTION_NS:
        failures.append(f"{corner}: insertion delay {latest:.3f} ns over {INSERTION_NS} ns")
    if skew > SKEW_NS:
        failures.append(f"{corner}: skew {skew:.3f} ns over {SKEW_NS} ns")
verdict(failures)
