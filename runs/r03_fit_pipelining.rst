r03: placement with repair and the pipelined fit
================================================

With the fit's fanout cuts and prefix adders and a timing repair step after detailed placement, the same floorplan placed at a worst setup slack of -0.107 ns on a single endpoint, within the 5% of the period (-0.35 ns) that the trial netlist allows. The next paths were at +0.04 to +0.06 ns, all in the fit's divider and multiplier.

.. list-table::
   :header-rows: 1

   * - figure
     - r02
     - r03
   * - worst setup slack (ns)
     - -0.577
     - -0.107
   * - total negative slack (ns)
     - -49.6
     - -0.107
   * - hold, ideal clocks (ns)
     - -0.602
     - -0.590
   * - die (um)
     - 1529.28 x 2294.46
     - 1531.68 x 2298.24
   * - utilization before the tree
     - 49.7%
     - 49.7%

The synthesized netlist has 150,097 cells, 78,471 of them buffers that are removed at the floorplan, which leaves 71,620 logic cells with 9,582 flops and 7 clock gates. The floorplan also adds 9,773 tie cells: 8,749 on the reset pins of flops without a reset, since every IHP flop has a reset pin, 992 on the SRAMs' A_DLY and BIST pins and 4 on flop data inputs. The scan chains are 7 of 1,328 flops on ck_core and one of 277 on ck_ring, and the floorplan check passes on the placed database.

The fit's own placement in isolation still missed by 0.89 ns after repair (the reciprocal square root's remainder loop), so its margin in the full placement rests on where the placer puts it. Open after this run: the Metal5 straps cover only the SRAMs, since straps across the whole core stopped the grid generator (PDN-0179), and the static drop has not been analysed.
