r13: closure at the causes
==========================

r13 rebuilds the back end from placement with the stages reworked so that each fixes what arises in it, in place of r11's closing and mend stages. The RTL, the netlist, the floorplan and the outline are r11's.

Changes
-------

.. list-table::
   :header-rows: 1

   * - part
     - r11
     - r13
   * - parasitics
     - placement, tree, route and ECO stages on the kit's nominal figures at both corners; only the closing and mend stages on each corner's extraction
     - every estimate from placement on scales each corner's capacitance by 1.12 (slow) and 0.88 (fast), as sign-off does (flow/load.tcl); the route stage extracts each corner (flow/extract.tcl) and the ECO stage repairs on those files; the global placer alone weights its nets on the nominal figures (see below)
   * - clock tree
     - buf_16 throughout, 790 dummy loads, registers taken as hanging on inner buffers, leaves padded with 3,299 pads by the end, SRAMs padded
     - no dummy loads; repeaters on tree wires over 500 um; the 46 registers that really hang on inner buffers get leaves of their own; leaves sized to buf_4 or buf_8 for their loads; SRAMs tapped from their own tree where a buffer of the right arrival is in reach, padded otherwise
   * - repair
     - hold buffers where repair put them; SRAM inputs over 0.5 ns buffered in the closing stage
     - every hold buffer moved to its load, or the centre of its loads, before legalization in each stage that repairs hold; SRAM inputs over 0.5 ns buffered in the ECO stage
   * - stages after routing
     - ECO stage that routes every net again, closing stage that routes every net again, mend stage
     - one ECO stage (flow/eco.tcl) in two rounds, each routing only the nets it changed and the trunk nets whole; the second round repairs what the first round's extraction shows
   * - grid
     - Metal5 straps over the SRAMs only
     - the same; the cause of PDN-0179 is found, and the straps across the core were tried (below)

Attempts
--------

The first placement with scaled parasitics overflowed in global routing. With Metal5 straps across the core (a strap of each net every 75.6 um, joined to TopMetal1 only, which builds without PDN-0179) 467 gcells stayed over capacity; without them, on the same placement, 216. Lower global-route adjustments (0.6 and 0.4 on Metal2 and Metal3) left 20, all in one strip at x = 770 um east of the fit's tables, where table A's read data run north round the SRAM stack into the fit channel::

    Metal2          262832        141269           53.75%             0 /  1 / 43
    Metal3          480997        221999           46.15%             3 /  1 / 50
    Metal4          644662        171963           26.67%             0 /  1 / 55
    Metal5          815545         91727           11.25%             4 /  0 / 68

r11's placement with r13's clock tree routed globally without overflow in 27 iterations, so the cause was the placement. With the global placer's timing weights on the nominal figures and every repair on the scaled ones, r13's placement routed globally without overflow in 26 iterations with r11's adjustments, and the Metal5 straps stay off (specification, power grid).

The ECO stage's first run balanced the tree on the routed wires as they were: a leaf of the factor SRAM's gated tree, sized down to a buf_8 at the tree stage, drove seven registers on both sides of the SRAM stack over 0.186 pF of routed wire and came 0.86 ns late, and trimming its branch for it made the rest of the branch 0.7 ns early (skew 0.993 ns at slow). The ECO stage now splits such a leaf at the widest gap between its registers, sizes up tree buffers with an edge over 0.15 ns, never trims a branch's earliest sink ahead of 2.1 ns, and balances again in its second round on the first round's extraction. Its first run also left three scan inputs at -0.03 to 0.00 ns of hold at fast after routing, which led to the second round.

Flow against sign-off
---------------------

