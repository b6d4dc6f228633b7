r20: release 1.1, `make signoff` of RTL 09c914c from a clean clone
==================================================================

r20 is `make signoff SIGNOFF_FLAGS=--release` in a fresh clone of commit 5e7b75c with an empty build folder, on 8 threads for every flow stage. Commit 5e7b75c holds RTL 09c914c and the flow of 57a9f4a; the commits between 57a9f4a and 5e7b75c, and those after it, change only documents and the run record (runs/). Every stage from synthesis to GDS, the three ECO rounds, the views, the whole sign-off run and every own check ran from committed files in one make, with no step run by hand.

Result
------

`make signoff SIGNOFF_FLAGS=--release` ended with status 0 after 210 minutes 22 seconds (03:04:05 to 06:34:27 UTC): every stage from synthesis to GDS and the views, the whole sign-off run ending `SIGNOFF PASS bethel_doa: 30 passed; not applicable: frozen, rebuilt, levels, faults`, and all nine own checks passing. The record check compared the run's figures with runs/signoff.csv (r19's) and passed 20 of 20. r20 is the release run of release 1.1 and its database of record, and its build folder holds the hand-off views.

How it ran
----------

The run started at 03:04:05 UTC. The stages' files were written at these times (UTC):

.. list-table::
   :header-rows: 1

   * - stage
     - done
     - figures (flow/figures.tcl: setup at slow, hold at fast, ns)
   * - synthesis (OpenROAD-flow-scripts)
     - 03:06
     - -
   * - floorplan, macros, pins, scan, grid, placement
     - 03:17
     - -
   * - tree and its repair
     - 03:22
     - setup -0.094 (TNS -1.093), hold +0.049; 94,239 cells, 1,392,772 um2
   * - global route, repair, detailed route, fill, each corner's extraction
     - 04:07
     - setup -0.088 (TNS -0.407), hold -0.011; 95,134 cells, 1,412,666 um2
   * - ECO round 1 (572 edits: 143 resized, 256 reconnected, 162 added, 4 moved, 7 removed)
     - 04:32
     - setup -0.867 (TNS -11.325), hold +0.026; 95,333 cells, 1,414,884 um2
   * - ECO round 2 (399 edits: 192 reconnected, 57 resized, 143 added, 7 moved)
     - 04:55
     - setup -0.539 (TNS -5.882), hold +0.026; 95,489 cells, 1,417,052 um2
   * - ECO round 3 (40 edits: 11 resized, 16 reconnected, 7 added, 6 moved)
     - 05:04
     - setup +0.016, hold +0.026; 95,496 cells, 1,417,241 um2
   * - GDS
     - 05:05
     - -
   * - views (Liberty of each mode at three corners, LEF, netlist and SPEF by corner, SDC by mode)
     - 05:12
     - -
   * - sign-off run (`signoff run -j 12 --release`)
     - 05:30 (18 minutes)
     - see below
   * - own checks (`make -k checks`)
     - 06:34 (64 minutes)
     - see below

Every stage figure equals r19's. r19's build folder was still on this machine, so the two were compared file by file (MD5): the synthesized netlist differs only in the source paths of its attributes (the clone's folder), and placed.def, cts.odb, route.odb, eco_1.odb, eco_2.odb (r19's hand-run second round), final.odb and final.def are equal. The GDS is equal record for record apart from the creation dates of its library and structures; the LEF, the netlist, the six Liberty models and the two SDCs are equal, and each SPEF apart from its date line. The make of r20 therefore reaches r19's layout in one go.

Hand-off views (build/bethel_doa in the clone, MD5):

