# Bethel-DOA

Bethel-DOA is the direction-of-arrival tracker of the maritime satellite terminal, hardened as an arrayable macro in IHP SG13G2 at 144 MHz. It takes the 32-channel element stream on its west edge and repeats it on its east edge two cycles later, beamforms every snapshot into eight beams, folds each beamspace snapshot into an 8x8 triangular factor on a CORDIC rotator pipeline, refits a two-column signal subspace every 1,024 cycles and reports two 16-bit angles on a valid/ready port. A byte-wide register ring on its own 25 MHz clock carries configuration and table loads. Four instances abut west to east on the chip. The macro has one rotator pipeline (ROTATORS = 1, runs/r01_rotators.rst), about 71,600 synthesized logic cells and six SRAMs in a frozen outline of 1531.68 x 2298.24 um.

![routed layout of r09: SRAMs dark blue, QR update red, fit blue, beam MAC green, buffer purple, ring yellow, other cells grey, signal pins red](runs/layout_routed.png)

**Status: not signed off.** The design of record is run r09 (runs/r09_sram_pins.rst): RTL frozen at commit 8b5de52, built by `make record` in a fresh clone from an empty build folder through synthesis, placement, clock tree, routing, the ECO stage, GDS, views and the whole sign-off run. The stages up to routing ran at commit f93f4f2 and the ECO stage onward at 999664a, which changes only flow/eco.tcl; make's stamps are by content, so the stages before it were not run again, and no flow input has changed since 999664a. The whole sign-off run (`signoff run signoff/bethel_doa.toml -j 12 --record`, figures in runs/signoff.csv) ended `SIGNOFF FAIL bethel_doa (not signed off): 25 passed; failed: clocks; open: slack, electrical`, with the kit's DRC (83 minutes) and LVS (13 of 13) passing. Open, each in signoff/pending with its figure: setup at slow on 2 endpoints (-0.065 ns), hold at fast on 2 scan inputs (-0.009 ns), slew on 6 SRAM data pins at slow, and clock-pin slew on 5 pins at typical; the clock-pin slew row had been taken out of the list before the run, since r08's six pins were fixed, so the run reports clocks as failed rather than open; the row is back in the list with r09's figure. The own checks (`make -k checks` in the same clone, alongside the sign-off run) all pass on r09, but for the LVS of the assembled array of four, which has no result (below). The figures in this file come from r09 unless a row names another run, with the flow scripts of commit 999664a.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| ck_core setup, slow corner, 5% OCV | slack >= 0 at 6.944 ns | -0.065 ns on 2 endpoints (QR rotator stage_xa[16][25], fit x_im[5][11]), 0.075 ns in all; typical and fast met | sign-off slack, r09 |
| hold, every corner | slack >= 0 | -0.009 ns on 2 scan inputs (SCD of u_fit.table_a_data) at fast, func and shift | sign-off slack, r09 |
| electrical rules | the kit's and the SRAMs' limits | slew on 6 SRAM data pins at slow (worst 0.837 ns against 0.595), 2 at typical, 1 at fast; capacitance and fanout met | sign-off electrical, r09 |
| clock-pin slew | <= 150 ps | 290.8 ps on 5 pins at typical, behind one leaf buffer of the fit's factor-SRAM tree | sign-off clocks, r09 |
| ck_core insertion delay | <= 2.7 ns | 2.563 ns max, 2.402 mean at slow; 1.688 typical, 1.240 fast | flow/checks/clock_tree.py, r09 |
| ck_core skew | <= 0.6 ns at every corner | 0.536 slow, 0.379 typical, 0.332 fast | flow/checks/clock_tree.py, r09 |
| snapshot rate | one per 256 cycles | 256 cycles | bench test=workload (bench_snapshot_cycles) |
| report period | 1,024 cycles | 1,024 cycles | bench test=workload (bench_report_cycles) |
| stream pass-through | <= 3 cycles, equal in every instance | 2 cycles at each of four instances | bench test=workload, tests/chain |
| rotator pass | <= 20 cycles, registered ends included | 20 cycles | tests/rotator |
| outline and utilization | 2 wide by 3 high, 54% | 1531.68 x 2298.24 um (0.6665), 54.43% | flow/checks/utilization.py, r09 |
| signals on Metal2 to Metal5, grid on Metal5 and TopMetal1 | | 0 router violations, routing and grid checks pass | sign-off routing and grid, r09 |
| antennas | the kit's ratios | 0 nets over | sign-off antenna, r09 |
| static IR drop | <= 3% per rail, 2% in the macro | 0.11% (1.35 mV) on VDD from TopMetal2 crossings every 100 um | sign-off ir, r09 |
| power on the workload | | 136.3 mW (typical, the bench's workload run) | sign-off power, r09 |
| idle standard-cell power | <= 15% of full load | 6.16% (7.95 of 129.02 mW, typical) | flow/checks/idle_power.py, r09 |
| Liberty models against flat timing | within 50 ps on every port path | 30.0 ps at slow, 24.2 typical, 22.0 fast | flow/checks/model_vs_flat.py, r09 |
| west and east pins | identical offsets and layers | 107 pairs, 0 mismatches | flow/checks/abutment.py, r09 |
| array of four | the kit's DRC and LVS | DRC on 120 um windows across the three seams: 0 violations on r09 (4,290 markers at the windows' cut edges set apart) as on r08; LVS of the whole array: no result, stopped by the check's 4-hour limit on r08 (last logged step at 1 h 26 min), and not finished on r09 at this commit | flow/checks/array_decks.py, r08 and r09 |
| scan | 8 chains, 0 to 6 on ck_core, 7 on ck_ring | 7 x 1,327 and 277 flops, each shifts through | flow/checks/scan_shift.py, r09 |
| no unknown control output after reset | | none unknown in 512 cycles | flow/checks/four_state.py, r09 |

