Runs
====

Every run that reached a stage or decided something is listed here, newest last. Slack is in ns at the slow corner (setup) and the fast corner (hold), with 5% derates and 0.2 ns setup uncertainty. Hold before the clock tree is with ideal clocks and before any hold repair. Area is standard-cell area in um2 without the SRAMs. A dash means the figure does not exist at that stage.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cells
     - area
   * - r01 trial synthesis, ROTATORS 2
     - early units
     - synthesis, placement
     - -4.80
     - -26,759
     - -
     - -
     - -
     - 100,255
     - 1.8e6 (with buffers)
   * - r02 first placement, ROTATORS 1
     - df5cd64 to 6cd2300
     - placement
     - -0.577
     - -49.6
     - -0.602
     - -
     - -
     - 91,813
     - -
   * - r03 placement with repair and the pipelined fit
     - 8b5de52
     - placement
     - -0.107
     - -0.107
     - -0.590
     - -
     - -
     - 91,813
     - 1,249,321 (synthesized, scan and ties counted)
   * - r04 clock tree, route, GDS
     - 8b5de52
     - routed, extracted, GDS, views
     - -2.744
     - -44.3
     - -0.481
     - 0
     - 0 (router), 159 antenna nets
     - 94,151
     - 1,435,212
   * - r05 first sign-off pass on r04
     - 8b5de52
     - sign-off by groups
     - -3.603
     - -214.3
     - -0.456
     - 0
     - 0 (router), 159 antenna nets
     - 94,151
     - 1,435,212
   * - r06 ECO round 1, routed (not adopted: three clock nets without parasitics)
     - 8b5de52
     - ECO, routed, extracted
     - -0.716
     - -22.5
     - -0.241
     - 0
     - 0 (router), 167 antenna nets
     - 94,206
     - 1,436,203
   * - r07 leaf padding, repair at global route (r03 placement)
     - 8b5de52
     - routed, extracted; ECO stopped in incremental global route
     - -1.926
     - -41.8
     - -0.091
     - 0
     - 0 (router), 17 antenna nets
     - 94,890
     - 1,444,451
   * - r08 synthesis with RTL names, clean rebuild, route
     - 8b5de52
     - routed, extracted
     - -0.130
     - -0.13
     - -0.017
     - 0
     - 0 (router), 18 antenna nets
     - 95,072
     - 1,451,593
   * - r08 ECO stage, whole sign-off run
     - 8b5de52
     - ECO, routed, extracted, GDS, views, sign-off
     - -0.353
     - -1.91
     - -0.003
     - 0
     - 0 (router), 10 antenna nets
     - 98,043
     - 1,483,169

   * - r09 SRAM pin buffers, tree padded to 2.45 ns, fresh clone, route
     - 8b5de52
     - routed, extracted
     - +0.067
     - 0
     - -0.023
     - 0
     - 0 (router), 17 antenna nets
     - 95,062
     - 1,452,202
   * - r09 ECO stage, whole sign-off run
     - 8b5de52
     - ECO, routed, extracted, GDS, views, sign-off
     - -0.065
     - -0.075
     - -0.009
     - 0
     - 0 (router), 0 antenna nets
     - 98,165
     - 1,490,056
   * - r10 closing and mend stages, sign-off stopped after 23 minutes
     - 8b5de52
     - closing, mend, GDS, views, sign-off in part
     - +0.005
     - 0
     - +0.046
     - 0
     - 0 (router), 0 antenna nets; 2 trunk nets open
     - 98,210
     - 1,490,702
   * - r11 mend stage with trunks routed whole, whole sign-off run (database of record, SIGNOFF PASS)
     - 8b5de52
     - mend, GDS, views, sign-off
     - +0.005
     - 0
     - +0.045
     - 0
     - 0 (router), 0 antenna nets, no open net
     - 98,209
     - 1,490,711
   * - r12 rebuild from a clean checkout on a new machine, at bb34b45 and with the shared flow procedures of e5e3d3f (r11 exactly, SIGNOFF PASS with record)
     - 8b5de52
     - synthesis to sign-off and own checks
     - +0.005
     - 0
     - +0.045
     - 0
     - 0 (router), 0 antenna nets, no open net
     - 98,209
     - 1,490,711
   * - ci_time: make test from a fresh clone on 8 CPUs, 770 s serially and 433 s with the sources half beside the flow at nice 10 (placed database unchanged)
     - 8b5de52
     - placement, early sign-off, floorplan check
     - +0.107
     - 0
     - -0.600
     - -
     - -
     - 90,707
     - 1,324,262
   * - r13 closure at the causes: each corner's parasitics from placement, clock tree without dummy loads and with sized leaves, one ECO stage in two rounds (database of record, SIGNOFF PASS)
     - 8b5de52
     - placement to sign-off and own checks
     - +0.068
     - 0
     - +0.032
     - 0
     - 0 (router), 0 antenna nets, no open net
     - 95,515
     - 1,410,906
   * - r14 first release run of 166143b from a clean clone: r13's databases byte for byte, SIGNOFF PASS (30 checks, --release); cut off in the own checks when its machine stopped
     - 8b5de52
     - synthesis to sign-off, own checks up to the array DRC
     - +0.068
     - 0
     - +0.032
     - 0
     - 0 (router), 0 antenna nets, no open net
     - 95,515
     - 1,410,906
   * - r15 experiment: repair margins at global route (slew 20%, capacitance 10%, hold 0.07 ns), 4 threads, from r14's tree; ECO edits 355 and 317 against 502 and 363; not adopted
     - 8b5de52
     - route, ECO rounds 1 and 2
     - +0.068
     - 0
     - +0.035
     - 0
     - not read
     - 96,012
     - 1,419,485
   * - r16 release run of release 1.0 (166143b, tag v1.0): make signoff SIGNOFF_FLAGS=--release from a clean clone, r13's figures at every stage, SIGNOFF PASS (30 checks) and every own check, 145 minutes
     - 8b5de52
     - synthesis to sign-off and own checks
     - +0.068
     - 0
     - +0.032
     - 0
     - 0 (router), 0 antenna nets, no open net
     - 95,515
     - 1,410,906
   * - r17 experiment: the tree's edits on global-route parasitics before the route stage, with r15's margins, 4 threads, from r16's tree; ECO edits 311 and 314; not adopted
     - 8b5de52
     - tree edits, route, ECO rounds 1 and 2
     - +0.114
     - 0
     - +0.025
     - 0
     - not read
     - 95,972
     - 1,419,216
   * - r18 experiment: the SRAM clocks in the ECO stage's first round, from r17's routed database, 4 threads; ECO edits 464 and 217; not adopted
     - 8b5de52
     - ECO rounds 1 and 2
     - +0.113
     - 0
     - +0.046
     - 0
     - not read
     - 95,993
     - 1,419,581
   * - r19 the publication and square-root mends (RTL 09c914c, flow 57a9f4a): synthesis to views, the ECO stage's second and third rounds run by hand, SIGNOFF PASS (29 checks, record written) and every own check
     - 09c914c
     - synthesis to sign-off and own checks
     - +0.016
     - 0
     - +0.023
     - 0
     - 0 (router), 0 antenna nets, no open net
     - 95,496
     - 1,417,241
   * - r20 release 1.1: make signoff SIGNOFF_FLAGS=--release from a clean clone of 5e7b75c (RTL 09c914c, flow 57a9f4a), no step by hand; r19's databases and views, equal but for the dates in the GDS and SPEFs, SIGNOFF PASS (30 checks) and every own check (database of record)
     - 09c914c
     - synthesis to sign-off and own checks
     - +0.016
     - 0
     - +0.023
     - 0
     - 0 (router), 0 antenna nets, no open net
     - 95,496
     - 1,417,241
   * - r21 make signoff SIGNOFF_FLAGS=--release from a clean clone of fb8510a (release 1.1 and the bench's tenth test, floor_edge) on a new machine: r20's databases and views, equal but for the dates in the GDS and SPEFs, SIGNOFF PASS (29 checks; lock not applicable in the clone and passed on its own) and every own check; all ten tests on the hand-off netlist
     - 09c914c
     - synthesis to sign-off and own checks
     - +0.016
     - 0
     - +0.023
     - 0
     - 0 (router), 0 antenna nets, no open net
     - 95,496
     - 1,417,241

Records: r01_rotators.rst, r02_first_placement.rst, r03_fit_pipelining.rst, r04_first_route.rst, r05_first_signoff.rst, r06_eco_round1.rst, r07_leaf_padding.rst, r08_rtl_names.rst, r09_sram_pins.rst, r10_closing.rst, r11_mend.rst, r12_rebuild.rst, ci_time.rst, r13_closure.rst, r14_release.rst, r15_route_margins.rst, r16_release.rst, r17_tree_groute.rst, r18_sram_round1.rst, r19_publication.rst, r20_clean_release.rst, r21_floor_edge.rst.
