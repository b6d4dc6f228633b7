r09: buffers at the SRAM pins, a lower clock tree, `make record` from a fresh clone
==================================================================================

r09 is the database of record. The RTL is unchanged (8b5de52) and synthesis gives the same netlist as r08 (150,225 cells; the statistics are identical). Each flow change answers a sign-off miss of r08:

.. list-table::
   :header-rows: 1

   * - r08 miss
     - cause read in r08's reports
     - change (commit f93f4f2 unless noted)
   * - setup -0.353 ns, 27 angle-table reads
     - a size-1 repair buffer drove 87 fF of wire from A_DOUT, 1.3 ns from pin to register, and the table clocked 0.09 ns after its read registers
     - flow/sram_pins.tcl: a buf_4 at every SRAM output pin, in its pin mouth, before repair; the SRAM clocks wait for their earliest register but arrive by 0.35 ns under the padding limit at the latest
   * - slew 3.326 ns and 398 fF on the tables' write data
     - one size-1 buffer drove pins of both tables about 1 mm apart (RSZ-0075)
     - flow/sram_pins.tcl: each net into pins of several SRAMs gets a buf_4 at each of them (72 buffers)
   * - capacitance 82.6 fF on the factor SRAM's A_DOUT[43]
     - the pin drove its own wire to the first buffer
     - the pin buffers above
   * - fanout 16 on 13 clock-tree buffers
     - the tree builder's upper levels drive 16 buffers each
     - split_fanout in flow/clock_balance.tcl: a twin beside each such buffer takes the eastern half of its loads (13 twins)
   * - clock-pin slew 245.7 ps on 6 pins
     - a buf_4 was the last pad of an inner register group
     - the last pad of each group is a buf_8
   * - insertion 2.939 ns (target 2.7)
     - the tree was padded to 2.75 ns in the tree stage and grew by up to 0.2 ns through routing and the ECO stage
     - padding to 2.45 ns in the tree stage and 2.55 ns in the ECO stage; leaf pads that legalization moved more than 25 um from their load leave the tree in the ECO stage (999664a, design review W10)
   * - 10 antenna nets
     - the ECO's diodes came from global-route guides only
     - up to two rounds of check_antennas, diodes and detailed routing on the routed wires (flow/eco_route.tcl)
   * - hold -0.003 ns, and sign-off 0.1 ns worse than the ECO's own setup figure
     - margins of 0.02 (setup) and 0.03 ns (hold)
     - ECO repair margins of 0.1 and 0.06 ns

How it ran
----------

`make record` ran in a fresh clone of commit f93f4f2 with build/ linked to an empty folder: synthesis at 19:55, placement, the tree, global and detailed routing, fill and extraction by 21:09 on 8 threads. The ECO stage's first attempt was stopped after the clock check on route.odb showed a leaf 3.64 ns late (below); the clone was updated to commit 999664a, which changes only flow/eco.tcl, and `make record` again ran from the ECO stage on, since every earlier stage's inputs were unchanged by content. The ECO stage and its routing took 56 minutes, GDS and views 7, and the sign-off command started at 22:32 with the pending list of commit 1c5385a. The own checks ran alongside it with `make -k checks` in the same clone (work folder apart), since the make target runs them only after the sign-off command and the LVS of the array of four alone takes hours. After the sign-off command, `make record` ran the checks itself as well: clock tree, utilization, idle power, four-state, scan shift and abutment passed again, and it was stopped in the array check at landing. lock was not applicable in the clone, which has no locked limits beside it; `signoff run signoff/bethel_doa.toml --only lock` in the working repository passes (2 of 2).

Placement to routing
--------------------

The flow's own figures (flow/figures.tcl), setup at slow and hold at fast in ns:

