# Bethel-DOA

Bethel-DOA is the direction-of-arrival tracker of the maritime satellite terminal, hardened as an arrayable macro in IHP SG13G2 at 144 MHz. It takes the 32-channel element stream on its west edge and repeats it on its east edge, beamforms every snapshot into eight beams, folds each beamspace snapshot into an 8x8 triangular factor on a CORDIC rotator pipeline, refits a two-column signal subspace every 1,024 cycles and reports two 16-bit angles on a valid/ready port. A byte-wide register ring on its own 25 MHz clock carries configuration and table loads. Four instances abut west to east on the chip.

![placed layout](runs/layout_placed.png)

**Status: not signed off.** The figures below come from commit `see Status` and the runs named in each row; runs/ holds their records.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| ck_core setup, slow corner | 144 MHz, 0.2 ns uncertainty, 5% OCV | see runs/ | |

## Open items

See signoff/pending for every sign-off item that fails, with its figure.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| model/ | bit-exact Python model and the generator of the bench's vectors |
| tb/ | self-checking top-level testbench |
| tests/ | unit benches, chain-of-four bench, own checks' harnesses, test inputs (tests/cases) |
| constraints/ | SDC by mode: func.sdc and shift.sdc |
| flow/ | synthesis configuration, floorplan, macro, pin, grid, scan, placement, clock tree, routing and ECO scripts, and the own checks (flow/checks) |
| signoff/ | sign-off configuration, the specification's limits and the pending list |
| doc/ | specification, interface, integration notes and design review |
| runs/ | table of runs and a record of each run that decided something |

## Tools

The project needs OpenROAD, OpenROAD-flow-scripts (FLOW_HOME), Yosys with read_slang, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with NumPy, the IHP SG13G2 kit (PDK_ROOT) and the machine's `signoff` command, which is the project's sign-off. Only its verdict SIGNOFF PASS counts as signed off.

## Commands

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: unit benches, `signoff run signoff/bethel_doa.toml --only lock,design,bench,mutants`, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make unit` | unit benches (rotator, QR update, front, fit, ring) |
| `make place` | synthesis through OpenROAD-flow-scripts, then floorplan, macros, pins, scan, grid and placement on the project's own scripts |
| `make signoff` | every stage to GDS and the hand-off views, the full sign-off run and the own checks |
