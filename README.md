# Bethel-DOA

Bethel-DOA is the direction-of-arrival tracker of the maritime satellite terminal, hardened as an arrayable macro in IHP SG13G2 at 144 MHz. It takes the 32-channel element stream on its west edge and repeats it on its east edge two cycles later, beamforms every snapshot into eight beams, folds each beamspace snapshot into an 8x8 triangular factor on a CORDIC rotator pipeline, refits a two-column signal subspace every 1,024 cycles and reports two 16-bit angles on a valid/ready port. A byte-wide register ring on its own 25 MHz clock carries configuration and table loads. Four instances abut west to east on the chip. The macro has one rotator pipeline (ROTATORS = 1, runs/r01_rotators.rst), about 71,600 synthesized logic cells and six SRAMs in a frozen outline of 1531.68 x 2298.24 um.

![routed layout of r11: SRAMs dark blue, QR update red, fit blue, beam MAC green, buffer purple, ring yellow, other cells grey, signal pins red](runs/layout_routed.png)

**Status: signed off (SIGNOFF PASS).** The design of record is run r11 (runs/r11_mend.rst), and its RTL is frozen at commit 8b5de52. Run r12 (runs/r12_rebuild.rst) rebuilt it from an empty build folder on a new machine with `make signoff`, in a fresh clone of commit bb34b45, and again in the working repository with the flow of commit e5e3d3f. Every stage gave r11's database exactly (equal DEF files, Liberty views and layout). The clean build's sign-off run (`signoff run signoff/bethel_doa.toml -j 12`) ended `SIGNOFF PASS bethel_doa: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults`, its record check finding every figure equal to r11's in runs/signoff.csv, and every own check passed after it. The second build, at e5e3d3f, passed the whole sign-off run in the working repository with lock judged as well (`SIGNOFF PASS bethel_doa: 30 passed; not applicable: frozen, rebuilt, levels, faults`), and every own check passed on it. The figures in this file come from r11 and r12, which are equal, unless a row names another run.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| ck_core setup, slow corner, 5% OCV | slack >= 0 at 6.944 ns | +0.0047 ns worst (u_fit.u_mac.loop_re[43]); typical and fast met by over 1.8 ns | sign-off slack, r11 |
| hold, every corner | slack >= 0 | +0.0447 ns worst, func and shift | sign-off slack, r11 |
| electrical rules | the kit's and the SRAMs' limits | met at every corner (r09: slew on 6 SRAM data pins) | sign-off electrical, r11 |
| clock-pin slew | <= 150 ps | met (r09: 290.8 ps on 5 pins) | sign-off clocks, r11 |
| ck_core insertion delay | <= 2.7 ns | 2.625 ns max, 2.457 mean at slow; 1.693 typical, 1.182 fast | flow/checks/clock_tree.py, r11 |
| ck_core skew | <= 0.6 ns at every corner | 0.556 slow, 0.378 typical, 0.286 fast | flow/checks/clock_tree.py, r11 |
| snapshot rate | one per 256 cycles | 256 cycles | bench test=workload (bench_snapshot_cycles) |
| report period | 1,024 cycles | 1,024 cycles | bench test=workload (bench_report_cycles) |
| stream pass-through | <= 3 cycles, equal in every instance | 2 cycles at each of four instances | bench test=workload, tests/chain |
| rotator pass | <= 20 cycles, registered ends included | 20 cycles | tests/rotator |
| outline and utilization | 2 wide by 3 high, 54% | 1531.68 x 2298.24 um (0.6665), 54.45% | flow/checks/utilization.py, r11 |
| signals on Metal2 to Metal5, grid on Metal5 and TopMetal1 | | 0 router violations, no open net; routing and grid checks pass | sign-off routing and grid, r11 |
| antennas | the kit's ratios | 0 nets over | sign-off antenna, r11 |
| static IR drop | <= 3% per rail, 2% in the macro | 0.11% (1.35 mV) on VDD from TopMetal2 crossings every 100 um | sign-off ir, r11 |
| power on the workload | | 136.4 mW, 69.3 mW of it in the clock network (typical, the bench's workload run) | sign-off power, r11 |
| idle standard-cell power | <= 15% of full load | 6.16% (7.95 of 129.09 mW, typical) | flow/checks/idle_power.py, r11 |
| Liberty models against flat timing | within 50 ps on every port path | 32.6 ps at slow, 24.0 typical, 20.4 fast | flow/checks/model_vs_flat.py, r11 |
| west and east pins | identical offsets and layers | 107 pairs, 0 mismatches | flow/checks/abutment.py, r11 |
| array of four | the kit's DRC and LVS | DRC on 120 um windows across the three seams: 0 violations (4,284 markers at the windows' cut edges set apart); LVS of the whole array by Magic and netgen: circuits match uniquely (extraction 17 minutes, comparison 2), the macro compared once with its hierarchy kept and 321 seam joins | flow/checks/array_decks.py |
| scan | 8 chains, 0 to 6 on ck_core, 7 on ck_ring | 7 x 1,327 and 277 flops, each shifts through | flow/checks/scan_shift.py, r11 |
| no unknown control output after reset | | none unknown in 512 cycles | flow/checks/four_state.py, r11 |

## Sign-off on r12

The whole sign-off run on r12's second build, at commit e5e3d3f in the working repository:

