# Bethel-DOA

Bethel-DOA is the direction-of-arrival tracker of the maritime satellite terminal, hardened as an arrayable macro in IHP SG13G2 at 144 MHz. It takes the 32-channel element stream on its west edge and repeats it on its east edge two cycles later, beamforms every snapshot into eight beams, folds each beamspace snapshot into an 8x8 triangular factor on a CORDIC rotator pipeline, refits a two-column signal subspace every 1,024 cycles and reports two 16-bit angles on a valid/ready port. A byte-wide register ring on its own 25 MHz clock carries configuration and table loads. Four instances abut west to east on the chip. The macro has one rotator pipeline (runs/r01_rotators.rst), about 71,600 synthesized logic cells and six SRAMs in a frozen outline of 1531.68 x 2298.24 um.

![routed layout of release 1.0 (r13, rebuilt by r16): SRAMs dark blue, QR update red, fit blue, beam MAC green, buffer purple, ring yellow, other cells grey, signal pins red](runs/layout_routed.png)

**Status: release 1.0, signed off (SIGNOFF PASS).** Release 1.0 is commit 166143b, tagged v1.0. Its release run r16 (runs/r16_release.rst) is `make signoff SIGNOFF_FLAGS=--release` in a fresh clone of that commit with an empty build folder: every stage from synthesis to GDS and the views, then the whole sign-off run, which ended `SIGNOFF PASS bethel_doa: 30 passed; not applicable: frozen, rebuilt, levels, faults`, then every own check, all passing; it took 2 hours 26 minutes on 8 threads for the flow and 12 for the command. The clean build gives the figures of r13 (runs/r13_closure.rst), built by the reworked flow of commit c49bdb5 from the RTL frozen at commit 8b5de52, and an earlier release run of the same commit (r14) gave r13's databases byte for byte, so the figures below are r16's and r13's alike unless a row names another run.

## Targets and results

| target | specification | measured (r16, release 1.0) | r11 | check |
|---|---|---|---|---|
| ck_core setup, slow corner, 5% OCV | slack >= 0 at 6.944 ns | +0.0684 ns worst (u_fit.column_bits[1][1] to u_fit.u_mac.op_a_im[10]); typical and fast met by over 1.9 ns | +0.0047 ns | sign-off slack |
| hold, every corner, func and shift | slack >= 0 | +0.0324 ns worst, at fast in func and shift | +0.0447 ns | sign-off slack |
| electrical rules and clock-pin slew | the kit's and the SRAMs' limits, 150 ps at clock pins | met | met | sign-off electrical, clocks |
| ck_core insertion delay | <= 2.7 ns | 2.411 ns max, 2.182 mean at slow; 1.574 typical, 1.097 fast | 2.625 ns at slow | flow/checks/clock_tree.py |
| ck_core skew | <= 0.6 ns at every corner | 0.483 slow, 0.328 typical, 0.244 fast | 0.556 at slow | flow/checks/clock_tree.py |
| outline and utilization | 2 wide by 3 high, 54% (52 to 56) | 1531.68 x 2298.24 um, 52.16% | 54.45% | flow/checks/utilization.py, sign-off goals |
| routing, antennas, grid | Metal2 to Metal5, the kit's ratios | 0 router violations, 0 antenna nets | the same | sign-off routing, antenna, grid |
| static IR drop | <= 2% in the macro | 0.068% (0.82 mV) on VDD from TopMetal2 crossings every 100 um | 0.11% | sign-off ir |
| power on the workload | | 99.6 mW, 32.7 mW of it in the clock network (typical, the bench's workload run) | 136.4 mW (clock 69.3) | sign-off power |
| idle standard-cell power | <= 15% of full load | 6.87% (6.34 of 92.24 mW, typical) | 6.16% | flow/checks/idle_power.py |
| DRC and LVS | the kit's decks, no waiver | DRC 0 violations (main rules at the release run, as the command runs a release of this size; main and extra rules in r13's run on the same layout), LVS 13 of 13; density not checked (no fill in the macro) | passed | sign-off drc, lvs |
| Liberty models against flat timing | within 50 ps on every port path | 24.6 ps at slow, 20.1 typical, 16.5 fast | 32.6 ps | flow/checks/model_vs_flat.py |
| west and east pins, views | identical offsets and layers | 107 pairs, 0 mismatches; 304 LEF pins against the GDS, 0 mismatches; antenna figures of 302 signal pins equal to the netlist's | 107 pairs | flow/checks/abutment.py, views.py |
| array of four | the kit's DRC and LVS | DRC on 60 um windows either side of the three seams: 0 violations; LVS by Magic and netgen: match | passed | flow/checks/array_decks.py |
| scan | 8 chains, 0 to 6 on ck_core, 7 on ck_ring | 7 x 1,327 and 277 flops, each shifts through | 7 x 1,327 and 277 | flow/checks/scan_shift.py |
| hand-off netlist in the top-level bench | the bench's tests pass | 7 of 7 tests, 0 errors, on r16's netlist (after the release run) | idle only | `make gatesim-views` |
| no unknown control output after reset | | none unknown in 512 cycles | none | flow/checks/four_state.py |
| snapshot rate, report period, stream latency | 256 and 1,024 cycles, <= 3 cycles | 256, 1,024, 2 cycles at each of four instances | the same | sign-off goals, tests/chain |

