#!/usr/bin/env python3
import argparse

from common import cannot_run, figure, need, openroad, tagged, verdict, work_dir, ROOT

# the outline is frozen at RTL freeze, so the figure moves with the tree and repair (15 to 20% of
# cell area against the 18% planned, about one point) and with later hold and ECO buffers
UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE = 2.0
# 2 wide by 3 high, within the placement grid (0.48 um sites, 3.78 um rows) over about 1.2 mm
ASPECT = 2.0 / 3.0
ASPECT_TOLERANCE = 0.01

parser = argparse.ArgumentParser(description="utilization and outline of a placed database")
parser.add_argument("odb")
args = parser.parse_args()

work = work_dir("utilization")
output = openroad(ROOT / "flow/checks/utilization.tcl", work / "utilization.log", 600,
                  env={"CHECK_ODB": str(need(args.odb).resolve())})
outline = tagged(output, "OUTLINE", 3)
area = tagged(output, "AREA", 4)
if len(outline) != 1 or len(area) != 1:
    cannot_run("no outline or area in the report")
width, height, core_area = map(float, outline[0])
cells, unplaced = int(area[0][0]), int(area[0][1])
cell_area, macro_area = float(area[0][2]), float(area[0][3])
if core_area <= 0 or height <= 0:
    cannot_run("empty core")

utilization = 100.0 * (cell_area + macro_area) / core_area
aspect = width / height
figure("die_width_um", width)
figure("die_height_um", height)
figure("aspect_width_over_height", aspect, "{:.4f}")
figure("cells", cells)
figure("cell_area_um2", cell_area, "{:.0f}")
figure("macro_area_um2", macro_area, "{:.0f}")
figure("core_area_um2", core_area, "{:.0f}")
figure("utilization_pct", utilization, "{:.2f}")

failures = []
if unplaced:
    failures.append(f"{unplaced} instances are not placed")
if cells == 0:
    failures.append("no standard cells in the database")
if abs(utilization - UTILIZATION_PCT) > UTILIZATION_TOLERANCE:
    failures.append(f"utilization {utilization:.2f}% outside {UTILIZATION_PCT} +- {UTILIZATION_TOLERANCE}")
if abs(aspect / ASPECT - 1.0) > ASPECT_TOLERANCE:
    failures.append(f"aspect {aspect:.4f} is not 2:3 within {ASPECT_TOLERANCE:.0%}")
verdict(failures)
