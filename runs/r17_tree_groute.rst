r17: the tree's edits at global route (experiment)
==================================================

r15 (runs/r15_route_margins.rst) left most of the ECO stage's second-round edits as hold buffers, and read them as the cost of the first round's tree edits, which move clock arrivals after hold has been repaired. r17 tests that reading: the tree's edits move ahead of repair and detailed routing, and the ECO stage keeps only what extraction shows.

Change
------

On branch exp-tree-groute only (not part of the flow), with r15's repair margins:

- flow/route_tree.tcl, a session of its own between the tree and route stages, reads the tree stage's database, routes it globally with the route stage's layers and adjustments, and on the global-route parasitics splits leaves whose registers lie across the SRAM stack, sizes up tree buffers with an edge over 0.15 ns, and trims and pads the branches and leaves to the ECO stage's targets (2.55 ns, pads no earlier than 2.10 ns). It writes cts_tree.odb, from which the route stage starts again with a global route of its own. In the route stage's session itself, the trimming by odb left the global-route parasitics inconsistent, and the next repair stopped with EST-0104 (two attempts), hence the separate session.
- flow/clock_balance.tcl holds the leaf split and the sizing of weak tree drivers as procedures (split_far_leaves, upsize_weak_drivers), which the ECO stage calls as before.

The run started from r16's tree database (cts.odb, the same figures as r13's) and ran on 4 threads, like r15, beside the release run; its figures are compared with r15's.

Figures
-------

On global-route parasitics the tree session split the same two leaves that r13's ECO stage splits (clkbuf_4_2__f and clkbuf_4_14__f of the factor SRAM's gated tree, 1 and 4 of 7 registers to the twin), sized clock_repeater_3 (0.244 ns edge) to a buf_8, removed 11 branch pads in seven branches whose latest sinks read 2.60 to 2.86 ns, and added no leaf pad (leaves up to 2.679 ns). Global-route hold at fast went from -0.429 to -0.154 ns.

.. list-table::
   :header-rows: 1

   * - stage
     - r15 (4 threads)
     - r17 (4 threads)
   * - repair at global route
     - 1,522 slew violations, 1,206 cells resized, 1,165 buffers; 123 hold endpoints, 56 hold buffers
     - 1,523 slew violations, 1,203 cells resized, 1,181 buffers; 109 hold endpoints, 113 hold buffers
   * - routed, each corner's extraction
     - setup +0.021, hold +0.020; 95,718 cells, 1,416,097 um2
     - setup +0.089, hold +0.032; 95,689 cells, 1,415,932 um2
   * - ECO round 1: tree edits
     - two leaves split, tree buffers sized up, branches trimmed and padded
     - no split, no sizing; six leaf pads
   * - ECO round 1: nets over 0.75 ns, hold endpoints
     - 104, 24
     - 110, 14 (and 4 more after the reset-removal pass)
   * - ECO round 1: edits
     - 355 (71 resized, 152 reconnected, 18 moved, 111 added, 3 removed)
     - 311 (76 resized, 119 reconnected, 18 moved, 98 added); 394 nets routed again; 57 diodes in one antenna round
   * - after ECO round 1
     - setup +0.073, hold +0.051; 95,887 cells, 1,417,781 um2
     - setup +0.114, hold +0.049; 95,844 cells, 1,417,431 um2
   * - ECO round 2: slew violations, cells resized, buffers
     - 44, 40, 34 in 45 nets
     - 41, 35, 29 in 43 nets
   * - ECO round 2: SRAM clocks, hold endpoints, hold buffers
     - SRAM pads not read; 77, 76
     - 6 pads on four SRAMs; 83, 80
   * - ECO round 2: edits
     - 317 (153 reconnected, 7 moved, 40 resized, 117 added)
     - 314 (154 reconnected, 8 moved, 35 resized, 117 added); 292 nets routed again; 9 diodes
   * - after ECO round 2
     - setup +0.068, hold +0.035; 96,012 cells, 1,419,485 um2
     - setup +0.114, hold +0.025; 95,972 cells, 1,419,216 um2

Reading
-------

The tree's edits at global route took the splits and sizing out of the ECO stage and cut its first round to 311 edits (r15: 355, r14: 502); the ECO stage's two rounds make 625 edits against r15's 672 and r14's 865, and setup at slow ends 0.046 ns better than r14's. The second round did not shrink: its 83 hold endpoints are at SRAM data inputs (the worst at u_buffer.u_sram.u_macro/A_DIN[10], -0.049 ns), and they follow the SRAM clock pads that the second round adds (balance_srams: 1, 3, 0, 0, 0 and 2 pads), which delay each SRAM's clock towards its earliest register after the first round has repaired hold. r15's reading, that the second round's hold buffers follow the first round's leaf edits, was therefore wrong for most of them: they follow the SRAM clocks. The next attempt (r18) sets the SRAM clocks in the first round, ahead of its hold repair.

r17 ran no GDS, views, sign-off or own checks. The hold of +0.025 ns at fast is the flow's figure after the second round, under the 0.05 ns margin of the ECO stage's repair, since the second round's own routing moved it; sign-off did not read it.