.. list-table::
   :header-rows: 1

   * - file
     - MD5
   * - final.gds (dated)
     - 6ef86bdbb7fafdcab7dee0142ccbcb59
   * - final.odb
     - 097b0755eb78cb79dd9a7fb2b1e36e86
   * - views/bethel_doa.lef
     - 4078d66cb6fe7dc0111f6fe95874dfc8
   * - views/bethel_doa.v
     - 2f52dc5625f81e397f5d8b5e914a27c7
   * - views/bethel_doa_slow.lib
     - 18f9f9d37d61739ed170c92ce93e18d6
   * - views/bethel_doa_typical.lib
     - 8286221a20abcbd07a7a53fcbfdd8357
   * - views/bethel_doa_fast.lib
     - 6d459bd610a598a224abe9024d82a087
   * - views/bethel_doa_shift_slow.lib
     - 983217eee0529381dee9f85954094f1d
   * - views/bethel_doa_shift_typical.lib
     - b193cfb5fa9d8a214c80f93fb2afa8f4
   * - views/bethel_doa_shift_fast.lib
     - 95b990b53fe2643e5f65e9ac5c35a321
   * - views/bethel_doa_func.sdc
     - cf79b9687fb06b3aaf420794de399ad2
   * - views/bethel_doa_shift.sdc
     - da228313404b7c03862b57e1bcef1e22
   * - views/bethel_doa_slow.spef, _typical.spef, _fast.spef (dated)
     - 1b22c871ab51aea71e9fa78d1deed987, b3dd0962c800c90862a0a36262f6e3bd, 8521650129eb616a9051929184f648b6

The GDS and the SPEFs carry the run's date, so their checksums change with every build; the other files equal r19's byte for byte.

Sign-off
--------

