r08: synthesis with RTL register names, to GDS and sign-off
===========================================================

r08 is the database of record. The RTL is unchanged (8b5de52). Synthesis now keeps each state register's written encoding (SYNTH_ARGS = -nofsm) and maps the register arrays to flops before synthesis (flow/synth_canonicalize.tcl), and the whole flow ran again from a clean build folder with the route and ECO stages of r07.

Why the synthesis changed
-------------------------

The sign-off rtl comparison failed on r04 with 3,929 registers that differed, although equiv and gatesim passed. Two stock synthesis steps caused it together. Yosys re-encoded the fit's decode registers (a_select, b_select, preload_select, freeze_attempt_number), and the comparison's guesses for those state machines clashed. After such a clash, the comparison no longer pairs merged registers with the flop that survived. That left every register behind three clock gates unpaired, because one flop now drives the enables of four gates. Yosys had also widened the fit's x and u arrays into rows of several elements, so that their flops lost the element names that the comparison pairs by. On a database made from the netlist alone, the comparison went as follows:

.. list-table::
   :header-rows: 1

   * - synthesis
     - registers that differ
   * - stock (r04 netlist)
     - 3,970 of 9,029, and six address inputs of the working factor
   * - keep on every flop
     - 560
   * - -nofsm
     - 196, all in the x and u arrays
   * - -nofsm, arrays mapped before synthesis
     - 0 (7 of 7 items pass)

The netlist has 150,225 cells (+128) and 9,575 flops (-7), with area within 0.3% of r04's.

Placement to routing
--------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup, slow (TNS)
     - hold, fast (TNS)
     - cells
     - area (um2)
   * - placed (estimated)
     - +0.100 with a 0.1 ns margin
     - -
     - 90,410
     - -
   * - tree built
     - -0.431 (-9.1)
     - -0.224 (-27.1)
     - 93,852
     - 1,427,238
   * - tree repaired
     - -0.068 (-0.07)
     - +0.050
     - 94,289
     - 1,434,552
   * - global route
     - -0.766 (-260)
     - -0.238 (-4.7)
     - 94,289
     - 1,434,552
   * - repaired at global route
     - -0.619 (-74.2)
     - +0.033
     - 94,977
     - 1,451,075
   * - routed, extracted
     - -0.130 (-0.13)
     - -0.017 (-0.04)
     - 95,072
     - 1,451,593

Repair at global route now works to a 0.75 ns transition limit. The routed slack is -0.130 ns, where r07 (the same scripts with the library's limit) ended at -1.926 ns. Antenna repair inserted 95 diodes and left none at global route, and 18 nets broke the rule after detailed routing, which took 30 minutes on 8 threads with 0 violations left. The clock tree after routing missed its targets at slow (insertion 2.893 ns, skew 1.203 ns), which the ECO stage addresses.

ECO stage
---------

flow/eco.tcl read the routed database with its extracted parasitics. Ten late branches lost one to three pad buffers, 2,597 pad buffers went in front of early leaves and of the register groups on inner buffers, and the six SRAM clocks were padded to arrive just before their earliest register. With the tree's cells and nets held dont_touch, repair_design at 0.75 ns fixed 170 slew and 3 fanout violations (84 cells resized, 125 buffers), setup repair sized two cells, hold repair inserted 111 buffers, and the reset pins' removal of shift mode took 61 more. 1,540 nets had lost their wires, and the incremental global route and antenna repair (63 diodes) ran through.

Incremental detailed routing then stopped twice with DRT-1231 on output pins of untouched clock buffers, twelve and eleven of them, whose access points it had not computed; clearing those nets' wires only moved the error to other pins. The stage therefore routes every net again on its guides, which took 36 minutes on 8 threads and ended with 0 violations and no open net. The router's own figures with the extracted parasitics::

    final: setup slow -0.253 ns (total -0.510), hold fast -0.011 ns (total -0.011), 98043 cells, 1483169 um2

The project's clock check on the views' parasitics (flow/checks/clock_tree.py) gives:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion mean
     - insertion max
     - skew
   * - slow
     - 2.611
     - 2.939
     - 0.529
   * - typical
     - 1.703
     - 1.951
     - 0.393
   * - fast
     - 1.193
     - 1.398
     - 0.318

Skew now meets 0.6 ns at every corner. The insertion delay misses 2.7 ns at slow, because the latest branches had no pad buffer left to remove and their own trees end at 2.9 ns.

Sign-off
--------

The whole run (`signoff run signoff/bethel_doa.toml -j 12 --record`, 2 hours 5 minutes, the kit's DRC 91 of them) ended::

    SIGNOFF FAIL bethel_doa (not signed off): 24 passed; failed: rtl, record; open: antenna, slack, clocks, electrical

rtl and record failed only on their rows in the pending list, which the run read before it was updated for r08 (`nothing fails under the pending row bethel_doa:rtl: remove the row`). The rtl comparison itself passed all seven items, with one of 30,860 points resting on 20,000 random cycles. The open items::

    fail setup/func/slow_1p08V_125C: -0.35348 ns, u_fit.u_table_a.u_macro/A_DOUT[34] to u_fit.table_a_data[34]$_DFF_P_/D; 27 of 19640 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.003096 ns, u_qr.u_factor.sram_write_data[46]$_SDFF_PP0_/Q to u_qr.u_factor.u_sram.u_macro/A_DIN[46]; 1 of 19631 endpoints miss
    fail slew/func/slow_1p08V_125C: 27 pins over; worst u_fit.u_table_b.u_macro/A_DIN[15] 3.326 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 15 pins over; worst wire35924/X 398.3 fF (at most 300)
    fail fanout/func/slow_1p08V_125C: 13 pins over; worst clkbuf_0_clock_gated_2_out_regs/X 16 (at most 8)
    fail slew/func/typ_1p20V_25C: 245.69 ps (at most 150), u_buffer.drops[0]$_DFF_PN0_/CLK; 6 of 9575 pins over
    fail nets: 10 nets break an antenna rule (worst ratio 668.81 on Metal3 at output34261/A)

The setup misses are all SRAM reads of the angle tables: the table clocks at 2.58 ns, 5.48 ns of access time, and then 1.3 ns of wire and two repeaters to registers that placement put far from the pins, although the floorplan leaves a register band in front of table A's pins for them. The write data of both tables hang on one sg13g2_buf_1 about 1 mm from its pins, which repair could not buffer (RSZ-0075). Both call for the read and write registers of the tables to be placed in front of their pins, and for a buffer at each SRAM pin, in the next round.

The project's own checks on r08: utilization 54.23%, idle power 6.37% of full load (7.97 of 125.19 mW), four-state and scan shift pass (7 x 1,327 and 277 flops), abutment 107 pairs, Liberty models within 26.3, 19.4 and 17.1 ps of flat timing, and the DRC of the array of four on windows across the seams with 0 violations.

The tree stage of r08 ran with flow/clock_balance.tcl as it stood before the ECO's procedures for inner registers and trimming were added; the procedures that the tree stage calls are unchanged in the committed file. The ECO stage ran by hand: eco.tcl as committed, then eco_route.tcl alone from eco_placed.odb twice while the incremental routing stopped with DRT-1231, and a third time with every net routed again, which is the committed script.