.. list-table::
   :header-rows: 1

   * - stage
     - setup (TNS)
     - hold (TNS)
     - cells
     - area (um2)
   * - tree built
     - -0.364 (-6.3)
     - -0.235 (-23.9)
     - 93,991
     - 1,430,319
   * - tree repaired
     - -0.016 (-0.03)
     - +0.050
     - 94,340
     - 1,436,194
   * - global route
     - -0.881 (-258)
     - -0.760 (-6.7)
     - 94,340
     - 1,436,194
   * - repaired at global route
     - -0.668 (-74.0)
     - +0.037
     - 94,974
     - 1,451,723
   * - routed, extracted
     - +0.067
     - -0.023 (-0.04)
     - 95,062
     - 1,452,202
   * - ECO stage, routed, extracted
     - +0.111
     - -0.011 (-0.02)
     - 98,165
     - 1,490,056

Placement put 304 buffers at SRAM output pins and 72 at shared SRAM input nets. The tree split 13 buffers of fanout 16 and padded 16 branches and 812 leaves to 2.45 ns; the SRAM clocks got up to three pad buffers each, so as to arrive at least 0.05 ns before their earliest register and by 2.1 ns at the latest (cts.log). Detailed routing took 33 minutes on 8 threads, with 88 diodes from global routing and 17 antenna nets after detailed routing, which the ECO stage repairs.

The clock in the routed database
--------------------------------

Read on route.odb with its extracted parasitics, the factor SRAM's gated tree (clock_gate_2, 106 sinks) ran from 2.14 to 3.64 ns at slow. Its latest register's path::

    clkbuf_0_clock_gated_2_out_regs/X (sg13g2_buf_16)   8 loads   0.270 pF   8.918
    clock_leaf_pad_31/X (sg13g2_buf_2)                  1 load    0.252 pF   slew 0.804   9.648
    clkbuf_4_2__f_clock_gated_2_out_regs/X (sg13g2_buf_16)                               10.098

The pad had been put beside its leaf at (128.9, 230.6) um in the tree stage, and legalization placed it at (129.8, 321.3) um, 183 um away by the ECO's measure, from where its wire ran round an SRAM. The fit channel there also holds the new SRAM pin buffers. The ECO stage now removes such pads before balancing and again after its own legalization: 1 before and 22 after (25 to 38 um from the next pad of their chain). Balancing then removed 8 branch pad buffers and added 2,889 leaf pads, and the SRAM clocks were padded to no more than 0.5 ns ahead of the latest sink (2.587 ns by the ECO's estimate).

ECO stage
---------

With the tree dont_touch, repair_design resized 91 cells and inserted 97 buffers, setup repair to a margin of 0.1 ns found one endpoint, hold repair to 0.06 ns inserted 75 buffers and the shift-mode reset removal one more. 1,399 nets had lost their wires. Global routing added 69 diodes, every net was routed again on its guides (0 violations), and the first antenna round found 9 nets on the routed wires, gave them diodes and routed them again; the second round found none.

The project's clock check on the views' parasitics (flow/checks/clock_tree.py):

.. list-table::
   :header-rows: 1

   * - corner
     - insertion mean
     - insertion max
     - skew
   * - slow
     - 2.402
     - 2.563
     - 0.536
   * - typical
     - 1.571
     - 1.688
     - 0.379
   * - fast
     - 1.102
     - 1.240
     - 0.332

The insertion delay now meets 2.7 ns at every corner (r08: 2.939 ns at slow) and the skew meets 0.6 ns.

Sign-off
--------

