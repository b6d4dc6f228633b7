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

Routed and measured
-------------------

The round's detailed route ended with 0 router violations, and check_antennas then found 167 nets (no diodes). The sign-off command's timing group on the ECO database, with its own extraction, and the project's clock check gave:

.. list-table::
   :header-rows: 1

   * - figure
     - r04
     - r06 routed
   * - setup, slow (endpoints missing)
     - -3.603 ns (633)
     - -0.716 ns (209)
   * - hold, slow / typical / fast
     - -0.404 / -0.438 / -0.456 ns
     - -0.241 / -0.174 / -0.143 ns
   * - removal in shift
     - -0.139 ns
     - -0.113 ns
   * - ck_core insertion max / skew, slow
     - 3.380 / 1.529 ns
     - 2.627 / 0.851 ns
   * - ck_core insertion max / skew, typical
     - not measured
     - 1.700 / 0.554 ns
   * - ck_core insertion max / skew, fast
     - 1.812 / 0.940 ns
     - 1.229 / 0.433 ns

The worst setup path is still the fit's row select into the multiplier's operand register (u_fit.read_row[2] to u_fit.u_mac.op_a_re[23]), and the worst hold path is now inside the fit (u_fit.factor_data[32] to the scan input of u_fit.factor_bits[12]). The insertion delay now meets 2.7 ns at every corner, and the skew meets 0.6 ns at typical and fast but not at slow.

The parasitics check failed on three clock nets whose drivers the round moved (clock_trunk_1_out, clock_trunk_2_out, clock_gated_4_out): they carry no or partial parasitics, which points at opens left by the incremental route. The ECO database was therefore not adopted. r04 stays the routed database of record, and the next round must reroute those three nets in full before anything else. Slew remains high on the angle tables' write data (3.6 ns at slow on A_DIN), and A_DOUT of the published factor still carries 354 fF.
