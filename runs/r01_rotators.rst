r01: trial synthesis and the number of rotator pipelines
=========================================================

The first synthesis through the stock flow ran on the RTL with two rotator pipelines (ROTATORS = 2) and an early fit. It mapped to 210,138 cells, of which 108,420 were buffers that ABC leaves behind, so 100,255 logic cells and 12,010 flops. One rotator pipeline came to about 23,300 cells and 296,000 um2, the fit to about 38,000 cells. The unit's own trial synthesis (Yosys, generic cells) agreed in proportion:

.. list-table::
   :header-rows: 1

   * - QR update
     - cells
     - flops
   * - one rotator pipeline
     - 16,078
     - 2,134
   * - ROTATORS 1
     - 23,848
     - 3,291
   * - ROTATORS 2
     - 43,845
     - 5,958
   * - ROTATORS 3
     - 63,600
     - 8,516

Each pipeline holds 20 stages of four 26-bit lanes, so about 2,100 flops and 64 adders, which is what the count reflects. With one pipeline the macro comes to about 72,000 logic cells as synthesized (r03), with two to about 100,000 and with three to about 125,000. One pipeline is therefore the value nearest the 31,000 cells of the plan, and ROTATORS was set to 1. The specification's planned size for the sign-off size check is 62,000 cells, which allows 93,000 synthesized logic cells. With two pipelines that check would fail.

The placement of this netlist missed setup by 4.8 ns (TNS -26,759 ns). It was not analysed further, since the RTL changed under it.

What was not checked: the cell count with three pipelines was not synthesized through the stock flow, and is the unit's figure scaled.