.. list-table::
   :header-rows: 1

   * - stage
     - flow setup (slow)
     - flow hold (fast)
     - sign-off setup
     - sign-off hold
   * - placement (estimates, before the tree)
     - +0.055
     - -0.257 (ideal clocks, before hold repair)
     - -
     - -
   * - tree (estimates)
     - -0.080
     - +0.050
     - -
     - -
   * - global route (estimates, before repair)
     - -0.919
     - -0.429
     - -
     - -
   * - global route (estimates, after repair)
     - -0.743
     - +0.005
     - -
     - -
   * - route (each corner's extraction)
     - +0.071
     - +0.008
     - +0.071346
     - +0.00837 (func); removal in shift -0.131, which only the ECO stage repairs
   * - ECO round 1 (each corner's extraction)
     - +0.076
     - +0.026
     - -
     - -
   * - ECO round 2, the database of record
     - +0.068
     - +0.032
     - +0.068422
     - +0.032399

The route stage's sign-off figures come from `signoff run --only slack` on route.odb with a copy of the configuration that names it; the last row's from the whole sign-off run below. The flow's figures are its own worst slack over func with scan_en free, and sign-off's are over both modes with their case analysis.

ECO stage
---------

Each round lists every edit in its log. The first round split two leaves of the factor SRAM's gated tree, sized up two tree buffers, removed three branch pads and added one leaf pad, buffered four SRAM data inputs (table B's A_DIN[8] and [5], the working factor's A_DIN[33] and [34], at 0.54 to 0.95 ns at slow), and repaired on the route stage's extraction: 196 nets over the flow's 0.75 ns transition target (130 cells resized, 129 buffers), one setup endpoint and 21 hold endpoints. In all 502 cells changed and 630 nets were routed again, with three rounds of diodes (46, 3 and 0 nets over the antenna ratio). The second round split the two drivers that the twins had taken to nine loads, padded three SRAM clocks (six pads), and repaired 55 nets over the transition target and four hold endpoints below the 0.05 ns margin: 363 cells, 350 nets, two rounds of diodes.

So the edits are not yet a handful. Most come from the flow's own transition target of 0.75 ns, which the route stage meets on its estimates but not on the extraction, and from the hold margin of 0.05 ns, which is above what the route stage leaves (+0.008 ns). Each route reruns the router's first passes over the whole die, about 6 minutes, so a round takes 20 to 35 minutes.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - figure
     - r11
     - r13
   * - tree buffers (without pads)
     - 1,912 buf_16
     - 1,966 (465 buf_16, 267 buf_8, 1,234 buf_4)
   * - pad buffers (leaf, branch, SRAM)
     - 3,454 (3,299, 134, 21)
     - 1,254 (1,119, 124, 11)
   * - dummy loads
     - 790
     - 0
   * - clock-network power on the workload (typical)
     - 69.3 mW of 136.4 mW
     - 32.7 mW of 99.6 mW
   * - insertion mean / max, slow
     - 2.457 / 2.625 ns
     - 2.182 / 2.411 ns
   * - insertion mean / max, typical
     - 1.576 / 1.693 ns
     - 1.407 / 1.574 ns
   * - insertion mean / max, fast
     - 1.084 / 1.182 ns
     - 0.971 / 1.097 ns
   * - skew slow / typical / fast
     - 0.556 / 0.378 / 0.286 ns
     - 0.483 / 0.328 / 0.244 ns

The insertion and skew figures are flow/checks/clock_tree.py's on the views' parasitics, and the cell counts and their power flow/clock_cells.py's on the final DEF and the sign-off power check's instance table. At the tree stage the leaves spread from 2.0 to 2.77 ns on placement estimates with the corner scaling. The latest tree is the snapshot buffer's gated tree: 15 of its 250 registers (u_buffer.drops) lie about 1,000 um from the rest, and their clock runs from the gate and back, so the other trees are padded towards it.

Setup paths
-----------

The worst setup paths of r13 at slow are in the fit. The first runs from u_fit.column_bits[1][1] to u_fit.u_mac.op_a_im[10] (+0.070 ns in the flow): about 1.8 ns of alternating a21oi and o21ai cells, a ripple comparison over the column bits, then a select that fans out through a buf_8 and two buf_1 to eight multiplexers (0.8 ns), and the operand multiplexing into the MAC. The second runs from u_fit.u_rsqrt.twice_product[3] to u_fit.u_rsqrt.test[41]: a carry chain of about 30 nand2 stages in the reciprocal square root's trial subtraction. Both are logic depth in the RTL, not wire: the largest net on the first carries 0.129 pF. r11's worst paths, the fit's accumulate loop u_fit.u_mac.loop_re[43] and the rotator's stage_xa[16], are no longer the worst. The RTL stays frozen, since the paths meet timing.

How it ran
----------

All stages ran in the working repository on 8 threads, from synthesis (unchanged from r11 by content) to GDS, with make's content stamps. The attempts above each ran from the stage that they changed. The final placement, tree and route stages ran from commit c1fd568, 42 minutes together, about 30 of them in the route stage. After them, trim_branches in flow/clock_balance.tcl gained its floor argument, which only the ECO stage calls, and the stamps of the tree and route stages were refreshed by hand rather than running both again. The ECO stage's first round ran by make (21 minutes); its second round ran by hand with the committed script of c49bdb5 (16 minutes), since the changes after the first round had started touch only the second round, and the stage's stamp was then refreshed. At c49bdb5 every stamp matches its inputs (`md5sum -c build/bethel_doa/stamps/*.md5`). GDS took under a minute and the views 6 minutes.

Sign-off
--------

The whole run (`signoff run signoff/bethel_doa.toml -j 11 --record`, 39 minutes, the kit's DRC 39 of them) ended::

    SIGNOFF PASS bethel_doa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup is +0.068422 ns at slow and hold +0.032399 ns at fast, both in func and shift, equal to the ECO stage's own figures to the ps. Electrical (19 of 19) and clocks (16 of 16) pass, routing and parasitics find no open net, the antenna check passes, DRC finds no violation and LVS passes 13 of 13. Power on the workload is 99.6 mW at typical, 32.7 mW of it in the clock network (r11: 136.4 and 69.3 mW), and the static drop is 0.068% (0.82 mV) on VDD. The run wrote its figures to runs/signoff.csv, so record was not compared; lock passed 2 of 2.

The command's check lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    7 of 7 items passed, 46 s
    PASS  placement    3 of 3 items passed, 64 s
    PASS  antenna      1 of 1 items passed, 72 s
    PASS  bench        11 of 11 items passed, 72 s
    PASS  crossings    7 of 7 items passed, 122 s
    PASS  grid         7 of 7 items passed, 130 s
    PASS  equiv        6 of 6 items passed, 133 s
    PASS  parasitics   3 of 3 items passed, 143 s
    PASS  electrical   19 of 19 items passed, 144 s
    PASS  slack        42 of 42 items passed, 147 s
    PASS  corners      12 of 12 items passed, 147 s
    PASS  coverage     3 of 3 items passed, 192 s
    PASS  constrained  19 of 19 items passed, 266 s
    PASS  clocks       16 of 16 items passed, 266 s
    PASS  exceptions   3 of 3 items passed, 266 s
    PASS  sdc          21 of 21 items passed, 267 s
    PASS  gatesim      14 of 14 items passed, 383 s
    PASS  macros       19 of 19 items passed, 400 s
    PASS  mutants      2 of 2 items passed, 455 s
    PASS  routing      6 of 6 items passed, 468 s
    PASS  power        4 of 4 items passed, 501 s
    PASS  rtl          7 of 7 items passed, 692 s
    PASS  ir           2 of 2 items passed, 729 s
    PASS  lvs          13 of 13 items passed, 817 s
    PASS  drc          3 of 3 items passed, 2345 s
    PASS  goals        4 of 4 items passed, 0 s

Own checks
----------

`make -k checks` on r13, alongside the sign-off run, passed every check: the clock tree as above; utilization 52.16%; idle power 6.87% of full load (6.34 of 92.24 mW); four-state (no control output unknown in 512 cycles); scan shift (7 x 1,327 and 277 flops); abutment 107 pairs, 0 mismatches; the views (304 LEF pins, 107 pairs, each mode's SDC equal to its source but for reference registers and propagated clocks); Liberty models within 24.6, 20.1 and 16.5 ps of flat timing; and the array of four, DRC on windows across the seams with 0 violations (4,336 markers at the windows' cut edges set apart, 24 minutes) and LVS by Magic and netgen matching. `make gatesim-views` passed the idle test on r13's hand-off netlist (6,746 cycles).

Not checked
-----------

r13 has not been rebuilt by `make signoff` from a clean clone. The hand-off netlist's gate-level testbench ran its idle test only. The routed GDS was not compared with r11's beyond the sign-off checks.