| group | checks that pass | checks that fail |
|---|---|---|
| function | design, bench (11 items), coverage, mutants, gatesim | |
| logic | size, structure, equiv, crossings, rtl (7 of 7) | |
| timing | corners, parasitics, slack (42 items, func and shift at three corners), clocks, electrical, sdc, constrained, exceptions | |
| layout | placement, grid, routing (0 router violations, no open net), macros, antenna, power, ir | |
| decks | drc (the kit's main and extra rules, 42 minutes; density is not part of it), lvs (13 of 13; the kit's SRAMs as black boxes) | |
| project | lock (2 of 2), goals (snapshot 256 cycles, report 1,024, stream latency 2), record (20 figures equal to r11's in runs/signoff.csv) | |

frozen, rebuilt, levels and faults have nothing to judge in this configuration. r11's own run, with --record, wrote runs/signoff.csv and passed 28 checks in 1 hour 44 minutes on the earlier machine. lock was not applicable there, nor in r12's clean clone, since neither had the locked limits beside it.

## Closed and open

Closed: the specification, interface, integration notes and design review (doc/); the bit-exact model (model/); the full RTL with one rotator pipeline, frozen at 8b5de52; the unit benches and the top-level and chain benches; constraints for func and shift; synthesis that keeps the RTL's register names; the project's own flow from floorplan to GDS and views, with content stamps so that a stage reruns only when its inputs change, rebuilt whole by `make signoff` from a fresh clone on a new machine in under three hours (r12); the closing and mend stages, which time each corner with sign-off's extraction (flow/extract.tcl); the own checks, each seen failing on its bad input (`make check-bad-inputs`), among them the kit's LVS of the assembled array of four, now by Magic extraction and a netgen comparison; and every check of the sign-off command on r11 and r12, with every own check passing on both (clock tree, utilization, idle power, four-state, scan shift, abutment, models, and the array's DRC and LVS).

Open and known weaknesses:

- Setup closes by 5 ps at slow (u_fit.u_mac.loop_re[43]) and hold by about 40 ps at fast, so any change to the layout needs the closing and mend stages again.
- The placement, tree, route and ECO stages still repair on nominal parasitics (design review W13); only the closing stage, the mend stage and the views use each corner's own extraction. Moving the earlier stages to it runs the whole back end again.
- The array LVS joins the four instances' supplies by labels at the array's top, since no supply shape reaches the macro's west or east edge and only the chip's TopMetal2 joins them (design review W15).
- flow/checks/clock_tree.tcl walks the clock tree with its own copy of the flow's sink search in flow/clock_balance.tcl, so that the check does not rest on the code it checks.
- The locked limits set cells = 62000, where the specification speaks of about 31,000 cells, and nothing fails under it.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| model/ | bit-exact Python model and the generator of the bench's vectors |
| tb/ | self-checking top-level testbench |
| tests/ | unit benches, chain-of-four bench, own checks' harnesses, test inputs (tests/cases) |
| constraints/ | SDC by mode: func.sdc and shift.sdc, sharing bethel_doa.sdc |
| flow/ | synthesis configuration, floorplan, macro, pin, grid, scan, placement, clock tree, routing, ECO, GDS and view scripts; flow/checks holds the own checks |
| signoff/ | sign-off configuration, the specification's limits, power feed points and the pending list |
| doc/ | specification, interface, integration notes and design review |
| runs/ | table of runs, a record of each run that decided something, the sign-off figures (signoff.csv) and layout pictures |

## Tools

The project needs OpenROAD, OpenROAD-flow-scripts (FLOW_HOME), Yosys with read_slang, Verilator, Icarus Verilog, KLayout with its Python module, Magic and netgen (the array LVS), Python 3 with NumPy, the IHP SG13G2 kit (PDK_ROOT) and the machine's `signoff` command, which is the project's sign-off. Only its verdict SIGNOFF PASS counts as signed off.

## Commands

Every stage writes to build/bethel_doa (the closing and mend stages to folders of their own, GDS and views to build/bethel_doa/mend) and runs again only when the content of its inputs changes (checksum stamps in build/bethel_doa/stamps). Thread counts are fixed (8 for the flow), so that a stage repeats exactly.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: unit benches, `signoff run signoff/bethel_doa.toml --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make unit` | unit benches (rotator, QR update, front, fit, ring) |
| `make place` | synthesis through OpenROAD-flow-scripts, then floorplan, macros, pins, scan, grid and placement on the project's own scripts |
| `make cts route` | clock tree with its repair, then global route with repair, antenna diodes, detailed route, fill and extraction (route.odb) |
| `make eco` | the ECO stage on the routed database: clock balancing, repair on extracted parasitics, routing again (final.odb) |
| `make closing` | the closing stage in build/bethel_doa/closing: each corner extracted as sign-off reads it, buffers at SRAM inputs near their slew limit, a twin for each clock leaf with a slow clock pin, setup and hold repair, routing again |
| `make mend` | the mend stage in build/bethel_doa/mend: a buffer for each setup miss left after routing whose D pin sees a slow edge, routing of the touched nets only; its final.odb is the database of record |
| `make final views` | GDS, and the hand-off views (LEF, Liberty at three corners, netlist, SPEF, SDC) |
| `make signoff` | every stage to GDS, then the full sign-off run and every own check |
| `make record` | the same, with the sign-off figures written to runs/signoff.csv |
| `make checks` | the project's own checks on the final database; `make check-bad-inputs` shows each of them failing on its bad input |
