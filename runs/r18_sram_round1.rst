r18: the SRAM clocks in the ECO stage's first round (experiment)
================================================================

r17 (runs/r17_tree_groute.rst) found the ECO stage's second-round hold buffers at SRAM data inputs, behind the SRAM clock pads that the second round adds. r18 sets the SRAM clocks in the first round instead, so that the first round's hold repair covers them and the second round keeps only what the first round's routing moves.

Change
------

On branch exp-sram-round1 only (not part of the flow), on top of r17: flow/eco.tcl calls balance_srams in round 1 rather than round 2, with the same targets (each SRAM's clock waits for its earliest register, no later than 0.5 ns ahead of the latest sink). The run started from r17's routed database and its extraction (route.odb, route_slow.spef and route_fast.spef) and ran both ECO rounds on 4 threads.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - r17 (4 threads)
     - r18 (4 threads)
   * - ECO round 1: SRAM clock pads
     - none (set in round 2)
     - 1, 3, 1, 0, 0 and 2 on the beam MAC's, the snapshot buffer's, the fit's factor, table A's, table B's and the QR factor's SRAMs
   * - ECO round 1: nets over 0.75 ns; hold endpoints
     - 110; 14 and 4
     - 110; 84 and 4
   * - ECO round 1: edits
     - 311; 394 nets routed again; 57 diodes
     - 464 (76 resized, 191 reconnected, 23 moved, 174 added); 553 nets routed again; 63 diodes
   * - after ECO round 1
     - setup +0.114, hold +0.049
     - setup +0.113, hold +0.034; 95,926 cells, 1,418,654 um2
   * - ECO round 2: slew violations; hold endpoints
     - 41; 83 (80 hold buffers)
     - 44; 29 (29 hold buffers)
   * - ECO round 2: edits
     - 314; 292 nets routed again; 9 diodes
     - 217 (106 reconnected, 7 moved, 41 resized, 63 added); 192 nets routed again; 4 diodes
   * - after ECO round 2
     - setup +0.114, hold +0.025; 95,972 cells, 1,419,216 um2
     - setup +0.113, hold +0.046; 95,993 cells, 1,419,581 um2
   * - clock tree after round 2 (flow/checks/clock_tree.py on the round's slow and fast extraction)
     - insertion mean and max 2.167 and 2.340 ns, skew 0.443 ns at slow; 0.959, 1.042 and 0.212 ns at fast
     - 2.162 and 2.337 ns, skew 0.427 ns at slow; 0.956, 1.039 and 0.190 ns at fast

For the clock tree figures the check ran without a typical extraction, which the experiments do not write; it then estimates typical wires from placement and fails on typical skew (0.687 ns in r18), which is not a figure of the layout and is not taken here. r16's figures for comparison: 2.182 and 2.411 ns, skew 0.483 ns at slow; 0.971, 1.097 and 0.244 ns at fast.

Reading
-------

The SRAM clocks' hold cost moves into the first round as expected (84 hold endpoints there, 29 in the second round against 83), and hold ends at +0.046 ns instead of +0.025 ns. The two rounds together make 681 edits against r17's 625, so the total does not fall: the SRAM clocks' hold buffers are made in either round, and each buffer counts as an added cell and one or more reconnected loads. The second round still makes 217 edits: 44 nets over the 0.75 ns transition target and 29 hold endpoints that the first round's own routing moved under the 0.05 ns margin.

After three attempts (r15, r17 and r18) the ECO stage's edits are not a handful. Best figures: 625 edits over two rounds in r17, and 217 in a second round in r18, against 865 and 363 in the flow of record (r16). The causes, in order of their share: repair to the 0.75 ns transition target on extraction, which the global-route estimate underrates by about 100 nets even with a 20% margin; hold repair at SRAM data inputs once the SRAM clocks are delayed towards their registers, which can only move into an earlier stage if the SRAM clocks are set before the route stage's hold repair, on the tree stage's estimates; and the hold that each round's own routing moves under the 0.05 ns margin.

r18 ran no GDS, views, sign-off or own checks other than the clock tree check above.
