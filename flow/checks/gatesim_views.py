#!/usr/bin/env python3
import argparse
import re

from common import cannot_run, figure, need, run, verdict, work_dir, PDK, ROOT, SRAM_MACROS, SRAM_VIEWS, THREADS

PERIOD_NS = 6.944


def verilator_cell_models(work):
    """The kit's cell models, readable by Verilator, with 0.1 ns on every flop and latch output.

    The models clock their flops from the delayed_* nets of their timing checks, which Verilator
    leaves undriven because it ignores specify blocks, so each delayed_X becomes the pin X itself.
    The delay keeps a flop's new Q from reaching the next flop before a clock edge that arrives
    through the tree has."""
    kit = PDK / "libs.ref/sg13g2_stdcell/verilog"
    text = need(kit / "sg13g2_stdcell.v").read_text()
    text, tied = re.subn(r"\bdelayed_(\w+)", r"\1", text)
    text, delayed = re.subn(r"\bbuf \((Q|Q_N), (int_fwire_IQN?)\);", r"buf #(0.1) (\1, \2);", text)
    if tied < 50 or delayed < 20:
        cannot_run(f"the kit's cell models changed: {tied} delayed nets, {delayed} flop outputs")
    models = work / "sg13g2_stdcell_verilator.v"
    models.write_text(text)
    files = [need(kit / "sg13g2_udp.v"), models]
    files += [need(SRAM_VIEWS / f"verilog/{macro}.v") for macro in SRAM_MACROS]
    files.append(need(SRAM_VIEWS / "verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    return [str(path) for path in files]


parser = argparse.ArgumentParser(description="the top-level testbench on a gate-level netlist")
parser.add_argument("netlist", help="hand-off netlist")
parser.add_argument("--tests", nargs="+", default=["idle"], help="runs of the testbench, by +test name")
parser.add_argument("--timeout", type=int, default=1800, help="seconds for each run")
args = parser.parse_args()

work = work_dir("gatesim_views")
binary = work / "obj/bethel_doa_tb"
sources = verilator_cell_models(work) + [str(need(args.netlist).resolve()), str(need(ROOT / "tb/bethel_doa_tb.sv"))]
# the netlist's model compiles in about 25 minutes at Verilator's default optimization, and in about 10 with
# -O1 on the evaluation code and -O0 on the rest, at about the same simulation speed
run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", str(THREADS),
     "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1", "+define+FUNCTIONAL", "--timescale", "1ns/1ps",
     "--top-module", "bethel_doa_tb", "--Mdir", str(work / "obj"), "-o", "bethel_doa_tb"] + sources,
    work / "build.log", 3600)
need(binary)

failures = []
for test in args.tests:
    log = work / f"{test}.log"
    output = run([str(binary), f"+test={test}", f"+period_ns={PERIOD_NS}"], log, args.timeout, cwd=ROOT,
                 allowed=(0, 1))
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    summary = [line for line in lines if re.match(r"^\d+ checks, \d+ errors, \d+ core cycles$", line)]
    if not lines or not summary:
        cannot_run(f"test={test}: no summary line, log {log}")
    checks, errors, cycles = map(int, re.findall(r"\d+", summary[-1]))
    figure(f"{test}_checks", checks)
    figure(f"{test}_errors", errors)
    figure(f"{test}_core_cycles", cycles)
    if lines[-1] != "BENCH PASS" or "BENCH FAIL" in output or "%Error" in output:
        first = next((line for line in lines if line.startswith("ERROR")), lines[-1])
        failures.append(f"test={test}: {errors} errors in {checks} checks, first {first}")
verdict(failures)
