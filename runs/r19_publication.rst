r19: the publication and square-root mends, laid out again
===========================================================

r19 lays out the RTL of commit 09c914c, which mends two faults of release 1.0's RTL (frozen at 8b5de52) found at the macro's ports, and signs it off. It runs the flow of commit 57a9f4a from synthesis, on 8 threads, in build/bethel_doa on this machine.

The faults
----------

Publication. Release 1.0 published a fold only when its snapshot carried slot 1, or slot 2 with one pipeline. A legal stream of one snapshot per 1,024 cycles, beats 4 cycles apart with the eighth beat between timer counts 767 and 1,022, is taken at every slot 0 start: every snapshot was stored, taken and folded, none was published, every report had flags[3] set, and the tracks stayed at their seeds. The same held for a stream taken at slot 3, and, with two or three pipelines, at slot 2 and at slots 0 and 2 of a 512-cycle stream. Since 09c914c folds of slot 1 or 2 publish as they write, with any number of pipelines, and a fold that completes without publishing leaves the factor unpublished; at core control's new copy tick (timer 640, while running) the QR update copies the working factor into the published factor when no fold is at work, writing from timer 645 to 680. A beam snapshot that arrives during the 36 cycles of a copy is discarded, which the MAC's schedule never does. Every fold is published by timer 876 of the period in which it completes (specification, Data flow and schedule).

Reciprocal square root. The mantissa was bits 33 to 18 of the scaled norm, so N = 2^34 gave M = 0 and r = 65535 instead of 16384. It now saturates at 0xFFFF, in the RTL, model/fit.py and the fit section.

New tests, each seen failing on release 1.0's RTL (a worktree of a94ea18 with the new benches and cases; the QR bench there without the copy_tick port):

.. list-table::
   :header-rows: 1

   * - test
     - on release 1.0's RTL
     - on 09c914c
   * - top-level bench, test=slow_stream (slot 0 and slot 3 streams, two sources, 12 reports each)
     - FAIL: every report stale, for example report 2 got 00000e0260169002 where 000004025fbf9800 is due
     - PASS
   * - top-level bench, test=norm_edge (a(64) = -1 - 1j, p0 = 64, p1 = 20)
     - FAIL: report 0 got angle1 0x2a51 where 0x2850 is due
     - PASS
   * - tests/qr, sessions at slot 0, at slot 3 and at slots 0 and 2, for one, two and three pipelines
     - FAIL: 0 publications in the slot 0 and slot 3 sessions (8,968 passed, 1,524 failed)
     - PASS (14,380 passed)
   * - tests/fit, case norm_edge
     - FAIL: u0 entries 0x8001 where 0xe000 is due
     - PASS

Every earlier case file of the top-level bench is unchanged by the new model. `signoff run --only lock,design,bench,coverage,mutants` on 09c914c passed all five groups (bench 13 of 13, coverage lines 99.8% and branches 99.0%, mutants 93.3% of all), with one new survivor: the inverted condition of the copy request ('copy_tick && !beam_valid && !start_seen && !clearing'), which with one pipeline moves the copy to the end of each unpublished fold, always outside the fit's reads, so no port shows it. The QR unit bench catches it: with the mutant applied it fails with a publication write at timer count 369, outside 512 to 127 (3,017 passed, 3,398 failed).

Flow changes
------------

- The placement stage joins the cells that it adds to the supplies (connect_supplies before placed.odb is written), and the floorplan check counts supply pins on no net. Its first run on r19's first placement found 18,074 of 181,906 supply pins on no net, the buffers of the SRAM pins and of placement repair; after the change it finds none, and it fails on a database with a nand2's VDD and an SRAM's VDDARRAY! disconnected.
- The ECO stage's second round names its SRAM input buffers eco_2_sram_in_N. In r19 an SRAM input (table B's A_DIN[3], 0.579 ns) needed one in the second round for the first time, and the round stopped on the name that the first round had taken.
- The ECO stage has a third, closing round (below).
- The views stage writes a shift-mode Liberty model at each corner, and the func models take the reset pins' arcs from a model written with ideal clocks. flow/checks/model_vs_flat.py judges both modes and every port.

How it ran
----------

The run started at 21:12 UTC with synthesis. It was stopped in the route stage at 21:52, when the new supply count showed placed.odb's unconnected buffers, and run again from placement with connect_supplies; the tree stage's figures were the same to the last digit both times. The ECO stage's second round stopped on the buffer name at 23:27; after the fix, which leaves the first round unchanged, the stamp of the ECO stage was brought up to date and the second round run by hand with the command of flow/backend.mk. The second round ended at setup -0.539 ns. The path (u_fit.u_mac.acc_re[45] to u_fit.x_re[2][3], 16 endpoints on bit 3 of x_re) crossed a long wire on which the first round's repair_design had put fanout39664, a buf_1 on 0.225 pF (1.10 ns), and the second round's repair_design sized it up and added wire39803, another buf_1, on 0.129 pF (0.72 ns): a buffer that repair adds has no parasitics until the round's extraction, so repair_timing after it saw +0.004 ns where the routed wires gave -0.539. The third round was added to the stage for this; round 2's files were renamed from final to eco_2, as the stage now names them, and the third round run by hand. A clean build from these committed files is still to be run to show that make reaches the same database in one go.

