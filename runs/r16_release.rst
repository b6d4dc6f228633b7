r16: release 1.0, `make signoff` from a clean clone
===================================================

r16 is the release run of release 1.0, commit 166143b (tag v1.0). It is `make signoff SIGNOFF_FLAGS=--release` in a fresh clone of that commit with an empty build folder, on 8 threads for every flow stage, so that every stage from synthesis to GDS, the views, the whole sign-off run and every own check ran from committed files. Commit 166143b is r13's flow (c49bdb5) with one change in the views stage only: the abstract LEF's signal pins carry antenna figures (flow/pin_antenna.tcl), which the views check compares with the hand-off netlist. r14, the first release run of the same commit, was cut off in the own checks (runs/r14_release.rst); r16 repeats it to the end on a new machine.

Result
------

`make signoff SIGNOFF_FLAGS=--release` ended with status 0 after 145 minutes 40 seconds (real time; 574 minutes of processor time): every stage from synthesis to GDS and the views, the whole sign-off run ending `SIGNOFF PASS bethel_doa: 30 passed; not applicable: frozen, rebuilt, levels, faults`, and all nine own checks passing. This is the release run of release 1.0.

How it ran
----------

The run started at 05:13:44 UTC and ended at 07:39:24 UTC, 145 minutes 40 seconds in all. The stages' files were written at these times (UTC):

.. list-table::
   :header-rows: 1

   * - stage
     - done
     - figures (flow/figures.tcl: setup at slow, hold at fast, ns)
   * - synthesis (OpenROAD-flow-scripts)
     - 05:15
     - -
   * - floorplan, macros, pins, scan, grid, placement
     - 05:19
     - -
   * - tree and its repair
     - 05:24
     - setup -0.080 (TNS -0.186), hold +0.050; 94,316 cells, 1,387,544 um2
   * - global route, repair, detailed route, fill, each corner's extraction
     - 05:51
     - setup +0.071, hold +0.008; 95,149 cells, 1,406,708 um2
   * - ECO round 1 (502 edits: 133 resized, 198 reconnected, 11 moved, 157 added, 3 removed; 630 nets routed again)
     - 06:15
     - setup +0.076, hold +0.026; 95,375 cells, 1,409,021 um2
   * - ECO round 2 (363 edits: 175 reconnected, 53 resized, 7 moved, 128 added; 350 nets routed again)
     - 06:28
     - setup +0.068, hold +0.032; 95,515 cells, 1,410,906 um2
   * - GDS
     - 06:30
     - -
   * - views (Liberty, LEF, netlist and SPEF by corner, SDC by mode)
     - 06:34
     - -
   * - sign-off run (`signoff run -j 12 --release`)
     - 06:49 (15 minutes)
     - see below
   * - own checks (`make -k checks`)
     - 07:39 (50 minutes)
     - see below

Every stage figure equals r13's and r14's. The databases' checksums (MD5): cts.odb 6014623a…, route.odb b8a85575…, eco_1.odb 586e39fd…, final.odb 4b4fb51d…, final.gds ec25e477…, bethel_doa.lef aca95ebc…, and the Liberty models 37db488a… (fast), d74b8888… (slow), 589edfb5… (typical). r13's and r14's build folders are gone, so r16 is compared with them by the figures of each stage and of sign-off (the record check against runs/signoff.csv), not byte for byte; r14 had found its databases byte for byte equal to r13's.

Sign-off
--------