The whole run (`signoff run signoff/bethel_doa.toml -j 12 --record`, 1 hour 42 minutes, the kit's DRC 83 of them) ended::

    SIGNOFF FAIL bethel_doa (not signed off): 25 passed; failed: clocks; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

antenna now passes (r08: 10 nets), and so do drc, lvs (13 of 13), rtl (7 of 7) and the rest. The misses::

    fail setup/func/slow_1p08V_125C: -0.065484 ns, u_qr.g_band[0].u_rotator.stage_vectoring[1]$_DFF_PN0_/Q to u_qr.g_band[0].u_rotator.stage_xa[16][25]$_DFF_P_/D; 2 of 19640 endpoints miss, by 0.07543 ns in all
    fail hold/func/fast_1p32V_m40C: -0.008956 ns, u_fit.factor_sram_wdata[27]$_SDFF_PN0_/Q to u_fit.table_a_data[7]$_DFF_P_/SCD; 2 of 19631 endpoints miss, by 0.01671 ns in all
    fail slew/func/slow_1p08V_125C: 6 pins over; worst u_fit.u_factor_sram.u_macro/A_DIN[13] 0.8367 ns (at most 0.5952), u_fit.u_factor_sram.u_macro/A_DIN[8] 0.6677 ns (at most 0.5952)
    fail slew/func/typ_1p20V_25C: 290.79 ps (at most 150), u_fit.factor_sram_wdata[19]$_SDFF_PN0_/CLK; 5 of 9575 pins over

Shift mode shows the same hold and slew misses. The angle tables' read paths, r08's 27 setup misses, now meet: a buf_4 stands at each A_DOUT pin and the tables clock ahead of their read registers. Capacitance and fanout meet (the run counts diodes as capacitance, not fanout). The six slew misses are SRAM write-data pins: A_DIN[4], [8] and [13] of the fit's factor SRAM are fed by hold delay cells, and its A_DIN[32] and the QR factor SRAM's A_DIN[33] and [34] by repair buffers over long wires (design review W11). The clock-pin slew is on five registers behind the leaf buffer whose displaced pad the ECO stage removed (W12). The clocks row had been taken out of the pending list before the run, since r08's six pins behind a buf_4 group pad were fixed; the run therefore reports clocks as failed, not open, and the row is back in signoff/pending with r09's figure.

Power on the bench's workload is 136.3 mW at typical (r08: 132.5), 69.3 mW of it in the clock network, which now holds 6,110 buffers; static drop is 0.11% on VDD.

The project's own checks on r09 (`make -k checks` in the same clone, with its own work folder, alongside the sign-off run): clock tree as above; utilization 54.43%; idle power 6.16% of full load (7.95 of 129.02 mW); four-state (no control output unknown in 512 cycles) and scan shift (7 x 1,327 and 277 flops) pass; abutment 107 pairs, 0 mismatches; Liberty models within 30.0, 24.2 and 22.0 ps of flat timing (largest on scan_in[7] and scan_out[7], timed by ck_ring); the DRC of the array of four on windows across the seams, 0 violations (4,290 markers at the windows' cut edges set apart). The LVS of the whole array started on r09's GDS after the seam DRC and had not finished when this record was written. On r08's GDS it ran from 19:50 and was stopped by the check's 4-hour limit (`FAIL cannot run: python3 timed out after 14400 s`); its log's last line is the RF MOS model mapping at 21:16, and nothing more was logged in the remaining 2.5 hours.

What is left calls for a scripted ECO on the routed database rather than another full run: the two setup paths, hold buffers on the two scan inputs, buffers at the six SRAM data pins after hold repair, and a second buffer for the leaf whose registers see 290.8 ps.

Closing ECO, first try (not signed off, not adopted)
----------------------------------------------------

`flow/eco_fix.tcl` ran on a copy of r09's final database (the make target eco-fix): six buffers at the SRAM data pins that missed their slew limit, a twin beside clkbuf_4_2__f_clock_gated_2_out_regs for its four farthest registers, setup repair to a 0.2 ns margin with the tree dont_touch (it only swapped pins on 6 cells, 0.111 to 0.144 ns), hold repair to 0.08 ns (92 buffers), then routing of every net on its guides with two antenna rounds (4 nets, then 0). The flow's own figures::

    fix_before: setup slow 0.111 ns (total 0.000), hold fast -0.011 ns (total -0.019), 98165 cells, 1490056 um2
    final: setup slow 0.062 ns (total 0.000), hold fast 0.028 ns (total 0.000), 98274 cells, 1491745 um2

The flow's report has no slew miss left (three fanout figures of 10 count antenna diodes, which sign-off counts as capacitance only). Routing every net again cost 0.05 ns of setup at the flow's figures, and with the gap to sign-off's extraction on wire-heavy paths (design review W13, about 0.18 ns in r09) its setup would still miss, so the result was not put through sign-off in this session and r09 stays the database of record. eco_fix.tcl repeats the ECO stage's legalization block, and sram_pins.tcl the clock_buffer pattern of clock_balance.tcl; they are to be shared when eco.tcl next changes, since changing it now would run the record's ECO stage again.
