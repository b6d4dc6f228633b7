r21: `make signoff` with the bench's tenth test, floor_edge
===========================================================

r21 is `make signoff SIGNOFF_FLAGS=--release` in a fresh clone of commit fb8510a with an empty build folder, on a newly installed machine, on 8 threads for every flow stage. Commit fb8510a holds release 1.1 (RTL 09c914c, flow 57a9f4a) and adds the top-level bench's test floor_edge, its two case sessions (floor_seed and floor_fit) and the fit unit bench's cases floor_seed and floor_fit; it changes no RTL, flow script, constraint or limit. The run shows that the ten-test bench passes every sign-off check that runs it (bench, coverage, mutants, gatesim, power) and that the build reaches release 1.1's databases again.

Result
------

`make signoff SIGNOFF_FLAGS=--release` ended with status 0 after 220 minutes 57 seconds (10:00:37 to 13:41:34 UTC): every stage, the sign-off run ending `SIGNOFF PASS bethel_doa: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults`, and all nine own checks passing. The record check compared the run's figures with runs/signoff.csv and passed 20 of 20.

The lock check was not applicable in this clone, since no locked copy of the limits lay beside it. `signoff run signoff/bethel_doa.toml --only lock` run in the project's own checkout at fb8510a, whose signoff/ folder is the clone's, passed 2 of 2 items.

How it ran
----------

Files written (UTC): synthesis 10:03, placement 10:17, tree 10:23, route 11:14, ECO round 1 11:41, round 2 12:07, round 3 and final.odb 12:17, GDS 12:18, views 12:26, sign-off run 12:43 (17 minutes), own checks 13:41 (58 minutes). Every stage figure (flow/figures.tcl) equals r20's, from the tree (setup -0.094 ns, hold +0.049 ns, 94,239 cells) to the third ECO round (setup +0.016 ns, hold +0.026 ns, 95,496 cells, 1,417,241 um2), with the same edit counts.

The database and the views equal r20's byte for byte (MD5, against runs/r20_clean_release.rst): final.odb 097b0755eb78cb79dd9a7fb2b1e36e86, views/bethel_doa.lef 4078d66cb6fe7dc0111f6fe95874dfc8, views/bethel_doa.v 2f52dc5625f81e397f5d8b5e914a27c7, views/bethel_doa_slow.lib 18f9f9d37d61739ed170c92ce93e18d6, and the other five Liberty models and both SDCs. The GDS (805dd68f8d0f849926118d51d49b2235) and the SPEFs carry the run's date and differ on that account. runs/layout_routed.png, drawn from r20's final.odb, therefore also shows r21's layout.

Sign-off
--------