## Closed and open

Closed: the specification, interface, integration notes and design review (doc/); the bit-exact model; the RTL with one rotator pipeline, frozen at 8b5de52; unit, top-level and chain benches; constraints for func and shift; the flow from synthesis to GDS and the hand-off views (LEF with each signal pin's antenna figures, Liberty at three corners, netlist, SPEF and an SDC for each mode); the own checks, each seen failing on its bad input (`make check-bad-inputs`); the closure rework of r13, in which every stage from placement times each corner as sign-off does, the clock tree is built without dummy loads and with sized leaves, and one ECO stage in two rounds replaces r11's ECO, closing and mend stages; release 1.0 rebuilt and signed off from a clean clone (r16).

Open and known weaknesses (doc/design_review.rst, W1 to W16):

- The ECO stage still makes a few hundred edits in each round (502 in the first round and 363 in the second, in r13, r14 and r16 alike), mostly for the flow's own 0.75 ns transition target, the hold at SRAM data inputs once their clocks are set, and its 0.05 ns hold margin; each round took 13 to 24 minutes in r16 (W14). Three experiments, none part of the flow, brought the two rounds to 625 edits at best: repair margins at global route (r15, 672), the tree's edits at global route (r17, 625, setup +0.114 ns) and the SRAM clocks in the first round (r18, 681, 217 of them in the second round); runs/r18_sram_round1.rst gives the causes.
- Room for the tree's cells is not reserved in placement. The tree stage's legalization moves 26 tree cells over 20 um, up to 144 um, all planned inside the two SRAM stacks, whose clusters span a stack (W10); three SRAMs still take 11 pad buffers. Table A's SRAM clock arrives 0.03 ns after its earliest read register, since it is tapped from table B's clock buffer; setup and hold are met.
- Utilization is 52.16%, near the lower end of the utilization check's band.
- Density rules are not checked on the macro, which has no metal or active fill; the chip's fill and density check cover its area (doc/integration.rst).
- A stricter run of the kit's antenna deck, in which only diodes protect, marks two nets at ratios of 201.6 and 223.0 against 200, both driven through Via1 below the counted layers (W16).
- The array LVS joins the four instances' supplies by labels at the array's top (W15); the array DRC covers windows across the seams (W9).
- W1, W2, W3, W4, W5 and W7 stand as the design review gives them.
- The locked limits set cells = 62000, where the specification speaks of about 31,000 cells, and nothing fails under it.

## Tools

The project needs OpenROAD, OpenROAD-flow-scripts (FLOW_HOME), Yosys with read_slang, Verilator, Icarus Verilog, KLayout with its Python module, Magic and netgen, Python 3 with NumPy, the IHP SG13G2 kit (PDK_ROOT) and the machine's `signoff` command, which is the project's sign-off. Only its verdict SIGNOFF PASS counts as signed off.

## Commands

Every stage writes to build/bethel_doa and runs again only when the content of its inputs changes (checksum stamps in build/bethel_doa/stamps). The flow runs at 8 threads, so that a stage repeats exactly. `make signoff` leaves the command's reports in build/signoff/bethel_doa and the own checks' work in build/checks.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: unit benches and the sign-off groups that need only the sources, beside synthesis, placement, `signoff run --early` and the floorplan check |
| `make place` | synthesis through OpenROAD-flow-scripts, then floorplan, macros, pins, scan, grid and placement |
| `make cts route` | clock tree with its repair; global route with repair, antenna diodes, detailed route, fill and each corner's extraction |
| `make eco` | the ECO stage in two rounds on the routed database; final.odb is the database of record |
| `make final views` | GDS, and the hand-off views in build/bethel_doa/views |
| `make signoff` | every stage to GDS and the views, the whole sign-off run and every own check (`make record` also writes runs/signoff.csv); `make signoff SIGNOFF_FLAGS=--release` runs the command as for a release, as in r16 |
| `make checks` | the project's own checks on the database of record; `make check-bad-inputs` shows each failing on its bad input |
| `make unit`, `make clock-insertion`, `make unit-sizes`, `make gatesim-views` | unit benches; insertion delays for the integration notes; cells by unit; the testbench on the hand-off netlist |

Run records are in runs/ (runs/README.rst lists them), and the reference documents in doc/.
