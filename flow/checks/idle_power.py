#!/usr/bin/env python3
import argparse
import re
from concurrent.futures import ThreadPoolExecutor

from common import (by_corner, cannot_run, figure, for_corner, liberty, need, netlist_of, openroad, run, tagged,
                    verdict, work_dir, PLATFORM, ROOT, SRAM_MACROS, SRAM_VIEWS, THREADS)

IDLE_RATIO = 0.15
# a SAIF that misses many cell outputs (a wrong scope, untraced nets) leaves their activity to
# propagation, which knows nothing of the clock gates
ANNOTATED_MIN = 0.90
# the idle run starts with both resets
IDLE_FROM_NS = 1000.0

parser = argparse.ArgumentParser(description="standard-cell power of a disabled instance against full load")
parser.add_argument("odb", help="routed database")
parser.add_argument("--spef", nargs="*", help="extracted parasitics, typical=PATH or one path; "
                    "without them, placement estimates")
parser.add_argument("--netlist", help="netlist of the database; written from it when left out")
parser.add_argument("--scope", default="bethel_doa_tb/bethel_doa_tb/dut")
parser.add_argument("--saif", nargs=2, metavar=("IDLE", "WORKLOAD"),
                    help="activity of both runs, in place of the simulation")
args = parser.parse_args()

work = work_dir("idle_power")
odb = need(args.odb).resolve()
spefs = by_corner(args.spef, "--spef")
if not for_corner(spefs, "typical"):
    print("note: without extracted parasitics, wires estimated from placement")
simulator = str(work / "obj/power_sim")


