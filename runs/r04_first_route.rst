r04: clock tree, routing and GDS of the frozen outline
=======================================================

The placement of r03 (RTL 8b5de52, outline 1531.68 x 2298.24 um) went through the project's clock tree, repair, global and detailed routing, fill, extraction, GDS and views. This was the first pass to GDS, so that every class of violation is seen once.

Clock tree
----------

A first trial below the stock tree builder spread the sinks from 0.63 to 4.79 ns. The tree as built now runs a trunk of sg13g2_buf_16 repeaters 500 um apart north from the ck_core pin, puts a buf_16 after each of the seven clock gates (sg13g2_slgcp_1 alone drove 165 fF in 0.85 ns), and builds the leaves from 16 taps. Estimated from placement with 5% derate, all sinks came to 2.17 to 2.81 ns. After routing and extraction the tree missed both targets::

    slow: insertion mean 2.481 ns, max 3.380 ns, skew 1.529 ns
    fast: insertion mean 1.134 ns, max 1.812 ns, skew 0.940 ns

Two causes were found at global route. The snapshot buffer's gated tree spans the die, because its drop counters were placed near y = 570 um, far from the buffer SRAM in the north, and one sink of the published factor's gated clock arrived at 4.07 ns. The tree was also balanced with clock wires estimated as Metal3 and Metal4, while the router took them to Metal5, which added about 0.6 ns at the worst sink.

Timing
------

The first repair after the tree strung 50 rebuffer cells along one path in the fit's divider and ended at -1.271 ns. The script now removes such chains (159 cells) and repairs again without buffering.

.. list-table::
   :header-rows: 1

   * - stage
     - setup, slow (TNS)
     - hold, fast (TNS)
     - cells
     - area (um2)
   * - tree built
     - -0.271 (-6.5)
     - -0.244 (-33.4)
     - 93,690
     - 1,426,960
   * - tree repaired
     - -0.044 (-0.044)
     - +0.051
     - 94,151
     - 1,435,212
   * - global route
     - -1.286 (-374)
     - -0.932 (-39.3)
     - 94,151
     - 1,435,212
   * - routed, extracted
     - -2.744 (-44.3)
     - -0.481 (-15.3)
     - 94,151
     - 1,435,212

Global route had no overflow after 21 extra iterations, with Metal2 at 55% of its capacity, Metal3 45%, Metal4 24% and Metal5 11%, and 5.97 m of wire. Setup repair at global route finished no pass in 8 minutes and was stopped, and repair_design at that stage was skipped in this run, which left a slew of 2.36 ns against the 0.60 ns limit on A_DIN[22] of the published factor. Detailed routing took about an hour on 6 threads, from 21,491 violations after the first pass to none. check_antennas then found 159 nets, because antenna repair before detailed routing stopped with GRT-0183 (heap underflow) on a hold buffer's net into the published factor's A_DIN[10]. The cell area grew by 1.149 from the synthesized 1,249,321 um2 through the tree and repair, which brings utilization to about 53%.

What follows: an ECO stage on this routed database (repair of slew, setup and hold, local fixes of the late clock sinks, antenna diodes), and in the floorplan a region for the buffer's registers near its SRAM.
