r10: each corner's own extraction, a closing stage and a mend stage on r09's routed database
===========================================================================================

r10 starts from r09's ECO-stage database (RTL 8b5de52, stages to the ECO stage unchanged by content) and adds two stages. r09's last misses came from the flow timing both corners on one nominal SPEF, while sign-off scales capacitance by 1.12 at slow and 0.88 at fast and takes the via resistances of the kit's technology LEF (design review W13). flow/extract.tcl now extracts the same way, and on r09's database its figures equal sign-off's to the picosecond:

.. list-table::
   :header-rows: 1

   * - r09 database
     - setup at slow
     - hold at fast
     - slew misses at slow
   * - sign-off run of r09
     - -0.065484
     - -0.008956
     - 6 SRAM pins
   * - flow, nominal SPEF at both corners (ECO stage)
     - +0.111
     - -0.011
     - none listed
   * - flow, flow/extract.tcl
     - -0.065484
     - -0.008956
     - the same 6 pins and figures

Closing stage
-------------

flow/closing.tcl reads the ECO stage's database in build/bethel_doa/closing, extracts each corner and repairs what that shows:

- a buf_4 in the pin mouth of every SRAM input whose slow slew is over 0.5 ns (the SRAM Liberty allows 0.5952 ns): ten pins, A_DIN[4], [5], [8], [13] and [32] of the fit's factor SRAM, A_DIN[5] and [8] of table B, A_DIN[33] and [34] of the QR factor SRAM, and the beam MAC SRAM's A_MEN;
- a twin for each clock leaf with a register clock pin over 0.15 ns at slow, taking the farther half of its loads: clkbuf_4_14__f_clock_gated_2_out_regs (0.331 ns, four registers) and clkbuf_4_2__f_clock_gated_2_out_regs (0.352 ns, one register), 3 of 7 loads each. Sign-off's limit is 150 ps at typical, and the slow figure of these pins is 1.2 times the typical one (r09: 0.352 ns against 290.8 ps);
- setup repair to a 0.1 ns margin with the tree dont_touch (one resize, four pin swaps) and hold repair to 0.05 ns (20 buffers);
- routing of every net again on its guides, two antenna rounds (3 nets, then 0), fill and extraction.

::

    closing_before: setup slow -0.066 ns (total -0.076), hold fast -0.009 ns (total -0.017), 98165 cells, 1490056 um2
    final: setup slow 0.078 ns (total 0.000), hold fast 0.044 ns (total 0.000), 98208 cells, 1490682 um2
    closing: setup slow -0.100 ns (total -0.100), hold fast 0.045 ns (total 0.000), 98208 cells, 1490682 um2

The line named final is the ECO routing script's own report on nominal parasitics; the closing line is the same database on each corner's extraction, 0.18 ns apart. Repair reached 0.000 ns, but the rotator endpoint u_qr.g_band[0].u_rotator.stage_xa[16][25] lost 0.1 ns when every net was routed again: repair reads a changed net without its wires (EST-0027), and its last cell, an xnor2_1 with no larger size in the library, drives 27 fF of wire to the D pin with a 0.384 ns edge, which also costs 0.44 ns of setup time at the flop.

Mend stage
----------

An incremental route in the same session stopped on non-orthogonal wires (DRT-1010), since extraction drops the router's patches from the database in memory. flow/mend.tcl therefore runs in a session of its own in build/bethel_doa/mend, reads the closing stage's database with its corner SPEF files, gives each setup miss whose D pin sees an edge slower than 0.25 ns a buf_4 beside its driver for that pin, and routes only the touched nets again (one antenna round added a diode):

::

    mend_before: setup slow -0.100 ns (total -0.100), hold fast 0.045 ns (total 0.000), 98208 cells, 1490682 um2
    mend: u_qr.g_band[0].u_rotator.stage_xa[16][25]$_DFF_P_/D misses by -0.100 ns with slew 0.384 ns, mend_wire_1 beside _160194_
    mend: setup slow 0.005 ns (total 0.000), hold fast 0.046 ns (total 0.000), 98210 cells, 1490702 um2

The endpoint gained 0.11 ns and now has +0.01 ns. The worst setup endpoint is u_fit.u_mac.loop_re[43] at +0.005 ns, and the worst hold endpoints are u_beam_mac.beam_after (SCD) and table B's A_ADDR[3] at +0.05 ns. The flow's electrical report at slow lists only three fanout figures of 10 that count antenna diodes. The worst register clock pin at slow is 0.159 ns (u_fit.factor_data[37], read on the closing database).

How it ran
----------

`make record` ran in the fresh clone that built r09, at commit 13a0d74 (closing stage from 6d7f887), with the pending list of commit 9d17afa, which is empty. Every stage to the ECO stage was unchanged by content and did not run again. The closing stage took 55 minutes on 8 threads (most of it routing every net), the mend stage 27 (two detailed routes of about 10 minutes each, most of it pin access), GDS and views 6. The own checks ran alongside the sign-off run with `make -k checks` in the same clone (work folder apart).

Sign-off (stopped)
------------------

The sign-off run was stopped after 23 minutes, once routing and the project's clock check had failed, so that the fixes could go into r11; drc, lvs, ir, rtl and record had not reported. Of the 25 checks that had, 22 passed, among them slack (42 of 42 items: setup, hold and the rest in both modes at every corner), electrical (19 of 19) and clocks (16 of 16), the three open items of r09. Two failed::

    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 2 of 97686 loaded nets have no or partial parasitics (unrouted or open?): clock_gated_0_out, clock_west_5_0_out
    FAIL  routing      4 of 7 items passed
            fail opens: 2 of 97718 signal nets open: clock_gated_0_out (clkbuf_regs_0_/A on Metal1 at 320.930 1090.735 um does not reach clock_gated_0/X), clock_west_5_0_out (clock_west_5_1/A on Metal1 at 614.690 2058.415 um does not reach clock_west_5_0/X)
            fail rules/Min_Area/Metal3: 1 ... clock_gated_0_out at 342.720 1085.700 um
            fail rules/Min_Area/Metal4: 2 ... clock_west_5_0_out at 756.000 2057.580 um, clock_west_5_0_out at 756.000 2064.720 um

Both are trunk nets with the non-default rule. The closing stage's extraction shows clock_gated_0_out whole (clock_west_5_0_out was not read there), and both wires were shorter after the mend stage (clock_gated_0_out 550.1 to 521.6 um and 49 to 45 segments, clock_west_5_0_out 379.2 to 371.6 um and 47 to 43): the incremental router had rerouted parts of them beside the new buffer and left pieces apart, as it did on three trunk nets in an earlier ECO round. The flow's own unrouted-net count does not see a net that keeps part of its wire.

The project's clock check on the views' parasitics failed too::

    miss: slow: insertion delay 3.085 ns over 2.7 ns
    miss: slow: skew 1.018 ns over 0.6 ns
    miss: typical: skew 0.651 ns over 0.6 ns

The late sinks are the six registers of clkbuf_4_14__f_clock_gated_2_out_regs. Its input net comes from a buf_2 pad (clock_leaf_pad_2426), which now drives the leaf and its closing-stage twin, two buf_16 inputs, with a 0.744 ns edge at slow; the leaf's output arrives at 3.19 ns against about 2.6 ns for the rest. The twin of clkbuf_4_2__f_clock_gated_2_out_regs sits behind a pad with a short wire (0.135 ns) and is on time. Utilization (54.45%) passed before the run was stopped.

r11 adds both fixes to the mend stage: trunk nets whose wires change are routed again whole, and tree buffers under buf_8 with an output edge over 0.3 ns at slow become buf_8.