def build_bench():
    netlist = need(args.netlist) if args.netlist else netlist_of(odb, "idle_power")

    # cell models from the typical Liberty; the scan clock gate's latch is not in it
    cells = work / "cells_liberty.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {PLATFORM}/lib/sg13g2_stdcell_typ_1p20V_25C.lib; "
         f"write_verilog -noattr {cells}"], work / "cells_liberty.log", 600)
    models = [cells, need(ROOT / "tests/models/sg13g2_slgcp_1.sv")]
    models += [need(SRAM_VIEWS / f"verilog/{macro}.v") for macro in SRAM_MACROS]
    models.append(need(SRAM_VIEWS / "verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    sources = [str(path) for path in models] + [str(netlist.resolve()), str(need(ROOT / "tb/bethel_doa_tb.sv")),
                                                str(need(ROOT / "tests/checks/power_main.cpp"))]
    run(["verilator", "--cc", "--exe", "--build", "--timing", "--trace-saif", "-Wno-fatal", "-Wno-lint",
         "-Wno-style", "-j", str(THREADS), "+define+FUNCTIONAL", "--timescale", "1ns/1ps",
         "--trace-underscore", "--top-module", "bethel_doa_tb", "--Mdir", str(work / "obj"), "-o", "power_sim"] + sources,
        work / "verilator.log", 5400)


def bench(test, plusargs, log):
    output = run([simulator, f"+test={test}", "+period_ns=6.944"] + plusargs, work / log, 3600, cwd=ROOT)
    passed = "BENCH PASS" in output and "BENCH FAIL" not in output
    return output, passed


def window_only(saif, opened_ns):
    """Verilator counts the time before the trace opened as low time; that time is taken out."""
    opened = round(opened_ns * 1000.0)
    text = saif.read_text()
    if "(TIMESCALE 1ps)" not in text:
        cannot_run(f"{saif} is not in ps")

    def shorten(match):
        value = int(match.group(2)) - opened
        if value < 0:
            cannot_run(f"{saif}: {match.group(1)} shorter than the time before the window")
        return f"({match.group(1)} {value})"

    text, durations = re.subn(r"\((DURATION) (\d+)\)", shorten, text)
    text, lows = re.subn(r"\((T0) (\d+)\)", shorten, text)
    if durations != 1 or lows == 0:
        cannot_run(f"{saif} has {durations} durations and {lows} nets")
    saif.write_text(text)


def bench_figure(output, name):
    match = re.search(rf"^FIGURE {name} (\d+)$", output, re.MULTILINE)
    if not match:
        cannot_run(f"the workload run printed no {name}")
    return float(match.group(1))


def power(test, saif):
    output = openroad(ROOT / "flow/checks/idle_power.tcl", work / f"power_{test}.log", 1800, env={
        "CHECK_ODB": str(odb),
        "CHECK_SPEF": for_corner(spefs, "typical"),
        "CHECK_LIBERTY": " ".join(liberty("typical")),
        "CHECK_SAIF": str(saif),
        "CHECK_SCOPE": args.scope,
    })
    groups = {}
    for line in output.splitlines():
        words = line.split()
        if words and words[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            try:
                groups[words[0]] = float(words[-2])
            except (ValueError, IndexError):
                cannot_run(f"unparsed power line: {line}")
    drivers = tagged(output, "DRIVERS", 2)
    for group in ("Sequential", "Combinational", "Clock", "Total"):
        if group not in groups:
            cannot_run(f"no {group} row in the power report of {test}")
    if len(drivers) != 1:
        cannot_run(f"no count of annotated drivers for {test}")
    pins, with_activity = map(int, drivers[0])
    fraction = with_activity / pins if pins else 0.0
    cell_power = groups["Sequential"] + groups["Combinational"] + groups["Clock"]
    return cell_power, groups.get("Macro", 0.0), fraction


results = {}
passed = {}
if args.saif:
    for test, saif in zip(("idle", "workload"), args.saif):
        results[test] = power(test, need(saif).resolve())
        passed[test] = True
else:
    build_bench()

    def traced(test, window_from, window_to):
        saif = work / f"{test}.saif"
        saif.unlink(missing_ok=True)
        output, passed[test] = bench(test, [f"+saif={saif}", f"+saif_from_ns={window_from}",
                                            f"+saif_to_ns={window_to}"], f"bench_{test}_saif.log")
        window = re.search(r"^SAIF_WINDOW (\S+) (\S+)$", output, re.MULTILINE)
        if not window or float(window.group(2)) <= float(window.group(1)) or not saif.is_file():
            cannot_run(f"no SAIF window written for {test}")
        window_only(saif, float(window.group(1)))
        return saif, float(window.group(2)) - float(window.group(1))

    # the workload window runs from the end of the table load to the last report, which a first run
    # finds, while the idle run goes alongside
    with ThreadPoolExecutor(max_workers=2) as pool:
        idle_run = pool.submit(traced, "idle", IDLE_FROM_NS, 0.0)
        first, _ = bench("workload", [], "bench_workload.log")
        start = bench_figure(first, "load_end_ns")
        end = bench_figure(first, "workload_end_ns")
        if end <= start:
            cannot_run(f"empty workload window {start} to {end} ns")
        workload_run = pool.submit(traced, "workload", start, end)
        saifs = {"idle": idle_run.result(), "workload": workload_run.result()}
    for test, (saif, length) in saifs.items():
        figure(f"{test}_window_ns", length, "{:.0f}")
        results[test] = power(test, saif)

failures = []
for test in ("workload", "idle"):
    cell_power, macro_power, fraction = results[test]
    figure(f"{test}_cell_power_mw", cell_power * 1e3, "{:.4f}")
    figure(f"{test}_macro_power_mw", macro_power * 1e3, "{:.4f}")
    figure(f"{test}_simulated_outputs_pct", 100.0 * fraction, "{:.1f}")
    if fraction < ANNOTATED_MIN:
        cannot_run(f"{test}: the SAIF annotates only {fraction:.1%} of the pins")
    if not passed[test]:
        failures.append(f"the {test} run did not pass on the netlist")
ratio = results["idle"][0] / results["workload"][0]
figure("idle_over_full_pct", 100.0 * ratio, "{:.2f}")
if ratio > IDLE_RATIO:
    failures.append(f"idle standard-cell power is {ratio:.1%} of full load, over {IDLE_RATIO:.0%}")
verdict(failures)
