# Bethel-DOA

Bethel-DOA is the direction-of-arrival tracker of the maritime satellite terminal, hardened as an arrayable macro in IHP SG13G2 at 144 MHz. It takes the 32-channel element stream on its west edge and repeats it on its east edge two cycles later, beamforms every snapshot into eight beams, folds each beamspace snapshot into an 8x8 triangular factor on a CORDIC rotator pipeline, refits a two-column signal subspace every 1,024 cycles and reports two 16-bit angles on a valid/ready port. A byte-wide register ring on its own 25 MHz clock carries configuration and table loads. Four instances abut west to east on the chip. The macro has one rotator pipeline (ROTATORS = 1, runs/r01_rotators.rst), about 71,600 synthesized logic cells and six SRAMs in a frozen outline of 1531.68 x 2298.24 um.

![routed layout: SRAMs dark blue, QR update red, fit blue, beam MAC green, buffer purple, ring yellow, other cells grey, signal pins red](runs/layout_routed.png)

**Status: not signed off.** The design is routed to GDS (run r04), and the sign-off command and the project's own checks have run on it. Timing, electrical rules, the clock tree and antennas are open, as listed below and in signoff/pending. RTL frozen at commit 8b5de52. The figures in this file come from the runs named in each row, on the RTL of that commit.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| ck_core setup, slow corner, 5% OCV | slack >= 0 at 6.944 ns | -3.603 ns (typical +0.808, fast +2.333) | sign-off timing on r04 |
| hold, every corner | slack >= 0 | -0.456 ns at fast | sign-off timing on r04 |
| ck_core insertion delay | <= 2.7 ns | 3.380 ns max, 2.481 mean at slow | flow/checks/clock_tree.py on r04 |
| ck_core skew | <= 0.6 ns | 1.529 ns at slow, 0.940 at fast | flow/checks/clock_tree.py on r04 |
| snapshot rate | one per 256 cycles | 256 cycles | bench test=workload (bench_snapshot_cycles) |
| report period | 1,024 cycles | 1,024 cycles | bench test=workload (bench_report_cycles) |
| stream pass-through | <= 3 cycles, equal in every instance | 2 cycles at each of four instances | bench test=workload, tests/chain |
| rotator pass | <= 20 cycles, registered ends included | 20 cycles | tests/rotator |
| outline and utilization | 2 wide by 3 high, 54% | 1531.68 x 2298.24 um (0.6665), 52.86% | flow/checks/utilization.py on r04 |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | | router clean, 0 violations; grid check passes | r04, sign-off routing and grid |
| static IR drop | <= 3% per rail, 2% in the macro | 0.11% (1.3 mV) from TopMetal2 crossings every 100 um | sign-off ir on r04 |
| idle standard-cell power | <= 15% of full load | 6.74% (7.67 of 113.78 mW, typical) | flow/checks/idle_power.py on r04 |
| Liberty models against flat timing | within 50 ps on every port path | 253.5 ps at slow, 145.9 typical, 83.0 fast | flow/checks/model_vs_flat.py on r04 |
| west and east pins | identical offsets and layers | 107 pairs, 0 mismatches | flow/checks/abutment.py on r04 |
| scan | 8 chains, 0 to 6 on ck_core, 7 on ck_ring | 7 x 1,328 and 277 flops, each shifts through | flow/checks/scan_shift.py on r04 |
| no unknown control output after reset | | none unknown in 512 cycles | flow/checks/four_state.py on r04 |

## Sign-off on r04

| group | checks that pass | checks that fail |
|---|---|---|
| function | lock, design, bench (8 runs), coverage, mutants (28 of 30, control 15 of 20), gatesim | |
| logic | size, structure, equiv, crossings | rtl |
| timing | corners, parasitics, sdc, constrained, exceptions | slack, clocks, electrical |
| layout | placement, grid, routing (0 router violations), macros, power (121.1 mW on the workload), ir | antenna |
| decks | drc (the kit's main and extra rules, 106 minutes), lvs (13 of 13; the kit's SRAMs as black boxes) | |
| project | goals | record |

Each failing item stands in signoff/pending with its figure. A first ECO round on r04 (runs/r06_eco_round1.rst) brought setup to -0.716 ns, hold to -0.241 ns and the ck_core insertion to 2.627 ns at slow (skew 0.851 ns), but left three clock nets without parasitics, which points at opens, so it was not adopted and r04 remains the routed database of record. The next work is a second ECO round that reroutes those nets, then a floorplan region that keeps the published factor's read registers at its pins and the snapshot buffer's registers near its SRAM.

## Closed and open

Closed: the specification, interface, integration notes and design review (doc/); the bit-exact model (model/); the full RTL with one rotator pipeline; the unit benches and the top-level and chain benches; constraints for func and shift; synthesis and the project's own flow through placement, clock tree, routing, GDS and views; the own checks, each seen failing on a bad input (tests/checks/run_bad_inputs.sh).

Open: timing closure at the slow corner, hold, the clock insertion and skew targets, slew and capacitance at the published factor, antennas, the `rtl` comparison, DRC and LVS of the assembled array of four (design review R8, not run), and whatever else signoff/pending lists.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| model/ | bit-exact Python model and the generator of the bench's vectors |
| tb/ | self-checking top-level testbench |
| tests/ | unit benches, chain-of-four bench, own checks' harnesses, test inputs (tests/cases) |
| constraints/ | SDC by mode: func.sdc and shift.sdc, sharing bethel_doa.sdc |
| flow/ | synthesis configuration, floorplan, macro, pin, grid, scan, placement, clock tree, routing, GDS, views and ECO scripts; flow/checks holds the own checks |
| signoff/ | sign-off configuration, the specification's limits, power feed points and the pending list |
| doc/ | specification, interface, integration notes and design review |
| runs/ | table of runs and a record of each run that decided something |

## Tools

The project needs OpenROAD, OpenROAD-flow-scripts (FLOW_HOME), Yosys with read_slang, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with NumPy, the IHP SG13G2 kit (PDK_ROOT) and the machine's `signoff` command, which is the project's sign-off. Only its verdict SIGNOFF PASS counts as signed off.

## Commands

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: unit benches, `signoff run signoff/bethel_doa.toml --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make unit` | unit benches (rotator, QR update, front, fit, ring) |
| `make place` | synthesis through OpenROAD-flow-scripts, then floorplan, macros, pins, scan, grid and placement on the project's own scripts |
| `make route final views` | clock tree, routing, GDS and the hand-off views (LEF, Liberty at three corners, netlist, SPEF, SDC) |
| `make eco` | the ECO stage on the routed database |
| `make signoff` | every stage to GDS, then the full sign-off run |
| `make checks` | the project's own checks on the final database |
