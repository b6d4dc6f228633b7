# Bethel-DOA

Bethel-DOA is the direction-of-arrival tracker of the maritime satellite terminal, hardened as an arrayable macro in IHP SG13G2 at 144 MHz. It takes the 32-channel element stream on its west edge and repeats it on its east edge two cycles later, beamforms every snapshot into eight beams, folds each beamspace snapshot into an 8x8 triangular factor on a CORDIC rotator pipeline, refits a two-column signal subspace every 1,024 cycles and reports two 16-bit angles on a valid/ready port. A byte-wide register ring on its own 25 MHz clock carries configuration and table loads. Four instances abut west to east on the chip. The macro has one rotator pipeline (runs/r01_rotators.rst), about 72,100 synthesized logic cells and six SRAMs in a frozen outline of 1531.68 x 2298.24 um.

![routed layout of r20 (flow/layout_picture.py): SRAMs dark blue, QR update red, fit blue, beam MAC green, buffer purple, ring yellow, other cells grey, signal pins red](runs/layout_routed.png)

**Status: signed off; release 1.1.** Release 1.1 is the RTL of commit 09c914c with the flow of commit 57a9f4a, as committed at 5e7b75c. Later commits change documents, run records and tests: the top-level bench's test floor_edge and the fit unit bench's cases floor_seed and floor_fit came after r20, at fb8510a. Run r20 (runs/r20_clean_release.rst) built it with `make signoff SIGNOFF_FLAGS=--release` in a clean clone of 5e7b75c with an empty build folder, from synthesis through the three ECO rounds to GDS and the views with no step run by hand, and ended `SIGNOFF PASS bethel_doa: 30 passed; not applicable: frozen, rebuilt, levels, faults` with every own check passing. The hand-off views (GDS, LEF, Liberty for each mode at three corners, netlist, SPEF by corner, SDC by mode) and the sign-off reports are that run's; their checksums are in the run record. Release 1.1 mends two faults of release 1.0 (commit 166143b, RTL 8b5de52): folds whose snapshots carry slot 0 or slot 3 were never published, and the reciprocal square root wrapped at a squared norm of 2^34. The figures below are r20's. Run r21 (runs/r21_floor_edge.rst) repeated the same make in a clean clone of fb8510a, whose bench has the tenth test floor_edge, on a new machine: it ended `SIGNOFF PASS bethel_doa: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults` with every own check passing (the clone had no locked limits beside it to compare; the lock check passed on the same signoff/ folder on its own), its database and views equal r20's byte for byte but for the dates in the GDS and SPEFs, and every figure below is also r21's.

## Targets and results

| target | specification | measured (r20) | release 1.0 (r16) | check |
|---|---|---|---|---|
| ck_core setup, slow corner, 5% OCV | slack >= 0 at 6.944 ns | +0.0158 ns worst (u_fit.u_mac.negative_rr to u_fit.u_mac.pp_im_carry[28]); typical and fast met by over 1.8 ns | +0.0684 ns | sign-off slack |
| hold, every corner, func and shift | slack >= 0 | +0.0230 ns worst, at fast in func and shift (ring_in_data[5] to u_ring.in_data[5]) | +0.0324 ns | sign-off slack |
| electrical rules and clock-pin slew | the kit's and the SRAMs' limits, 150 ps at clock pins | met | met | sign-off electrical, clocks |
| ck_core insertion delay | <= 2.7 ns | 2.404 ns max, 2.189 mean at slow; 1.565 typical, 1.096 fast | 2.411 ns at slow | flow/checks/clock_tree.py |
| ck_core skew | <= 0.6 ns at every corner | 0.433 slow, 0.283 typical, 0.199 fast | 0.483 at slow | flow/checks/clock_tree.py |
| outline and utilization | 2 wide by 3 high, 54% (52 to 56) | 1531.68 x 2298.24 um, 52.34% | 52.16% | flow/checks/utilization.py, sign-off goals |
| routing, antennas, grid | Metal2 to Metal5, the kit's ratios | 0 router violations, 0 antenna nets | the same | sign-off routing, antenna, grid |
| static IR drop | <= 2% in the macro | 0.098% (1.18 mV) from TopMetal2 crossings every 100 um | 0.068% | sign-off ir |
| power on the workload | | 100.1 mW, 32.3 mW of it in the clock network (typical, the bench's workload run) | 99.6 mW | sign-off power |
| idle standard-cell power | <= 15% of full load | 7.73% (7.17 of 92.77 mW, typical) | 6.87% | flow/checks/idle_power.py |
| DRC and LVS | the kit's decks, no waiver | DRC 0 violations on the main rules, LVS 13 of 13; the extra rules, which a release of over 10,000 cells leaves out, found 0 on r19's GDS, equal to r20's but for its dates; density not checked (no fill in the macro) | passed (main rules) | sign-off drc, lvs |
| Liberty models against flat timing | within 50 ps on every port path | every port of func and shift, reset pins included: 31.4 ps at slow, 23.9 typical, 20.1 fast in each mode | 24.6 ps, func without the reset pins | flow/checks/model_vs_flat.py |
| west and east pins, views | identical offsets and layers | 107 pairs, 0 mismatches; 304 LEF pins against the GDS, 0 mismatches; antenna figures of 302 signal pins equal to the netlist's | 107 pairs | flow/checks/abutment.py, views.py |
| array of four | the kit's DRC and LVS | DRC on 60 um windows either side of the three seams: 0 violations; LVS by Magic and netgen: match | passed | flow/checks/array_decks.py |
| scan | 8 chains, 0 to 6 on ck_core, 7 on ck_ring | 7 x 1,339 and 277 flops, each shifts through | 7 x 1,327 and 277 | flow/checks/scan_shift.py |
| testbench on netlists | the bench's tests pass | sign-off gatesim: 20 of 20 on the synthesized and final netlists with all ten tests (r21; 18 of 18 with r20's nine); on the hand-off netlist `make gatesim-views` passed all ten tests (r21), 0 errors | 7 of 7 tests on r16's hand-off netlist | sign-off gatesim, `make gatesim-views` |
| no unknown control output after reset | | none unknown in 512 cycles | none | flow/checks/four_state.py |
| snapshot rate, report period, stream latency | 256 and 1,024 cycles, <= 3 cycles | 256, 1,024, 2 cycles at each of four instances | the same | sign-off goals, tests/chain |
| publication of every fold | a slower stream only leaves some periods without a publication | every fold published by timer 876 of the period in which it completes; slot 0 and slot 3 streams track both sources | none published at slot 0 or 3 | bench test=slow_stream, tests/qr |

