import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
WORK = Path(os.environ.get("CHECKS_WORK", ROOT / "build/checks"))
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
SRAM_VIEWS = PDK / "libs.ref/sg13g2_sram"
SRAM_MACROS = [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
]
THREADS = int(os.environ.get("CHECKS_THREADS", "4"))

# the kit's SRAM Liberty has no -40 C view, so the fast corner takes its -55 C one
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typical": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}


def liberty(corner):
    cells, srams = CORNERS[corner]
    files = [PLATFORM / f"lib/sg13g2_stdcell_{cells}.lib"]
    files += [SRAM_VIEWS / f"lib/{macro}_{srams}.lib" for macro in SRAM_MACROS]
    return [str(need(path)) for path in files]


def cannot_run(message):
    print(f"FAIL cannot run: {message}")
    sys.exit(2)


def need(path):
    path = Path(path)
    if not path.is_file():
        cannot_run(f"missing file {path}")
    return path


def work_dir(check):
    folder = WORK / check
    folder.mkdir(parents=True, exist_ok=True)
    return folder


def figure(name, value, unit_format="{:.3f}"):
    text = unit_format.format(value) if isinstance(value, float) else str(value)
    print(f"FIGURE {name} {text}", flush=True)


def run(command, log, timeout, cwd=None, env=None, allowed=(0,)):
    """Runs a tool, keeps its output in log and returns it; a crash or a time-out ends the check."""
    merged = dict(os.environ)
    merged.update(env or {})
    try:
        result = subprocess.run(command, cwd=cwd, env=merged, timeout=timeout,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except subprocess.TimeoutExpired as expired:
        Path(log).write_text(expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or ""))
        cannot_run(f"{command[0]} timed out after {timeout} s, log {log}")
    except FileNotFoundError:
        cannot_run(f"tool {command[0]} not found")
    Path(log).write_text(result.stdout)
    if result.returncode not in allowed:
        tail = "\n".join(result.stdout.splitlines()[-15:])
        print(tail)
        cannot_run(f"{command[0]} exited with {result.returncode}, log {log}")
    return result.stdout


def sta(script, log, timeout, env=None):
    command = ["sta", "-no_splash", "-exit", "-threads", str(THREADS), str(script)]
    return run(command, log, timeout, env=env)


def openroad(script, log, timeout, env=None):
    command = ["openroad", "-exit", "-no_splash", "-threads", str(THREADS), str(script)]
    return run(command, log, timeout, env=env)


def tagged(output, tag, fields):
    """Lines that the Tcl side printed as 'tag field...'; any other line starting with tag is an error."""
    rows = []
    for line in output.splitlines():
        words = line.split()
        if not words or words[0] != tag:
            continue
        if len(words) != fields + 1:
            cannot_run(f"unparsed line: {line}")
        rows.append(words[1:])
    return rows


def verdict(failures):
    for failure in failures:
        print(f"miss: {failure}")
    if failures:
        print("FAIL")
        sys.exit(1)
    print("PASS")


def netlist_of(path, check):
    """The Verilog netlist itself, or one written from a database."""
    path = need(path)
    if path.suffix == ".v":
        return path
    netlist = work_dir(check) / (path.stem + ".v")
    if netlist.is_file() and netlist.stat().st_mtime > path.stat().st_mtime:
        return netlist
    script = work_dir(check) / "write_netlist.tcl"
    script.write_text(f"read_db {path.resolve()}\nwrite_verilog {netlist}\n")
    openroad(script, work_dir(check) / "write_netlist.log", 900)
    return need(netlist)


def cell_models(check):
    """The kit's cell models, with 0.1 ns on every flop and latch output.

    With the kit's zero delays, Icarus updates a flop's Q before a clock edge that arrives through
    buffers has reached the next flop, so bits are lost across the clock tree."""
    kit = PDK / "libs.ref/sg13g2_stdcell/verilog"
    text = need(kit / "sg13g2_stdcell.v").read_text()
    delayed, count = re.subn(r"\bbuf \((Q|Q_N), (int_fwire_IQN?)\);", r"buf #(0.1) (\1, \2);", text)
    if count < 20:
        cannot_run(f"only {count} flop outputs found in the kit's cell models")
    models = work_dir(check) / "sg13g2_stdcell_delayed.v"
    models.write_text(delayed)
    files = [need(kit / "sg13g2_udp.v"), models]
    files += [need(SRAM_VIEWS / f"verilog/{macro}.v") for macro in SRAM_MACROS]
    files.append(need(SRAM_VIEWS / "verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    return [str(path) for path in files]


def icarus(check, sources, top, plusargs, timeout):
    work = work_dir(check)
    binary = work / f"{top}.vvp"
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", top, "-o", str(binary)] + [str(s) for s in sources],
        work / f"{top}.build.log", 900)
    return run(["vvp", "-n", str(binary)] + plusargs, work / f"{top}.log", timeout)


def by_corner(values, what):
    """CORNER=PATH pairs; a bare path serves every corner."""
    table = {}
    for value in values or []:
        corner, equals, path = value.partition("=")
        if not equals:
            corner, path = "*", value
        elif corner not in CORNERS:
            cannot_run(f"{what}: unknown corner {corner}")
        table[corner] = str(need(path).resolve())
    return table


def for_corner(table, corner):
    return table.get(corner, table.get("*", ""))