The command's summary lines, from build/signoff/bethel_doa in the clone, with the log folder shortened::

    signoff 1.6d: bethel_doa (block, ihp-sg13g2); logs in build/signoff/bethel_doa
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 62 s
    PASS  structure    7 of 7 items passed, 66 s
            note: constant outputs that are listed: 20
    PASS  placement    3 of 3 items passed, 88 s
    PASS  bench        14 of 14 items passed, 100 s
    PASS  antenna      1 of 1 items passed, 116 s
    PASS  grid         7 of 7 items passed, 160 s
    PASS  equiv        6 of 6 items passed, 166 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  parasitics   3 of 3 items passed, 182 s
    PASS  electrical   19 of 19 items passed, 186 s
    PASS  slack        42 of 42 items passed, 190 s
    PASS  corners      12 of 12 items passed, 190 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  crossings    7 of 7 items passed, 205 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  coverage     3 of 3 items passed, 290 s
            note: 45 points in constant functions, or in code that constants switch off, are not counted
    PASS  constrained  19 of 19 items passed, 325 s
    PASS  clocks       16 of 16 items passed, 330 s
    PASS  exceptions   3 of 3 items passed, 330 s
    PASS  sdc          21 of 21 items passed, 332 s
    PASS  macros       19 of 19 items passed, 371 s
    PASS  mutants      2 of 2 items passed, 411 s
            note: all: set aside by rule, without proof, and redrawn: 23. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 11 (all): rtl/bethel_qr_update.sv:279: 'copy_tick && !beam_valid && !start_seen && !clearing' inverted, in the logic of u_qr.u_factor.copy_request
            note: survivor 21 (all): rtl/bethel_sync.sv:11: u_control.u_enable_sync.stage2 is never reset
            note: survivor 90 (control): rtl/bethel_qr_band.sv:439: 'read_entry == 3'(j)' stuck at 1, in the logic of u_qr.g_band[0].u_band.r_value
            note: survivor 97 (control): rtl/bethel_fit.sv:454: u_fit.fit_now stuck at 1 in 'fit_now && (step >= 10'(V_REQUEST))', in the logic of u_fit.pass_v
            note: survivor 98 (control): rtl/bethel_core_control.sv:55: u_control.timer[5] inverted in 'timer + 10'd1', in the logic of u_control.timer_next (Yosys's $add, pin A, bit 5 of 10)
            note: survivor 103 (control): rtl/bethel_qr_update.sv:118: u_qr.published_parity stuck at 1
            note: survivor 107 (control): rtl/bethel_qr_update.sv:126: bit 3 of a constant inverted in 'end else if (accept && publish_fold) begin', in the logic of u_qr.published_age (Yosys's $mux, pin B, bit 3 of 10)
    PASS  gatesim      20 of 20 items passed, 540 s
    PASS  routing      6 of 6 items passed, 640 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  power        4 of 4 items passed, 682 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 415355 to 457519 ns of the run's 464949
    PASS  rtl          7 of 7 items passed, 894 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
            note: not a full proof: 1 of 30950 compare points rest on 20000 random cycles (u_fit.u_divider.slope_magnitude[33])
            note: always X in the RTL's random cycles, so not compared there: u_qr.u_factor.u_sram.u_macro/A_DIN[48], u_qr.u_factor.u_sram.u_macro/A_DIN[49], u_qr.u_factor.u_sram.u_macro/A_DIN[50], u_qr.u_factor.u_sram.u_macro/A_DIN[51], u_qr.u_factor.u_sram.u
    PASS  ir           2 of 2 items passed, 924 s
            note: static, with ideal supplies: VSS at the 460 points of power.sources; VDD at the 460 points of power.sources
    PASS  lvs          13 of 13 items passed, 1018 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
    PASS  drc          3 of 3 items passed, 1045 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bethel_doa: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Against r20: bench passes 14 of 14 items (13 in r20, one more run), gatesim 20 of 20 (18 in r20: the ten runs on the synthesized and the final netlist), and the mutants check draws the same mutants, with the same seven survivors, 93.3% of all and 75.0% in control logic. Coverage is 99.8% of lines and 99.0% of branches. Worst setup at slow +0.0158 ns, worst hold at fast +0.0230 ns, power 100.1 mW (32.3 mW in the clock network), IR drop 0.098%, DRC 0 violations on the main rules, LVS 13 of 13: r20's figures.

Own checks
----------

`make -k checks` ran from 12:43 to 13:41 UTC, and all nine passed with r20's figures: clock tree (insertion max 2.404 ns and skew 0.433 ns at slow, 1.565 and 0.283 typical, 1.096 and 0.199 fast), utilization 52.34%, idle power 7.73% (7.17 of 92.77 mW), four-state (no unknown cycle on the control and data outputs in 512 cycles), scan shift (7 chains of 1,339 flops and one of 277), abutment (107 pairs, 0 mismatches), array decks (seam DRC 0 violations, LVS match), models (31.4, 23.9 and 20.1 ps at slow, typical and fast in each mode), views (0 mismatches).

Testbench on the hand-off netlist
---------------------------------

From 12:43:53 to 13:17:48 UTC, `make gatesim-views` with GATESIM_TESTS set to all ten tests ran the top-level bench under Verilator on the hand-off netlist with the kit's cell and SRAM models. Every test passed with 0 errors and with the check and cycle counts of the RTL's runs: workload 78,613 checks in 66,957 core cycles, idle 7,921 (6,746), core_reset 44,562 (37,817), ring_reset 52,659 (41,100), errors 42,414 (34,274), config 79,806 (67,143), tracking 107,092 (91,106), slow_stream 60,483 (51,463), norm_edge 33,552 (28,572) and floor_edge 45,194 (38,479).

The new tests against the fault they were written for
-----------------------------------------------------

Before r21, tests/bench/run.sh and tests/fit/run.sh ran in the project's checkout on the RTL as committed and on a copy in which rtl/bethel_fit.sv line 1374 takes attempt_scale one step lower (``- 8'sd3`` for ``- 8'sd2``, a limit 4 times lower in squared norm). On the RTL all eleven bench runs and all 14 fit unit results passed. On the copy, bench test=floor_edge failed with 5 errors (reports 0 to 2 of floor_seed in both angles, reports 2 and 3 of floor_fit with flags[2] 0 where 1 is expected) and the fit unit cases floor_seed and floor_fit failed; every other run and case passed, as before the new tests.

Not checked
-----------

As in r20: the kit's extra DRC rules (left out of a release of over 10,000 cells), density (no fill in the macro) and the stricter antenna deck of W16 were not run, and the chain of four did not run on the hand-off netlist. CI (.ci/run with an empty HOME, in a fresh clone of fb8510a) passed in 18 minutes 39 seconds, while r21's synthesis and placement ran beside it. CI on a fresh clone of b59e07d, the commit that added this record, passed in 16 minutes 14 seconds, after the run.
