r05: first sign-off pass on the routed design
=============================================

The sign-off command ran on the routed database and GDS of r04, as separate groups with their own output folders so that they could run side by side (`signoff run signoff/bethel_doa.toml --only GROUP --out ...`). This is not a sign-off run in itself, and the whole run with --record has not been made.

.. list-table::
   :header-rows: 1

   * - group
     - pass
     - fail
   * - function
     - lock, design, bench, coverage, mutants, gatesim (14 of 14)
     -
   * - logic
     - size, structure, equiv, crossings
     - rtl
   * - timing
     - corners, parasitics, sdc, constrained, exceptions
     - slack, clocks, electrical
   * - layout
     - placement, grid, routing, macros, power, ir
     - antenna
   * - decks
     - drc, lvs
     -
   * - project
     - goals
     - record

The tool's lines for the failures::

    fail setup/func/slow_1p08V_125C: -3.6033 ns, u_fit.read_row[0]$_DFF_P_/Q to u_fit.u_mac.op_a_im[23]$_SDFFCE_PN0P_/D; 633 of 19654 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.45629 ns, u_qr.u_factor.sram_write_data[14]$_SDFF_PP0_/Q to u_fit.factor_sram_wdata[14]$_SDFF_PN0_/D; 75 of 19645 endpoints miss
    fail removal/shift/slow_1p08V_125C: -0.13862 ns, rst_core_n to u_core_reset.stage2$_DFF_PN0_/RESET_B; 4 of 833 endpoints miss
    fail slew/func/slow_1p08V_125C: 428 pins over; worst u_fit.u_factor_sram.u_macro/A_DIN[22] 2.638 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 169 pins over; worst u_fit.u_factor_sram.u_macro/A_DOUT[22] 351.8 fF (at most 64)
    fail fanout/func/slow_1p08V_125C: 16 pins over; worst clkbuf_0_clock_gated_2_regs/X 16 (at most 8)
    fail slew/func/typ_1p20V_25C: 275.53 ps (at most 150), u_qr.u_factor.publish_done$_DFF_PN0_/CLK; 4 of 9582 pins over
    fail nets: 159 nets break an antenna rule: ... net38476 on Metal3 at u_fit.table_a_data[14]$_DFF_P_/D (ratio 257.14, at most 200.00) ...
    fail registers: 3929 of 9054 registers' next states differ from the RTL: u_beam_mac.staged[0][0], ...

Setup fails only at the slow corner (typical +0.808 ns, fast +2.333 ns). The worst paths start at the fit's row select, as in r02, but are now 3.6 ns long: the published factor and its read registers ended up far apart, which is also why A_DOUT of that SRAM carries 352 fF against its 64 fF limit. The hold misses are the publish writes from the QR unit into the fit, which cross from the QR's gated tree to the published factor's tree, whose late sink (r04) makes the capture clock late. Both point at the floorplan: the fit's channel between the factor SRAMs is narrow, and the fit's logic is spread across the south half of the die.

Figures that pass: static drop 0.109% (1.3 mV) with feed points every 100 um on the TopMetal1 pins, power 121.1 mW on the workload (clock 53.9 mW, sequential 48.5 mW), 0 router violations, 4.40 m of signal wire and 604,807 vias, utilization 52.86%.

The rtl comparison lists 3,929 registers whose next state differs from the RTL as the check reads it. The final netlist is proved equal to the synthesized one (equiv), and every bench run passes on both netlists from random starts (gatesim), so the difference lies between the RTL as read by the check and the synthesized netlist. Its cause was not found in this session.

lvs passed (13 of 13 items, 53 minutes), with the kit's SRAMs as black boxes. The project's own idle-power check gave 6.74% of full load (7.67 against 113.78 mW of standard-cell power at typical). drc passed with the kit's main and extra rules (3 of 3 items, 106 minutes on the 3.52 mm2 die). Not run: the assembled array's DRC and LVS.