The command's reports are in the clone's build/signoff/bethel_doa (report.json and a folder a check). Its summary lines, with the log folder shortened::

    signoff 1.6d: bethel_doa (block, ihp-sg13g2); logs in build/signoff/bethel_doa
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 49 s
    PASS  structure    7 of 7 items passed, 53 s
            note: constant outputs that are listed: 20
    PASS  bench        13 of 13 items passed, 65 s
    PASS  antenna      1 of 1 items passed, 92 s
    PASS  placement    3 of 3 items passed, 105 s
    PASS  parasitics   3 of 3 items passed, 140 s
    PASS  grid         7 of 7 items passed, 141 s
    PASS  electrical   19 of 19 items passed, 142 s
    PASS  slack        42 of 42 items passed, 147 s
    PASS  corners      12 of 12 items passed, 148 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  equiv        6 of 6 items passed, 164 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  crossings    7 of 7 items passed, 171 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  coverage     3 of 3 items passed, 246 s
            note: 45 points in constant functions, or in code that constants switch off, are not counted
    PASS  macros       19 of 19 items passed, 257 s
    PASS  mutants      2 of 2 items passed, 281 s
            note: all: set aside by rule, without proof, and redrawn: 23. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 11 (all): rtl/bethel_qr_update.sv:279: 'copy_tick && !beam_valid && !start_seen && !clearing' inverted, in the logic of u_qr.u_factor.copy_request
            note: survivor 21 (all): rtl/bethel_sync.sv:11: u_control.u_enable_sync.stage2 is never reset
            note: survivor 90 (control): rtl/bethel_qr_band.sv:439: 'read_entry == 3'(j)' stuck at 1, in the logic of u_qr.g_band[0].u_band.r_value
            note: survivor 97 (control): rtl/bethel_fit.sv:454: u_fit.fit_now stuck at 1 in 'fit_now && (step >= 10'(V_REQUEST))', in the logic of u_fit.pass_v
            note: survivor 98 (control): rtl/bethel_core_control.sv:55: u_control.timer[5] inverted in 'timer + 10'd1', in the logic of u_control.timer_next (Yosys's $add, pin A, bit 5 of 10)
            note: survivor 103 (control): rtl/bethel_qr_update.sv:118: u_qr.published_parity stuck at 1
            note: survivor 107 (control): rtl/bethel_qr_update.sv:126: bit 3 of a constant inverted in 'end else if (accept && publish_fold) begin', in the logic of u_qr.published_age (Yosys's $mux, pin B, bit 3 of 10)
    PASS  exceptions   3 of 3 items passed, 291 s
    PASS  clocks       16 of 16 items passed, 291 s
    PASS  constrained  19 of 19 items passed, 291 s
    PASS  sdc          21 of 21 items passed, 292 s
    PASS  gatesim      18 of 18 items passed, 399 s
    PASS  power        4 of 4 items passed, 575 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 415355 to 457519 ns of the run's 464949
    PASS  routing      6 of 6 items passed, 608 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  ir           2 of 2 items passed, 872 s
            note: static, with ideal supplies: VSS at the 460 points of power.sources; VDD at the 460 points of power.sources
    PASS  rtl          7 of 7 items passed, 900 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
            note: not a full proof: 1 of 30950 compare points rest on 20000 random cycles (u_fit.u_divider.slope_magnitude[33])
            note: always X in the RTL's random cycles, so not compared there: u_qr.u_factor.u_sram.u_macro/A_DIN[48], u_qr.u_factor.u_sram.u_macro/A_DIN[49], u_qr.u_factor.u_sram.u_macro/A_DIN[50], u_qr.u_factor.u_sram.u_macro/A_DIN[51], u_qr.u_factor.u_sram.u_macro/A_DIN[52] and 11 more
    PASS  lvs          13 of 13 items passed, 1034 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
    PASS  drc          3 of 3 items passed, 1057 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_load_end_ns=4.1536e+05 bench_workload_end_ns=4.5752e+05 bench_snapshot_cycles=256 bench_report_cycles=1024 bench_stream_latency=2 synth_cells=1.5126e+05 die_area_um2=3.5202e+06 core_area_um2=3.4866e+06 cell_area_um2=1.4172e+06 wire_length_um=4.4406e+06 power_mw=100.12 period_ns=6.944 setup_slack_ns=0.015765 hold_slack_ns=0.02297 timed_endpoints=41672 exceptions=8 excepted_endpoints=556 max_delays_ns=6.944
    SIGNOFF PASS bethel_doa: 30 passed; not applicable: frozen, rebuilt, levels, faults

Worst setup at slow: +0.0158 ns (u_fit.u_mac.negative_rr to u_fit.u_mac.pp_im_carry[28]); worst hold at fast: +0.0230 ns (ring_in_data[5] to u_ring.in_data[5]), in func and shift. Power 100.1 mW on the workload (32.3 mW in the clock network), IR drop 0.098% (1.18 mV), DRC 0 violations on the main rules (a release of over 10,000 cells leaves out the kit's extra rules; they found 0 violations on r19's GDS, which equals r20's but for its dates), LVS 13 of 13, mutants 93.3% of all and 75.0% in control logic, coverage 99.8% of lines and 99.0% of branches.

Own checks
----------

`make -k checks`, which `make signoff` runs after the command, ran every own check on the final database and its views from 05:30 to 06:34 UTC, and all nine passed:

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
     - DRC on 60 um windows across the three seams of four instances: 0 violations (2,006 s; 4,916 markers at the windows' own edges, which the check sets aside); LVS by Magic and netgen: match (extraction 550 s, 8 warnings; comparison 62 s)
   * - models (model_vs_flat.py)
     - 558 port checks a corner in func and 560 in shift, the reset pins included; largest difference from flat timing 31.4 ps at slow, 23.9 typical and 20.1 fast in each mode (limit 50 ps)
   * - views (views.py)
     - 304 LEF pins against 304 GDS labels and 422 pin shapes, 107 pairs, 195 pins at their documented offsets, 20 VDD and 20 VSS straps, antenna figures of 302 signal pins equal to the netlist's, func and shift SDC (917 and 919 commands, standing alone): 0 mismatches

Beside the own checks, from 05:36 to 06:14 UTC, `make gatesim-views` with GATESIM_TESTS set to all nine tests ran the top-level bench under Verilator on r20's hand-off netlist with the kit's cell and SRAM models. Every test passed with 0 errors and with the check and cycle counts of sign-off's bench runs of the RTL: idle 7,921 checks in 6,746 core cycles, core_reset 44,562 (37,817), ring_reset 52,659 (41,100), errors 42,414 (34,274), config 79,806 (67,143), tracking 107,092 (91,106), workload 78,613 (66,957), slow_stream 60,483 (51,463) and norm_edge 33,552 (28,572). flow/layout_picture.py on r20's final.odb wrote runs/layout_routed.png byte for byte as from r19's.

Not checked
-----------

The kit's extra DRC rules were not run in r20, since a release of over 10,000 cells leaves them out; they ran on r19's GDS, which equals r20's but for its dates, and found 0 violations. Density was not checked (no fill in the macro). The stricter antenna deck of W16 was not run. The chain of four did not run on the hand-off netlist. CI (.ci/run with an empty HOME, in a fresh clone of aa27dd7, the commit that added this record) passed in 1,000 s (16 minutes 41 seconds), after the run.
