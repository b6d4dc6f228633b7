r14: first release run of commit 166143b, cut off in the own checks
===================================================================

r14 was the first release run of commit 166143b: `make signoff SIGNOFF_FLAGS=--release` in a fresh clone with an empty build folder, on 8 threads for every flow stage. Commit 166143b is r13's flow (c49bdb5) with one change in the views stage only: the abstract LEF's signal pins carry antenna figures (flow/pin_antenna.tcl), which the views check compares with the hand-off netlist.

Result
------

Every stage from synthesis to GDS and the views ran, and the whole sign-off run ended `SIGNOFF PASS bethel_doa: 30 passed; not applicable: frozen, rebuilt, levels, faults`. The own checks then ran until the array's LVS, when the machine that ran it stopped; its build folder and logs were lost with it, and the run has no end time. It therefore does not count as the release run: r16 (runs/r16_release.rst) repeats it to the end. The figures below were read from r14's logs and reports while it ran.

Against r13
-----------

The clean build gives r13's database exactly. The placed, tree, routed, first-round and final databases (cts.odb, route.odb, eco_1.odb, final.odb) are byte for byte equal to r13's, and so are the Liberty models of the three corners. The GDS differs from r13's only in its time stamp (byte 18), and the LEF only in the antenna lines that this commit adds. r13's hand-refreshed stamps and its second ECO round run by hand therefore changed no result: make alone rebuilds it. The stage figures of the flow (flow/figures.tcl, setup at slow and hold at fast in ns) are r13's:

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - hold
     - cells
     - area (um2)
   * - tree
     - -0.080 (TNS -0.186)
     - +0.050
     - 94,316
     - 1,387,544
   * - global route, repaired
     - -0.743 (TNS -140.0)
     - +0.005
     - 95,050
     - 1,406,169
   * - routed, each corner's extraction
     - +0.071
     - +0.008
     - 95,149
     - 1,406,708
   * - ECO round 1
     - +0.076
     - +0.026
     - 95,375
     - 1,409,021
   * - ECO round 2, database of record
     - +0.068
     - +0.032
     - 95,515
     - 1,410,906

How it ran
----------

The run started at 02:48 UTC. Synthesis and placement had ended by about 02:59, the tree stage by about 03:00, the route stage by about 03:20 and the two ECO rounds by about 04:05; the GDS and the views followed by about 04:10, and the sign-off run (`signoff run -j 12 --release`) then took about 19 minutes. These times are those of the stage files as they were listed during the run.

Sign-off
--------

`SIGNOFF PASS bethel_doa: 30 passed; not applicable: frozen, rebuilt, levels, faults`, with lock 2 of 2, electrical 19 of 19, slack 42 of 42, LVS 13 of 13, DRC 3 of 3 (590 of the kit's KLayout rules: the command notes that the kit's extra rules were not run, since this is a release of over 10,000 cells, and that density was not checked), goals 4 of 4 and record 20 of 20 against runs/signoff.csv. Its figures: setup +0.068422 ns, hold +0.032399 ns, power 99.571 mW, wire 4.442e6 um, cell area 1.4109e6 um2, die 3.5202e6 um2, 41,264 timed endpoints, 8 exceptions.

Own checks
----------

Passed before the stop: the clock tree (insertion 1.407 and 1.574 ns, skew 0.328 ns at typical, as r13), utilization (52.16%) and the array's DRC on the seam windows (0 violations, 1,223 s). Not reached: the array's LVS, the models against flat timing and the views check. The views check had passed on r13's database with this commit's LEF before the run.

Stricter antenna deck (probe)
-----------------------------

The sign-off command's notes on closing ('signoff help closing', ihp-sg13g2) say that the kit's antenna deck counts a driver's diffusion as protection even where only a higher metal joins it. A copy of the kit's antenna deck in which only antenna diodes protect, made in a scratch folder and not kept in the repository, ran once on r13's GDS (the same layout as r14's) with KLayout on 4 threads in 15 minutes. It marked two nets over the cumulative ratio of 200:

.. list-table::
   :header-rows: 1

   * - net
     - gate
     - cumulative ratio
     - where the area is
   * - u_fit.table_a_addr[7], from its scan flop into hold36430 and one more load
     - hold36430 at (831.1, 91.7) and (831.1, 93.7) um
     - 201.6, from Metal2 up
     - 197.7 of it on Metal2
   * - an input net of the beam MAC's SRAM u_beam_mac.u_sram.u_macro, most likely A_MEN (u_beam_mac.coeff_enable, from its scan flop)
     - inside the SRAM at (1297.1, 2206.5) and (1297.1, 2208.3) um
     - 223.0, from Metal3 up
     - 172.4 of it on Metal3

Both nets are driven by standard cells, whose outputs join the net through Via1, before Metal2 is patterned, so the ratios that the stricter deck counts are not reached in manufacture; the kit's deck, the route stage's antenna check and sign-off's antenna check pass them. The finding is listed as W16 in the design review. The stricter deck is no check of the project and was run only this once.

Not checked
-----------

The array's LVS, the models and the views check did not run in r14 (see r16). The hand-off netlist's gate-level testbench ran its idle test only (`make gatesim-views` is not part of `make signoff`). The stricter antenna deck ran on r13's GDS, not on the GDS of this run, whose layout is the same.
