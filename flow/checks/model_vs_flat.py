#!/usr/bin/env python3
import argparse
import re

from common import by_corner, cannot_run, figure, for_corner, liberty, need, netlist_of, sta, tagged, verdict, work_dir, ROOT

MARGIN_NS = 0.050


def module_ports(netlist, top):
    """Port declarations of the top module of a Verilog netlist."""
    text = netlist.read_text()
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.DOTALL)
    if not match:
        cannot_run(f"no module {top} in {netlist}")
    declarations = re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\]\s*)?([\w\\\[\]]+)\s*[;,]?\s*$",
                              match.group(1), re.MULTILINE)
    if not declarations:
        cannot_run(f"no port declarations in module {top}")
    return declarations


def wrapper(netlist, top, folder):
    """A top with the ports of the flat netlist and one instance of the model cell."""
    ports = module_ports(netlist, top)
    lines = [f"module {top}_model_top ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {(width or '').strip()} {name};" for direction, width, name in ports]
    lines.append(f"  {top} model ({', '.join(f'.{name}({name})' for _, _, name in ports)});")
    lines.append("endmodule")
    path = folder / f"{top}_model_top.v"
    path.write_text("\n".join(lines) + "\n")
    return path


def slacks(output):
    table = {}
    for name, direction, setup, hold in tagged(output, "PORT", 4):
        try:
            table[name] = (direction, float(setup), float(hold))
        except ValueError:
            cannot_run(f"unparsed slack of {name}: {setup} {hold}")
    if not table:
        cannot_run("no port slacks in the report")
    return table


parser = argparse.ArgumentParser(description="Liberty models against flat timing on every port path, by mode")
parser.add_argument("netlist", help="routed netlist of the flat block, or its database")
parser.add_argument("--models", nargs="+", required=True, help="CORNER=model.lib of the func mode, one for each corner")
parser.add_argument("--shift-models", nargs="*", help="CORNER=model.lib of the shift mode, one for each corner")
parser.add_argument("--spef", nargs="*", help="CORNER=PATH for each corner, or one for all")
parser.add_argument("--top", default="bethel_doa")
parser.add_argument("--sdc", default=str(ROOT / "constraints/func.sdc"), help="constraints of the func mode")
parser.add_argument("--shift-sdc", default=str(ROOT / "constraints/shift.sdc"), help="constraints of the shift mode")
args = parser.parse_args()

work = work_dir("model_vs_flat")
modes = [("func", by_corner(args.models, "--models"), args.sdc)]
if args.shift_models:
    modes.append(("shift", by_corner(args.shift_models, "--shift-models"), args.shift_sdc))
spefs = by_corner(args.spef, "--spef")
netlist = netlist_of(args.netlist, "model_vs_flat").resolve()
top_model = wrapper(netlist, args.top, work)

# every port is judged, the reset pins too: in func mode they are bounded by a maximum delay that
# ignores clock latency, and in shift mode they are timed as data against the clocks
failures = []
for mode, models, sdc in modes:
    for corner in ("slow", "typical", "fast"):
        model_file = for_corner(models, corner)
        if not model_file:
            cannot_run(f"no {mode} model for the {corner} corner")
        spef = for_corner(spefs, corner)
        if not spef:
            failures.append(f"{corner}: no parasitics, flat wires are ideal")
        common_env = {"CHECK_LIBERTY": " ".join(liberty(corner)), "CHECK_TOP": args.top, "CHECK_SPEF": spef,
                      "CHECK_SDC": str(need(sdc).resolve())}
        flat = slacks(sta(ROOT / "flow/checks/model_vs_flat.tcl", work / f"flat_{mode}_{corner}.log", 1800,
                          env={**common_env, "CHECK_VIEW": "flat", "CHECK_NETLIST": str(netlist)}))
        model = slacks(sta(ROOT / "flow/checks/model_vs_flat.tcl", work / f"model_{mode}_{corner}.log", 900,
                           env={**common_env, "CHECK_VIEW": "model", "CHECK_NETLIST": str(top_model),
                                "CHECK_MODEL": model_file}))
        if set(flat) != set(model):
            failures.append(f"{mode} {corner}: ports differ, {sorted(set(flat) ^ set(model))[:6]}")
        worst = 0.0
        worst_name = "-"
        compared = 0
        for name in sorted(set(flat) & set(model)):
            for index, check in ((1, "setup"), (2, "hold")):
                flat_slack, model_slack = flat[name][index], model[name][index]
                flat_timed = abs(flat_slack) < 1e20
                model_timed = abs(model_slack) < 1e20
                if flat_timed != model_timed:
                    failures.append(f"{mode} {corner}: {name} {check} is timed in only one view "
                                    f"(flat {flat_slack:.3g}, model {model_slack:.3g})")
                    continue
                if not flat_timed:
                    continue
                difference = model_slack - flat_slack
                compared += 1
                if abs(difference) > worst:
                    worst = abs(difference)
                    worst_name = f"{name} {check}"
                if abs(difference) > MARGIN_NS:
                    failures.append(f"{mode} {corner}: {name} {check} slack flat {flat_slack:.3f} "
                                    f"model {model_slack:.3f} ns")
        print(f"{mode} {corner}: {compared} port checks, worst difference {worst * 1000.0:.1f} ps at {worst_name}")
        figure(f"port_checks_{mode}_{corner}", compared)
        figure(f"model_error_{mode}_{corner}_ps", worst * 1000.0, "{:.1f}")
        if compared == 0:
            failures.append(f"{mode} {corner}: no timed port path")
verdict(failures)