.. list-table::
   :header-rows: 1

   * - stage
     - figures (flow/figures.tcl: setup at slow, hold at fast, ns)
   * - tree and its repair
     - setup -0.094 (TNS -1.093), hold +0.049; 94,239 cells, 1,392,772 um2
   * - global route
     - setup -1.310, hold -0.353 before repair
   * - global route, repair, detailed route, fill, each corner's extraction
     - setup -0.088 (TNS -0.407), hold -0.011; 95,134 cells, 1,412,666 um2
   * - ECO round 1 (572 edits: 143 resized, 256 reconnected, 162 added, 4 moved, 7 removed; 698 nets routed again)
     - setup -0.867 (TNS -11.325), hold +0.026; 95,333 cells, 1,414,884 um2
   * - ECO round 2 (399 edits: 192 reconnected, 57 resized, 143 added, 7 moved; 400 nets routed again)
     - setup -0.539 (TNS -5.882), hold +0.026; 95,489 cells, 1,417,052 um2
   * - ECO round 3 (40 edits: 11 resized, 16 reconnected, 7 added, 6 moved; 69 nets routed again; no antenna diode needed)
     - setup +0.016, hold +0.026; 95,496 cells, 1,417,241 um2

.. image:: layout_routed.png
   :alt: r19's routed layout, written by flow/layout_picture.py from final.odb

Sign-off
--------

