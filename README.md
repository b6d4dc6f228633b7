# Bethel-DOA

Bethel-DOA is the direction-of-arrival tracker of the maritime satellite terminal, hardened as an arrayable macro in IHP SG13G2 at 144 MHz. It takes the 32-channel element stream on its west edge and repeats it on its east edge two cycles later, beamforms every snapshot into eight beams, folds each beamspace snapshot into an 8x8 triangular factor on a CORDIC rotator pipeline, refits a two-column signal subspace every 1,024 cycles and reports two 16-bit angles on a valid/ready port. A byte-wide register ring on its own 25 MHz clock carries configuration and table loads. Four instances abut west to east on the chip. The macro has one rotator pipeline (ROTATORS = 1, runs/r01_rotators.rst), about 71,600 synthesized logic cells and six SRAMs in a frozen outline of 1531.68 x 2298.24 um.

![routed layout of r08: SRAMs dark blue, QR update red, fit blue, beam MAC green, buffer purple, ring yellow, other cells grey, signal pins red](runs/layout_routed.png)

**Status: not signed off.** The design of record is run r08 (runs/r08_rtl_names.rst): RTL frozen at commit 8b5de52, synthesized with the RTL's register names and encodings, routed to GDS and through one ECO stage, with the hand-off views written. The whole sign-off run on it (`signoff run signoff/bethel_doa.toml --record`, figures in runs/signoff.csv) ended SIGNOFF FAIL with 24 checks passed. rtl and record failed only because the pending list that the run read still held their r04 rows, which their passing checks reported as stale; both rows are removed, and `signoff run --only rtl` with the list as committed passes rtl (7 of 7 items). record compares a whole run's figures with runs/signoff.csv, so it is judged again at the next whole run. antenna, slack, clocks and electrical are open. What fails is listed below and in signoff/pending with its figure: setup at slow on the angle tables' read registers (-0.353 ns, 27 endpoints), one hold endpoint at fast (-0.003 ns), slew and capacitance on the angle tables' write data, fanout on 13 clock-tree buffers, clock-pin slew on 6 pins, 10 antenna nets, and the ck_core insertion delay (2.939 ns against 2.7). The figures in this file come from the runs named in each row, with the flow scripts of commit a208e65.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| ck_core setup, slow corner, 5% OCV | slack >= 0 at 6.944 ns | -0.353 ns on 27 endpoints, all angle-table reads (typical and fast met) | sign-off slack, r08 |
| hold, every corner | slack >= 0 | -0.003 ns on 1 endpoint at fast; shift-mode removal met | sign-off slack, r08 |
| electrical rules | the kit's and the SRAMs' limits | 27 slew, 15 capacitance and 13 fanout pins over at slow | sign-off electrical, r08 |
| clock-pin slew | <= 150 ps | 245.7 ps on 6 pins at typical | sign-off clocks, r08 |
| ck_core insertion delay | <= 2.7 ns | 2.939 ns max, 2.611 mean at slow; 1.951 typical, 1.398 fast | flow/checks/clock_tree.py, r08 |
| ck_core skew | <= 0.6 ns at every corner | 0.529 slow, 0.393 typical, 0.318 fast | flow/checks/clock_tree.py, r08 |
| snapshot rate | one per 256 cycles | 256 cycles | bench test=workload (bench_snapshot_cycles) |
| report period | 1,024 cycles | 1,024 cycles | bench test=workload (bench_report_cycles) |
| stream pass-through | <= 3 cycles, equal in every instance | 2 cycles at each of four instances | bench test=workload, tests/chain |
| rotator pass | <= 20 cycles, registered ends included | 20 cycles | tests/rotator |
| outline and utilization | 2 wide by 3 high, 54% | 1531.68 x 2298.24 um (0.6665), 54.23% | flow/checks/utilization.py, r08 |
| signals on Metal2 to Metal5, grid on Metal5 and TopMetal1 | | 0 router violations, routing and grid checks pass | sign-off routing and grid, r08 |
| antennas | the kit's ratios | 10 nets over | sign-off antenna, r08 |
| static IR drop | <= 3% per rail, 2% in the macro | 0.09% on VDD from TopMetal2 crossings every 100 um | sign-off ir, r08 |
| power on the workload | | 132.5 mW (typical, the bench's workload run) | sign-off power, r08 |
| idle standard-cell power | <= 15% of full load | 6.37% (7.97 of 125.19 mW, typical) | flow/checks/idle_power.py, r08 |
| Liberty models against flat timing | within 50 ps on every port path | 26.3 ps at slow, 19.4 typical, 17.1 fast | flow/checks/model_vs_flat.py, r08 |
| west and east pins | identical offsets and layers | 107 pairs, 0 mismatches | flow/checks/abutment.py, r08 |
| array of four | the kit's DRC and LVS | DRC on 120 um windows across the three seams: 0 violations (4,320 markers at the windows' cut edges set apart); LVS of the whole array: started, no result at this commit | flow/checks/array_decks.py, r08 |
| scan | 8 chains, 0 to 6 on ck_core, 7 on ck_ring | 7 x 1,327 and 277 flops, each shifts through | flow/checks/scan_shift.py, r08 |
| no unknown control output after reset | | none unknown in 512 cycles | flow/checks/four_state.py, r08 |