The command's reports are in the clone's build/signoff/bethel_doa (report.json and a folder a check). Its summary lines, as it printed them (the folder in its first line shortened to the clone's build/signoff/bethel_doa)::

    signoff 1.6d: bethel_doa (block, ihp-sg13g2); logs in build/signoff/bethel_doa
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  placement    3 of 3 items passed, 36 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  bench        11 of 11 items passed, 40 s
    PASS  structure    7 of 7 items passed, 44 s
            note: constant outputs that are listed: 20
    PASS  antenna      1 of 1 items passed, 70 s
    PASS  grid         7 of 7 items passed, 100 s
    PASS  equiv        6 of 6 items passed, 114 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  parasitics   3 of 3 items passed, 118 s
    PASS  electrical   19 of 19 items passed, 120 s
    PASS  corners      12 of 12 items passed, 123 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  slack        42 of 42 items passed, 123 s
    PASS  crossings    7 of 7 items passed, 139 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  coverage     3 of 3 items passed, 207 s
            note: 45 points in constant functions, or in code that constants switch off, are not counted
    PASS  mutants      2 of 2 items passed, 258 s
            note: all: set aside by rule, without proof, and redrawn: 23. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 9 (all): rtl/bethel_qr_factor.sv:122: u_qr.u_factor.tag_entry is never reset
            note: survivor 21 (all): rtl/bethel_sync.sv:11: u_control.u_enable_sync.stage2 is never reset
            note: survivor 90 (control): rtl/bethel_qr_band.sv:439: 'read_entry == 3'(j)' stuck at 1, in the logic of u_qr.g_band[0].u_band.r_value
            note: survivor 97 (control): rtl/bethel_fit.sv:454: u_fit.fit_now stuck at 1 in 'fit_now && (step >= 10'(V_REQUEST))', in the logic of u_fit.pass_v
            note: survivor 98 (control): rtl/bethel_core_control.sv:54: u_control.timer[5] inverted in 'timer + 10'd1', in the logic of u_control.timer_next (Yosys's $add, pin A, bit 5 of 10)
            note: survivor 102 (control): rtl/bethel_qr_update.sv:116: u_qr.published_parity stuck at 1
            note: survivor 106 (control): rtl/bethel_qr_update.sv:124: bit 3 of a constant inverted in 'end else if (accept && publish_fold) begin', in the logic of u_qr.published_age (Yosys's $mux, pin B, bit 3 of 10)
    PASS  macros       19 of 19 items passed, 258 s
    PASS  exceptions   3 of 3 items passed, 259 s
    PASS  constrained  19 of 19 items passed, 260 s
    PASS  clocks       16 of 16 items passed, 260 s
    PASS  sdc          21 of 21 items passed, 261 s
    PASS  gatesim      14 of 14 items passed, 391 s
    PASS  routing      6 of 6 items passed, 528 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  power        4 of 4 items passed, 564 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 415355 to 457519 ns of the run's 464949
    PASS  rtl          7 of 7 items passed, 746 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
            note: not a full proof: 1 of 30860 compare points rest on 20000 random cycles (u_fit.u_divider.slope_magnitude[33])
            note: always X in the RTL's random cycles, so not compared there: u_qr.u_factor.u_sram.u_macro/A_DIN[48], u_qr.u_factor.u_sram.u_macro/A_DIN[49], u_qr.u_factor.u_sram.u_macro/A_DIN[50], u_qr.u_factor.u_sram.u_macro/A_DIN[51], u_qr.u_factor.u_sram.u_macro/A_DIN[52] and 11 more
    PASS  ir           2 of 2 items passed, 777 s
            note: static, with ideal supplies: VSS at the 460 points of power.sources; VDD at the 460 points of power.sources
    PASS  lvs          13 of 13 items passed, 869 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
    PASS  drc          3 of 3 items passed, 876 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_load_end_ns=4.1536e+05 bench_workload_end_ns=4.5752e+05 bench_snapshot_cycles=256 bench_report_cycles=1024 bench_stream_latency=2 synth_cells=1.5022e+05 die_area_um2=3.5202e+06 core_area_um2=3.4866e+06 cell_area_um2=1.4109e+06 wire_length_um=4.442e+06 power_mw=99.571 period_ns=6.944 setup_slack_ns=0.068422 hold_slack_ns=0.032399 timed_endpoints=41264 exceptions=8 excepted_endpoints=556 max_delays_ns=6.944
    SIGNOFF PASS bethel_doa: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal r13's sign-off figures and runs/signoff.csv, which the record check compared (20 of 20). The mutant survivors that it notes are those of the design review's row on mutants.

Own checks
----------

`make -k checks` on the final database and its views, in this order, each printing its figures and PASS:

.. list-table::
   :header-rows: 1

   * - check
     - figures
   * - clock tree (flow/checks/clock_tree.py)
     - 9,299 sinks, 3,183 tree buffers; insertion mean and max 2.182 and 2.411 ns at slow, 1.407 and 1.574 typical, 0.971 and 1.097 fast; skew 0.483, 0.328 and 0.244 ns (limits 2.7 and 0.6 ns)
   * - utilization (utilization.py)
     - 1531.680 x 2298.240 um, 95,515 cells, 1,410,906 um2 of cells, 407,678 um2 of SRAMs, 52.16%
   * - idle power (idle_power.py)
     - 6.34 of 92.24 mW of standard-cell power at typical, 6.87% (limit 15%)
   * - four-state (four_state.py)
     - in 512 cycles after both resets, no unknown cycle on the control outputs (strm_out_valid, strm_out_sop, ring_out_frame, rpt_valid) nor on strm_out_data, ring_out_data and rpt_data; scan_out, which the check does not judge, unknown in all 512 cycles with scan_en at 0
   * - scan shift (scan_shift.py)
     - 7 chains of 1,327 flops and one of 277 (9,566 scan flops), each shifting through
   * - abutment (abutment.py)
     - 107 west and east pin pairs, 0 mismatches
   * - array decks (array_decks.py)
     - DRC on 60 um windows across the three seams of four instances: 0 violations (1,479 s; 4,336 markers at the windows' own edges, which the check sets aside); LVS by Magic and netgen: match (extraction 461 s, 8 warnings; comparison 58 s)
   * - models (model_vs_flat.py)
     - 556 port checks a corner; largest difference from flat timing 24.6 ps at slow, 20.1 typical, 16.5 fast (limit 50 ps)
   * - views (views.py)
     - 304 LEF pins against 304 GDS labels and 422 pin shapes, 107 pairs, 20 VDD and 20 VSS straps, antenna figures of 302 signal pins equal to the netlist's, func and shift SDC (917 and 919 commands, standing alone): 0 mismatches

Not checked
-----------

After the run, `make gatesim-views GATESIM_TESTS="idle core_reset ring_reset"` ran the top-level testbench on r16's hand-off netlist (bethel_doa.v) under Verilator with the kit's cell and SRAM models, without timing: idle 7,921 checks, core_reset 44,562, ring_reset 52,659, 0 errors in each, PASS in 11 minutes. Then `make gatesim-views GATESIM_TESTS="errors config tracking workload"` ran the bench's four other tests on the same netlist: errors 42,414 checks, config 79,806, tracking 107,092, workload 78,613, 0 errors in each, PASS in 12 minutes. The chain of four did not run on the netlist, and `make gatesim-views` is not part of `make signoff`. The kit's extra DRC rules ran in r13's sign-off run, not in r14's or r16's, since the command runs only the main rules for a release of over 10,000 cells; the layout is r13's. Density was not checked. The stricter antenna deck of W16 ran once on r13's GDS (runs/r14_release.rst).