## Closed and open

Closed: the specification, interface, integration notes and design review (doc/); the bit-exact model; the RTL with one rotator pipeline at 09c914c, in which every fold reaches the published factor (by its own writes for slots 1 and 2, by a copy of the working factor at timer 640 otherwise) and the reciprocal square root saturates its mantissa, each with tests in the top-level bench (slow_stream, norm_edge) and the unit benches that fail on release 1.0's RTL; tests of column 1's first candidate at its norm floor, in seeding and in fits (bench test=floor_edge, tests/fit cases floor_seed and floor_fit), each of which fails when that candidate's limit is one scale step lower; unit, top-level and chain benches; constraints for func and shift; the flow from synthesis to GDS and the hand-off views (LEF with each signal pin's antenna figures, Liberty for each mode at three corners, netlist, SPEF and an SDC for each mode); the floorplan check's count of supply pins on no net, which CI runs on the placed database and which fails on its bad input (`make check-floorplan-case`); the model check on every port of both modes, the reset pins included; the own checks, each seen failing on its bad input (`make check-bad-inputs`); the ECO stage in three rounds, the third only sizing cells and swapping pins on routed parasitics; `make signoff` from a clean clone to a signed-off database in one go (r20).

Open and known weaknesses (doc/design_review.rst, W1 to W20):

- The ECO stage makes hundreds of edits: 572, 399 and 40 in r20's three rounds (W14). repair_design in the first two rounds puts buffers on long wires whose new nets have no parasitics until the round's extraction, which the third round exists to correct. Setup at slow has 0.016 ns of margin.
- Room for the tree's cells is not reserved in placement (W10); the SRAMs' clocks take 5 pad buffers, and table A's SRAM clock arrives 0.158 ns after its earliest read register, since it is tapped from table B's clock buffer; setup and hold are met.
- Utilization is 52.34%, near the lower end of the utilization check's band.
- Density rules are not checked on the macro, which has no metal or active fill; the chip's fill and density check cover its area (doc/integration.rst).
- A stricter run of the kit's antenna deck, in which only diodes protect, marked two nets of r13 over the ratio (W16); it was not run on r20.
- The array LVS joins the four instances' supplies by labels at the array's top (W15); the array DRC covers windows across the seams (W9).
- Seven mutants survive sign-off's draw; one of them, the inverted condition of the copy request, is seen only by the QR unit bench, which fails on it (W7).
- W1, W2, W3, W4 and W5 stand as the design review gives them.
- The locked limits set cells = 62000, where the specification speaks of about 31,000 cells, and nothing fails under it.

## Tools

The project needs OpenROAD, OpenROAD-flow-scripts (FLOW_HOME), Yosys with read_slang, Verilator, Icarus Verilog, KLayout with its Python module, Magic and netgen, Python 3 with NumPy, the IHP SG13G2 kit (PDK_ROOT) and the machine's `signoff` command, which is the project's sign-off. Only its verdict SIGNOFF PASS counts as signed off.

## Commands

Every stage writes to build/bethel_doa and runs again only when the content of its inputs changes (checksum stamps in build/bethel_doa/stamps). The flow runs at 8 threads, so that a stage repeats exactly. `make signoff` leaves the command's reports in build/signoff/bethel_doa and the own checks' work in build/checks.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: unit benches and the sign-off groups that need only the sources, beside synthesis, placement, `signoff run --early`, the floorplan check with its supply count, and that check on its bad inputs |
| `make place` | synthesis through OpenROAD-flow-scripts, then floorplan, macros, pins, scan, grid and placement |
| `make cts route` | clock tree with its repair; global route with repair, antenna diodes, detailed route, fill and each corner's extraction |
| `make eco` | the ECO stage in three rounds on the routed database; final.odb is the database of record |
| `make final views` | GDS, and the hand-off views in build/bethel_doa/views |
| `make signoff` | every stage to GDS and the views, the whole sign-off run and every own check (`make record` also writes runs/signoff.csv); `make signoff SIGNOFF_FLAGS=--release` runs the command as for a release, as in r20 |
| `make checks` | the project's own checks on the database of record; `make check-bad-inputs` shows each failing on its bad input |
| `make unit`, `make clock-insertion`, `make unit-sizes`, `make gatesim-views` | unit benches; insertion delays for the integration notes; cells by unit; the testbench on the hand-off netlist |

Run records are in runs/ (runs/README.rst lists them), and the reference documents in doc/.
