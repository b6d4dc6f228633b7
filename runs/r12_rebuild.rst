r12: rebuild from a clean checkout, and the shared flow procedures
====================================================================

r12 rebuilds the database of record twice on a new machine, each time from synthesis in an empty build folder with the flow at 8 threads. The first build is `make signoff` in a fresh clone of commit bb34b45, the commit whose flow made r11. The second is the working repository at commit e5e3d3f, whose flow shares its repeated procedures in flow/edit.tcl and the kit's paths in flow/kit.tcl, followed by the sign-off command and the own checks there.

Both builds give r11 exactly. The stage figures of the flow (flow/figures.tcl, setup at slow and hold at fast in ns) are the ones of r09, r10 and r11:

.. list-table::
   :header-rows: 1

   * - stage
     - setup (TNS)
     - hold (TNS)
     - cells
     - area (um2)
   * - routed, extracted
     - +0.067
     - -0.023 (-0.04)
     - 95,062
     - 1,452,202
   * - ECO stage
     - +0.111
     - -0.011 (-0.02)
     - 98,165
     - 1,490,056
   * - closing stage, each corner's extraction
     - -0.100 (-0.10)
     - +0.045
     - 98,208
     - 1,490,682
   * - mend stage, each corner's extraction
     - +0.005
     - +0.045
     - 98,209
     - 1,490,711

The mend stage made the same two edits as in r11 (clock_leaf_pad_2426 to a buf_8, mend_wire_1 beside _160194_). Between the two builds, the DEF files of placement, the ECO stage, the closing stage and the mend stage are byte for byte equal, and so are the three Liberty views. The GDS files differ only in their time stamps, and KLayout's layout comparison finds the two layouts identical. Sharing the procedures therefore changed no result.

How it ran
----------

The clean build ran from 14:05 to 16:59, 2 hours 54 minutes in all: synthesis and floorplan 1 minute, placement 3, the tree 3, global and detailed routing 19 (detailed routing 12 on 8 threads), the ECO stage 24, the closing stage 24, the mend stage 9, GDS and views 4, the sign-off command 39, nearly all of it in the kit's DRC, and the own checks 48. Every stage's stamp was new, so every stage ran. The second build (`make final views` from an empty folder) ran from 15:02 to 16:37 beside the first, on 8 threads as well.

Sign-off
--------

The clean build's `make signoff` (`signoff run signoff/bethel_doa.toml -j 12`, without --record) ended::

    PASS  slack        42 of 42 items passed, 205 s
    PASS  drc          3 of 3 items passed, 2360 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bethel_doa: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

record now passes as a check, since the run compared its figures with runs/signoff.csv of r11 instead of writing them, and every figure is equal (setup +0.004699 ns, hold +0.044666 ns, power 136.42 mW, wire 4,505,705 um). lock was not applicable in the clone, which has no locked limits beside it.

In the working repository, on the second build at commit e5e3d3f, `signoff run signoff/bethel_doa.toml -j 10` ran beside the own checks in 60 minutes (the kit's DRC 42 of them) and ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bethel_doa: 30 passed; not applicable: frozen, rebuilt, levels, faults

The working repository has the locked limits beside it, so lock is judged there as well. frozen, rebuilt, levels and faults have nothing to judge in this configuration.

Own checks
----------

The own checks ran after the sign-off command in the clean build (make's checks phase) and all pass, with r11's figures: insertion 2.625, 1.693 and 1.182 ns and skew 0.556, 0.378 and 0.286 ns at slow, typical and fast; utilization 54.45%; idle power 6.16% of full load; no control output unknown in 512 cycles; scan chains of 7 x 1,327 and 277 flops; 107 pin pairs, 0 mismatches; the array of four with seam DRC 0 violations (24 minutes) and LVS matching uniquely (extraction 8 minutes, comparison 1); Liberty models within 32.6, 24.0 and 20.4 ps of flat timing.

`make -k checks` on the second build gave the same figures and passed all eight checks, the array's seam DRC in 25 minutes and its LVS with extraction in 8 and comparison in 1.
`make check-bad-inputs` at the same commit showed every own check failing on its bad input (0 unexpected results). runs/signoff.csv was not written again, since its figures are unchanged.
