r11: the mend stage with trunk nets routed whole
================================================

r11 is the database of record. It is r10 with two changes to the mend stage (flow/mend.tcl), each from a failure of r10 (runs/r10_closing.rst):

.. list-table::
   :header-rows: 1

   * - r10 failure
     - cause
     - change
   * - two trunk nets open (clock_gated_0_out, clock_west_5_0_out), sign-off routing and parasitics
     - the incremental router rewrites every net with the trunk rule whenever it runs (all 33 of them changed in each route) and left two of them in pieces
     - every route of the mend stage starts with all 33 trunk nets without wires, so that they are routed whole from their guides, as the closing stage routes every net (77519f1); an earlier attempt that routed again only the trunk nets whose wires changed did not converge and was stopped (40dfcca)
   * - insertion 3.085 ns and skew 1.018 ns at slow, own clock check
     - the closing stage's twin of clkbuf_4_14__f_clock_gated_2_out_regs shares its leaf's input net, which a buf_2 pad drives with a 0.744 ns edge
     - a tree buffer under buf_8 whose output edge is over 0.3 ns at slow becomes a buf_8 (clock_leaf_pad_2426, 0.747 ns)

The stages to the closing stage are r10's, unchanged by content. The mend stage's log::

    mend_before: setup slow -0.100 ns (total -0.100), hold fast 0.045 ns (total 0.000), 98208 cells, 1490682 um2
    mend: clock_leaf_pad_2426 (sg13g2_buf_2) at 0.747 ns becomes a buf_8
    mend: u_qr.g_band[0].u_rotator.stage_xa[16][25]$_DFF_P_/D misses by -0.100 ns with slew 0.384 ns, mend_wire_1 beside _160194_
    mend: 33 trunk nets to route whole
    mend: antenna round 1, 0 nets over the ratio
    mend: setup slow 0.005 ns (total 0.000), hold fast 0.045 ns (total 0.000), 98209 cells, 1490711 um2

The detailed route of the trunks, the two new nets and the pad's nets ended with 0 violations. Every net of the flow's slow SPEF forms one connected resistor network between its pins (read on final_slow.spef of the mend stage; this is a reading, not a check of the project's). The worst setup endpoints are u_fit.u_mac.loop_re[43] at +0.005 ns and the rotator's stage_xa[16][25] at +0.01 ns; the worst hold endpoint is table B's A_ADDR[3] at +0.04 ns. The flow's electrical report at slow lists only three fanout figures of 10 that count antenna diodes.

How it ran
----------

`make record` ran in the same clone at commit 77519f1 with the empty pending list of commit 9d17afa. Only the mend stage, GDS, views and sign-off ran: mend 20 minutes on 8 threads, GDS and views 11, and the sign-off command started at 05:46. The own checks ran alongside it with `make -k checks` (work folder apart).

The project's clock check on the views' parasitics, which now carry each corner's own scaling (flow/checks/clock_tree.py):

.. list-table::
   :header-rows: 1

   * - corner
     - insertion mean
     - insertion max
     - skew
   * - slow
     - 2.457
     - 2.625
     - 0.556
   * - typical
     - 1.576
     - 1.693
     - 0.378
   * - fast
     - 1.084
     - 1.182
     - 0.286

Both targets are met at every corner. r09's figures (2.563 and 0.536 ns at slow) were read on views with nominal parasitics at every corner.

Sign-off
--------

The whole run (`signoff run signoff/bethel_doa.toml -j 12 --record`, 1 hour 44 minutes, the kit's DRC 103 of them) ended::

    SIGNOFF PASS bethel_doa: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup is +0.0047 ns at slow and hold +0.0447 ns, as the flow's own figures gave them; parasitics and routing find no open net; electrical and clocks pass (the worst clock-pin slew at typical is 101.6 ps against 150). Power on the workload is 136.4 mW at typical, 69.3 mW of it in the clock network, and static drop 0.11% on VDD.

The project's own checks on r11 (`make -k checks` and single check targets in the same clone, work folders apart, alongside the sign-off run) all pass: the clock tree as above; utilization 54.45%; idle power 6.16% of full load (7.95 of 129.09 mW); four-state (no control output unknown in 512 cycles); scan shift (7 x 1,327 and 277 flops); abutment 107 pairs, 0 mismatches; Liberty models within 32.6, 24.0 and 20.4 ps of flat timing; the array of four with DRC on windows across the seams (0 violations, 4,284 markers at the windows' cut edges set apart, 36 minutes) and LVS by Magic and netgen (circuits match uniquely, extraction 17 minutes, comparison 2). make record's own run of the checks after the sign-off command was stopped, since the same checks had already passed on the same files.