## Sign-off on r08

| group | checks that pass | checks that fail (each in signoff/pending) |
|---|---|---|
| function | lock, design, bench (11 items), coverage, mutants, gatesim | |
| logic | size, structure, equiv, crossings; rtl's seven comparison items (one of 30,860 points rests on 20,000 random cycles) | rtl (stale pending row) |
| timing | corners, parasitics, sdc, constrained, exceptions | slack, clocks, electrical |
| layout | placement, grid, routing (0 router violations), macros, power, ir | antenna |
| decks | drc (the kit's main and extra rules, 91 minutes; density is not part of it), lvs (13 of 13; the kit's SRAMs as black boxes) | |
| project | goals (snapshot 256 cycles, report 1,024, stream latency 2) | record (stale pending row; its 18 figures were written to runs/signoff.csv) |

The whole run read the pending list as it stood when it began, which still held the rows of r04 for rtl and record. Their checks pass on r08, so the run reported those two rows as stale (`nothing fails under the pending row`); the rows are gone from signoff/pending.

## Closed and open

Closed: the specification, interface, integration notes and design review (doc/); the bit-exact model (model/); the full RTL with one rotator pipeline, frozen at 8b5de52; the unit benches and the top-level and chain benches; constraints for func and shift; synthesis that keeps the RTL's register names, so that the sign-off rtl comparison passes; the project's own flow from floorplan to GDS and views, with content stamps so that a stage reruns only when its inputs change; the own checks, each seen failing on its bad input (`make check-bad-inputs`, 0 unexpected results on r08's scripts); the Liberty views within 26.3 ps of flat timing; ck_core skew within 0.6 ns at every corner; the shift-mode reset removal; DRC and LVS of the macro, and the DRC of the array of four across its seams.

Open, each with its figure in signoff/pending: setup on the angle tables' read registers, which placement leaves up to 1.3 ns of wire from the SRAM pins, and one hold endpoint; slew and capacitance on the tables' write data, driven by one buffer round both tables; fanout on 13 clock-tree buffers; clock-pin slew on 6 pins; 10 antenna nets; the ck_core insertion delay at slow; the LVS of the assembled array of four, which had no result at this commit. The next round places the table read registers in the register band and the fit channel in front of the pins, buffers each SRAM pin net at its pin, splits the tree buffers over fanout 8 and shortens the latest branches. `make signoff` has not been run end to end from a clean checkout: r08 was built by make from an empty build folder through routing, and its ECO stage was run by hand while the ECO's routing was being made to work (runs/r08_rtl_names.rst).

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

The project needs OpenROAD, OpenROAD-flow-scripts (FLOW_HOME), Yosys with read_slang, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with NumPy, the IHP SG13G2 kit (PDK_ROOT) and the machine's `signoff` command, which is the project's sign-off. Only its verdict SIGNOFF PASS counts as signed off.

## Commands

Every stage writes to build/bethel_doa and runs again only when the content of its inputs changes (checksum stamps in build/bethel_doa/stamps). Thread counts are fixed (8 for the flow), so that a stage repeats exactly.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: unit benches, `signoff run signoff/bethel_doa.toml --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make unit` | unit benches (rotator, QR update, front, fit, ring) |
| `make place` | synthesis through OpenROAD-flow-scripts, then floorplan, macros, pins, scan, grid and placement on the project's own scripts |
| `make cts route` | clock tree with its repair, then global route with repair, antenna diodes, detailed route, fill and extraction (route.odb) |
| `make eco` | the ECO stage on the routed database: clock balancing, repair on extracted parasitics, routing again; writes final.odb, the database of record |
| `make final views` | GDS, and the hand-off views (LEF, Liberty at three corners, netlist, SPEF, SDC) |
| `make signoff` | every stage to GDS, then the full sign-off run and every own check |
| `make record` | the same, with the sign-off figures written to runs/signoff.csv |
| `make checks` | the project's own checks on the final database; `make check-bad-inputs` shows each of them failing on its bad input |
