ci_time: time of the CI test command
====================================

`make test`, which .ci/run calls on every landing, aims at 20 minutes and took 23 on an older machine. It was timed from a fresh clone of the repository with a build folder of its own and an empty HOME, through .ci/run, with every process held to 8 CPUs (taskset) and the flow at its fixed 8 threads. The machine was shared with other jobs, at a load average of 1 to 15, so a figure can move by a tenth from one run to the next.

Where the time went
-------------------

Before the change (commit 798c3f0) `make test` ran its parts one after the other, and .ci/run took 770 s (747 s in a second run). The placement stage, the sign-off groups and synthesis took three quarters of the first run:

.. list-table::
   :header-rows: 1

   * - part
     - time (s)
     - CPU
   * - unit benches (rotator 6, QR update 31, front 5, fit 29, ring 15)
     - 86
     - about 1.8 cores
   * - `signoff run --only lock,design,bench,coverage,mutants`
     - 200
     - 5.2 cores
   * - synthesis
     - 91
     - 1.2 cores
   * - floorplan, macros, pins, scan and grid
     - 14
     -
   * - placement
     - 299
     - 3.3 cores
   * - `signoff run --early` on the placed database
     - 58
     -
   * - check-floorplan
     - 21
     -
   * - total
     - 770
     -

The sign-off groups ran their checks side by side, and mutants set their time::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        11 of 11 items passed, 64 s
    PASS  coverage     3 of 3 items passed, 68 s
    PASS  mutants      2 of 2 items passed, 200 s

The CPU figures come from separate runs of the same parts under /usr/bin/time: 1,155 CPU seconds in 222 s for the sign-off groups and 1,153 in 349 s for placement.

Repeated work was looked for in every part. No bench of `make test` is also run by the sign-off command, which alone runs the top-level and chain testbenches. Every stage of the flow ran once. Each unit bench generates its cases once, in 0.1 to 0.3 s. The QR update bench builds three times, once for each ROTATORS value, and the fit bench twice, for the fit and for its multiply-accumulate alone, so these builds are of different designs. The only repeated work is inside the unit benches' eight Verilator builds, which are nearly all of their time: each one compiles the Verilator runtime again (verilated.cpp 4.5 s, verilated_threads.cpp 1.8 s and verilated_timing.cpp 1.2 s), about 60 of their 200 CPU seconds.

Fix
---

The unit benches and the sign-off groups need only the sources, yet they ran ahead of synthesis and held the flow back by 286 s. `make test` now runs them beside the flow (target test-sources), four jobs at a time with each job's output printed whole, and early and check-floorplan side by side once placement ends. The flow keeps its 8 threads, so its results do not change. The placed DEF of each run after the change is byte for byte the one of the run before it, and the synthesized netlist is the database of record's apart from its source paths. On that database `make placed-timing` gives setup +0.107 ns (TNS 0) and hold -0.600 ns with ideal clocks before hold repair, and it holds 90,707 standard cells of 1,324,262 um2, the figures in the table of runs.

A first version (ed31854) ran the two halves at equal priority and took 597 s. The mutants' five cores slowed synthesis to 154 s and placement to 371 s, and the flow sets the test's time. The sources half therefore runs at nice 10 (41f3076), and the flow then keeps its speed. The configurations before the change and at nice 10 were each run twice, the latter the second time at 6a9a6c6, the head after the change:

.. list-table::
   :header-rows: 1

   * - part
     - before, 798c3f0 (s)
     - equal priority, ed31854 (s)
     - nice 10, 41f3076 and 6a9a6c6 (s)
   * - unit benches, ended at
     - 86, 102
     - 130
     - 125, 121
   * - sign-off groups, ended at
     - 287, 306
     - 275
     - 258, 237
   * - synthesis
     - 91, 109
     - 154
     - 97, 100
   * - floorplan to grid
     - 14, 14
     - 19
     - 24, 16
   * - placement
     - 299, 259
     - 371
     - 270, 270
   * - early and check-floorplan
     - 79, 59
     - 52
     - 42, 47
   * - .ci/run
     - 770, 747
     - 597
     - 433, 433

.ci/run passed in a fresh clone with an empty HOME in 433 s both times, 7 minutes 13 s, against 770 and 747 s before. The flow from synthesis to the early run is now the whole of the test's time, and the sources half ends more than two minutes before placement does.

What failed or was left
-----------------------

A separate run of placement alone in the clone of 798c3f0 was stopped by a signal from outside it at its last step, after 349 s. Only its CPU figure is used here.

With a unit bench made to fail on purpose, `make test` on 41f3076 ended with `make[2]: *** [Makefile:18: unit] Error 1` and exit status 2, after the jobs already running had finished.

The Verilator runtime is still compiled in each unit bench build. Sharing it needs a compiler cache, which CI would first have to install, and the unit benches no longer lie on the path that sets the test's time. The front bench writes its generated cases over tests/cases/front instead of comparing them with the committed ones as the other unit benches do. Its generator takes no output folder, so this was left, and the clones stayed clean after every run. The older machine's 23 minutes were not measured again.
