r06: first ECO round on the routed database
===========================================

flow/eco.tcl read the extracted parasitics of r04 and reported the worst setup paths. All sit in the fit, and all are electrical: size-1 cells (flop outputs, buf_1, a21oi_1) drive nets of 0.19 to 0.27 pF with slews of 1.2 to 2.9 ns::

    u_fit.read_row[0]    -> u_fit.u_mac.op_a_im[23]     -2.744 ns
    u_fit.read_row[2]    -> u_fit.u_mac.op_a_re[23]     -2.031 ns
    u_fit.u_mac.acc_re[42] -> u_fit.column_bits[0][18]  -1.911 ns (nand3_1 driving 0.215 pF)

The hold misses (-0.48 ns) are on the publish writes into the published factor, captured late on its gated branch, which had 11 pad buffers and a root buffer 180 um south of its 16 leaf buffers.

The round removed 22 pad buffers from eight late branches, added 9 to early branches and one on the published factor's A_CLK, moved six tree-root buffers to the centre of their loads, repaired 88 slew and 116 capacitance violations, repaired setup (57 cells upsized) and hold (41 buffers), and moved the hold buffer behind GRT-0183 below its SRAM, after which antenna repair ran through.

.. list-table::
   :header-rows: 1

   * - figure
     - r04
     - after repair, before routing (old parasitics on changed nets)
   * - setup, slow (TNS)
     - -2.744 (-44.3)
     - -0.269 (-0.70)
   * - hold, fast
     - -0.481
     - +0.006
   * - ck_core insertion max / skew, slow
     - 3.380 / 1.529
     - 2.661 / 0.845
   * - ck_core insertion max / skew, fast
     - 1.812 / 0.940
     - 1.452 / 0.629
   * - cells / area (um2)
     - 94,151 / 1,435,212
     - 94,206 / 1,436,203

The right-hand column is not a sign-off figure: the 1,869 changed nets still carry their old parasitics. Detailed routing with the diodes stopped twice with DRT-1231 on an input pin of an untouched cell whose net had been rerouted, so the round was routed without diodes, and the 159 antenna nets stay open. Skew still misses 0.6 ns at both corners; the spread inside the published factor's tree needs its early leaves padded, which is for a second round.