## Sign-off on r09

| group | checks that pass | checks that fail (each in signoff/pending) |
|---|---|---|
| function | design, bench (11 items), coverage, mutants, gatesim | |
| logic | size, structure, equiv, crossings, rtl (7 of 7; one of 30,860 points rests on 20,000 random cycles) | |
| timing | corners, parasitics, sdc, constrained, exceptions | slack, electrical (open), clocks (failed: its row was not in the list that the run read) |
| layout | placement, grid, routing (0 router violations), macros, antenna, power, ir | |
| decks | drc (the kit's main and extra rules, 83 minutes; density is not part of it), lvs (13 of 13; the kit's SRAMs as black boxes) | |
| project | goals (snapshot 256 cycles, report 1,024, stream latency 2) | |

lock, frozen, rebuilt, levels, faults and record were not applicable to this run; lock because the clone had no locked limits beside it to compare with, and `signoff run signoff/bethel_doa.toml --only lock` in the working repository passes it (2 of 2) with the committed limits. record wrote its 18 figures to runs/signoff.csv. The run read the pending list of commit 1c5385a.

## Closed and open

Closed: the specification, interface, integration notes and design review (doc/); the bit-exact model (model/); the full RTL with one rotator pipeline, frozen at 8b5de52; the unit benches and the top-level and chain benches; constraints for func and shift; synthesis that keeps the RTL's register names; the project's own flow from floorplan to GDS and views, with content stamps so that a stage reruns only when its inputs change, run by `make record` from a fresh clone; the own checks, each seen failing on its bad input (`make check-bad-inputs`, 0 unexpected results on the checks' scripts, which are unchanged since r08); ck_core insertion delay and skew at every corner; antennas; capacitance and fanout; the Liberty views within 30.0 ps of flat timing; the shift-mode reset removal; DRC and LVS of the macro, and the DRC of the array of four across its seams.

Open, each with its figure in signoff/pending: setup on 2 endpoints and hold on 2 scan inputs; slew on 6 SRAM data pins, fed by hold delay cells and repair buffers over long wires (design review W11); clock-pin slew on 5 registers behind one leaf buffer (W12); the LVS of the assembled array of four, which the kit's deck did not finish in 4 hours on r08. These are small enough for a scripted ECO on the routed database. A first one (flow/eco_fix.tcl, `make eco-fix`) buffers the six SRAM data pins, gives the leaf a twin and repairs hold to 0.08 ns; by the flow's own figures it leaves no slew miss and hold at +0.028 ns, but its setup (+0.062 ns) does not cover the flow's gap to sign-off's extraction at slow (design review W13), so it was not signed off and is not adopted (runs/r09_sram_pins.rst). The next round extracts each corner with sign-off's scaling and repairs setup on that.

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