`make signoff SIGNOFF_FLAGS=--record` ran the command on r19's final database from 00:15 to 01:13 UTC, with -j 12 (DRC 45 minutes of it). It ended as below, and wrote the record figures to runs/signoff.csv. Its own-check phase was stopped, since a `make -k checks` started in parallel at 00:56 was already running them in the same folders (next section), so `make signoff` itself ended with status 2. The summary lines, with the log folder shortened to build/signoff/bethel_doa::

    signoff 1.6d: bethel_doa (block, ihp-sg13g2); logs in build/signoff/bethel_doa
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  placement    3 of 3 items passed, 52 s
    PASS  size         2 of 2 items passed, 53 s
    PASS  structure    7 of 7 items passed, 57 s
            note: constant outputs that are listed: 20
    PASS  bench        13 of 13 items passed, 89 s
    PASS  antenna      1 of 1 items passed, 93 s
    PASS  grid         7 of 7 items passed, 146 s
    PASS  equiv        6 of 6 items passed, 156 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  crossings    7 of 7 items passed, 162 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  parasitics   3 of 3 items passed, 175 s
    PASS  electrical   19 of 19 items passed, 178 s
    PASS  corners      12 of 12 items passed, 182 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  slack        42 of 42 items passed, 182 s
    PASS  coverage     3 of 3 items passed, 203 s
            note: 45 points in constant functions, or in code that constants switch off, are not counted
            note: lines: 99.8% by the design's own bench alone, which is what binds at a release
            note: branches: 99.0% by the design's own bench alone, which is what binds at a release
    PASS  exceptions   3 of 3 items passed, 313 s
    PASS  clocks       16 of 16 items passed, 314 s
    PASS  constrained  19 of 19 items passed, 314 s
    PASS  sdc          21 of 21 items passed, 315 s
    PASS  macros       19 of 19 items passed, 315 s
    PASS  mutants      2 of 2 items passed, 392 s
            note: all: set aside by rule, without proof, and redrawn: 23. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: survivor 11 (all): rtl/bethel_qr_update.sv:279: 'copy_tick && !beam_valid && !start_seen && !clearing' inverted, in the logic of u_qr.u_factor.copy_request
            note: survivor 21 (all): rtl/bethel_sync.sv:11: u_control.u_enable_sync.stage2 is never reset
            note: control: 75.0% by the design's own bench alone, which is what binds at a release
            note: survivor 90 (control): rtl/bethel_qr_band.sv:439: 'read_entry == 3'(j)' stuck at 1, in the logic of u_qr.g_band[0].u_band.r_value
            note: survivor 97 (control): rtl/bethel_fit.sv:454: u_fit.fit_now stuck at 1 in 'fit_now && (step >= 10'(V_REQUEST))', in the logic of u_fit.pass_v
            note: survivor 98 (control): rtl/bethel_core_control.sv:55: u_control.timer[5] inverted in 'timer + 10'd1', in the logic of u_control.timer_next (Yosys's $add, pin A, bit 5 of 10)
            note: survivor 103 (control): rtl/bethel_qr_update.sv:118: u_qr.published_parity stuck at 1
            note: survivor 107 (control): rtl/bethel_qr_update.sv:126: bit 3 of a constant inverted in 'end else if (accept && publish_fold) begin', in the logic of u_qr.published_age (Yosys's $mux, pin B, bit 3 of 10)
    PASS  gatesim      18 of 18 items passed, 466 s
    PASS  power        4 of 4 items passed, 568 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 415355 to 457519 ns of the run's 464949
    PASS  routing      6 of 6 items passed, 624 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  ir           2 of 2 items passed, 847 s
            note: static, with ideal supplies: VSS at the 460 points of power.sources; VDD at the 460 points of power.sources
    PASS  rtl          7 of 7 items passed, 871 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
            note: not a full proof: 1 of 30950 compare points rest on 20000 random cycles (u_fit.u_divider.slope_magnitude[33])
            note: always X in the RTL's random cycles, so not compared there: u_qr.u_factor.u_sram.u_macro/A_DIN[48], u_qr.u_factor.u_sram.u_macro/A_DIN[49], u_qr.u_factor.u_sram.u_macro/A_DIN[50], u_qr.u_factor.u_sram.u_macro/A_DIN[51], u_qr.u_factor.u_sram.u_macro/A_DIN[52] and 11 more
    PASS  lvs          13 of 13 items passed, 996 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
    PASS  drc          3 of 3 items passed, 2688 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: bench_load_end_ns=4.1536e+05 bench_workload_end_ns=4.5752e+05 bench_snapshot_cycles=256 bench_report_cycles=1024 bench_stream_latency=2 synth_cells=1.5126e+05 die_area_um2=3.5202e+06 core_area_um2=3.4866e+06 cell_area_um2=1.4172e+06 wire_length_um=4.4406e+06 power_mw=100.12 period_ns=6.944 setup_slack_ns=0.015765 hold_slack_ns=0.02297 timed_endpoints=41672 exceptions=8 excepted_endpoints=556 max_delays_ns=6.944
    SIGNOFF PASS bethel_doa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst setup at slow: +0.0158 ns, u_fit.u_mac.negative_rr to u_fit.u_mac.pp_im_carry[28]; worst hold at fast: +0.0230 ns, ring_in_data[5] to u_ring.in_data[5], in func and shift. Sign-off's setup equals the flow's last figure (+0.016 ns); its hold is 3 ps below the flow's +0.026 ns.

Own checks
----------

`make -k checks`, started at 00:56 beside the sign-off run, ran every own check on the final database and its views. Its idle power check stopped with a permission error on its simulator, which the stopped second check phase was rebuilding at that moment, so `make -k checks` ended with status 2 after the eight other checks had passed, and `make check-idle-power` alone then passed.

.. list-table::
   :header-rows: 1

   * - check
     - figures
   * - clock tree (flow/checks/clock_tree.py)
     - 9,383 sinks, 2,859 tree buffers; insertion mean and max 2.189 and 2.404 ns at slow, 1.413 and 1.565 typical, 0.977 and 1.096 fast; skew 0.433, 0.283 and 0.199 ns (limits 2.7 and 0.6 ns)
   * - utilization (utilization.py)
     - 1531.680 x 2298.240 um, 95,496 cells, 1,417,241 um2 of cells, 407,678 um2 of SRAMs, 52.34%
   * - idle power (idle_power.py)
     - 7.17 of 92.77 mW of standard-cell power at typical, 7.73% (limit 15%)
   * - four-state (four_state.py)
     - in 512 cycles after both resets, no unknown cycle on the control outputs nor on strm_out_data, ring_out_data and rpt_data; scan_out, which the check does not judge, unknown in all 512 cycles with scan_en at 0
   * - scan shift (scan_shift.py)
     - 7 chains of 1,339 flops and one of 277 (9,650 scan flops), each shifting through
   * - abutment (abutment.py)
     - 107 west and east pin pairs, 0 mismatches
   * - array decks (array_decks.py)
     - DRC on 60 um windows across the three seams of four instances: 0 violations (2,007 s; 4,916 markers at the windows' own edges, which the check sets aside); LVS by Magic and netgen: match (extraction 534 s, 8 warnings; comparison 55 s)
   * - models (model_vs_flat.py)
     - 558 port checks a corner in func and 560 in shift, the reset pins included; largest difference from flat timing 31.4 ps at slow, 23.9 typical and 20.1 fast in each mode (limit 50 ps)
   * - views (views.py)
     - 304 LEF pins against 304 GDS labels and 422 pin shapes, 107 pairs, 20 VDD and 20 VSS straps, antenna figures of 302 signal pins equal to the netlist's, func and shift SDC (917 and 919 commands, standing alone): 0 mismatches

Not checked
-----------

After the checks, `make gatesim-views GATESIM_TESTS="slow_stream norm_edge idle"` ran those three tests of the top-level bench on r19's hand-off netlist under Verilator with the kit's models: slow_stream 60,483 checks, norm_edge 33,552, idle 7,921, 0 errors in each, PASS; the other six tests were not run on it. CI (.ci/run with an empty HOME, a fresh clone of 57a9f4a) passed in 1,023 s, beside the array check and the gate-level builds; its floorplan check found 0 of 181,906 supply pins on no net and failed on the bad database as expected. The chain of four did not run on the netlist. Density was not checked. The stricter antenna deck of W16 was not run on r19's GDS. No clean build of r19's commits from an empty folder has been run: the ECO stage's second and third rounds ran by hand as described above.
