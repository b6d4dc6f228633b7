r15: repair margins at global route (experiment)
================================================

r15 asks whether the ECO stage's edits come from the route stage's repair working to the ECO stage's own targets without margin. In r13 (and r14) the route stage repairs on global-route parasitics to a transition of 0.75 ns and a hold margin of 0.03 ns, and the ECO stage then finds on each corner's extraction 196 nets over 0.75 ns and 18 hold endpoints under its 0.05 ns margin, and makes 502 edits in its first round and 363 in its second.

Change
------

In flow/route.tcl, on branch exp-margins only, repair at global route takes `repair_design -slew_margin 20 -cap_margin 10` (edges to 0.6 ns, capacitance to 90% of its limits) and `repair_timing -hold -hold_margin 0.07`. Everything else is r14's. The route stage started from r14's tree database (cts.odb, byte for byte r13's), and the route and both ECO rounds ran on 4 threads beside the release run, so its figures differ from an 8-thread run's by the thread count as well as by the change.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - r14 (8 threads)
     - r15 (4 threads)
   * - repair at global route
     - 851 slew violations, 696 cells resized, 654 buffers; 65 hold endpoints, 75 hold buffers
     - 1,522 slew violations, 1,206 cells resized, 1,165 buffers; 123 hold endpoints, 56 hold buffers
   * - routed, each corner's extraction
     - setup +0.071, hold +0.008; 95,149 cells, 1,406,708 um2
     - setup +0.021, hold +0.020; 95,718 cells, 1,416,097 um2
   * - ECO round 1: nets over 0.75 ns, hold endpoints
     - 196, 18
     - 104, 24
   * - ECO round 1: edits
     - 502 (133 resized, 198 reconnected, 11 moved, 157 added, 3 removed)
     - 355 (71 resized, 152 reconnected, 18 moved, 111 added, 3 removed)
   * - after ECO round 1
     - setup +0.076, hold +0.026; 95,375 cells, 1,409,021 um2
     - setup +0.073, hold +0.051; 95,887 cells, 1,417,781 um2
   * - ECO round 2: slew violations, cells resized, buffers
     - 59, 53, 43 in 61 nets
     - 44, 40, 34 in 45 nets
   * - ECO round 2: hold endpoints, hold buffers
     - 82, 77
     - 77, 76
   * - ECO round 2: edits
     - 363 (175 reconnected, 7 moved, 53 resized, 128 added)
     - 317 (153 reconnected, 7 moved, 40 resized, 117 added)
   * - after ECO round 2
     - setup +0.068, hold +0.032; 95,515 cells, 1,410,906 um2
     - setup +0.068, hold +0.035; 96,012 cells, 1,419,485 um2

Reading
-------

The margins move repair from the ECO stage to the route stage: the route stage's repair grows by about 500 resized cells and 500 buffers, and the ECO stage's two rounds make 672 edits against 865 (22% fewer), for 8,600 um2 more cell area and the same final slack. The edits are still not a handful. Most of the second round's are hold buffers (76) and the reconnections that come with them: the first round's tree edits (split leaves, larger tree buffers, trimmed and padded branches) move clock arrivals by tens of ps, and the second round repairs the hold that this costs. The slew margin removes about half of the first round's slew repairs; the hold margin of 0.07 ns does not lower the first round's hold endpoints (24 against 18), since those follow extraction, not the global-route estimate.

What remains is therefore in the tree: as long as the tree is finished on extraction in the ECO stage, each of its edits brings hold repair after it. The next attempt (r17) moves those tree edits to global route, ahead of repair and detailed routing.

r15's figures were read from its logs while it ran; its build folder was lost with the machine that ran it, beside r14.

Not checked
-----------

r15 ran no GDS, views, sign-off or own checks, and it is not part of the flow: flow/route.tcl on main keeps r14's repair. It is the first attempt at fewer ECO edits.
