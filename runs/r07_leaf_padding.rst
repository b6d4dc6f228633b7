r07: leaf padding, repair at global route and antenna diodes
=============================================================

r07 took the placement of r03 (RTL 8b5de52, the synthesis of r01 to r06) through the clock tree, routing and an ECO stage with the changes that r04 to r06 called for. It decided the clock balancing and the repair steps that r08 then ran on the new synthesis.

Clock tree
----------

In r04 the spread inside the large gated trees (0.86 ns in the published factor's tree) set the skew, and branch padding cannot reach it. The tree stage now pads every early leaf buffer up to the latest leaf with sg13g2_buf_2 cells, after the branches are padded. A first attempt counted inner buffers as leaves too and padded both an inner buffer and the leaves below it, so that the u_buffer tree reached 3.41 ns. Leaves are now buffers that drive no other clock cell. With placement estimates the tree stage ended as follows::

    leaf padding round 0: 799 leaves up to 2.751 ns, target 2.750 ns, 448 pad buffers
    leaf padding round 1: 799 leaves up to 2.807 ns, target 2.750 ns, 32 pad buffers
    cts: setup slow -0.092 ns (total -0.130), hold fast 0.049 ns (total 0.000), 94493 cells, 1437368 um2

After routing and extraction the bulk of the sinks lay between 2.3 and 2.6 ns at slow, but the tree still missed both targets (insertion 3.129 ns, skew 1.422 ns). Two groups lay outside the bulk. About 140 registers of the published factor's tree came at 2.7 to 3.13 ns. About 100 registers of the snapshot buffer's tree came at 1.7 to 2.0 ns, because the tree builder had hung 3,094 registers of the design on inner buffers, next to the leaf buffers that those buffers drive, and leaf padding does not reach them. The ECO stage therefore removes pad buffers from late branches (never the first, which hangs on the trunk) and pads the registers on inner buffers as well.

Repair
------

Setup repair at global route is now limited to the worst endpoint, and antenna repair runs before detailed routing. It inserted 121 diodes and left 0 violations at global route; 17 nets broke the rule after detailed routing. Detailed routing ended with 0 violations in 34 minutes on 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - setup, slow (TNS)
     - hold, fast (TNS)
     - cells
     - area (um2)
   * - tree built
     - -0.235 (-5.5)
     - -0.222 (-22.7)
     - 94,161
     - 1,431,233
   * - tree repaired
     - -0.092 (-0.13)
     - +0.049
     - 94,493
     - 1,437,368
   * - global route
     - -1.311 (-373)
     - -0.515 (-18.9)
     - 94,493
     - 1,437,368
   * - repaired at global route
     - -0.654 (-104)
     - +0.029
     - 94,769
     - 1,443,792
   * - routed, extracted
     - -1.926 (-41.8)
     - -0.091 (-0.21)
     - 94,890
     - 1,444,451

The worst paths after routing are electrical again. The fit's row select drives 0.25 pF from a size-1 flop with a 1.56 ns edge::

    u_fit.read_row[2]$_DFF_P_/Q (sg13g2_sdfrbpq_1)  cap 0.247  slew 1.560  delay 1.353
    place34131/X (sg13g2_buf_1)                      cap 0.267  slew 1.378  delay 1.249
    _229106_/Y (sg13g2_o21ai_1)                      cap 0.147  slew 2.264  delay 2.502
    slack -1.926 ns at u_fit.u_mac.op_a_re[23]

The library's own transition limit (2.51 ns) allows this, so repair_design left it. The route and ECO stages now repair to a limit of 0.75 ns.

ECO stage
---------

The first ECO attempt stopped at the reset removal step (reset_path is not an OpenSTA command, now unset_path_exceptions). The second padded each register on an inner buffer on its own (7,531 pad buffers), and since every cell with a changed pin lost all its wires, 17,612 nets had to be routed again; incremental global routing had not finished after 22 minutes and was stopped. With one pad chain for the registers of each inner buffer and only the changed pins' nets cleared, the third attempt came to 2,422 pad buffers and 2,995 nets. Before routing, with the extracted parasitics on unchanged nets, repair_design at 0.75 ns took setup from -1.926 to -0.326 ns and timing repair to +0.032 ns, and hold repair reached +0.030 ns. Its incremental global route then dropped the trunk rule of two gate drivers' nets (GRT-0273), because sizing had touched them, and was still running after 20 minutes when r08 reached the same stage; the run was stopped there. The ECO stage now holds the tree's cells and nets dont_touch during repair, so that nets with the trunk rule are never rerouted.
