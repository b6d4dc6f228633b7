Bethel-DOA design review
========================

The plan was reviewed before any design work by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans and the design's own hazards. Every fault that could be shown with a failing case is listed below with its severity, the fix now in the specification, or the reason for none, and the test or run that covers it. R1 to R11 are the serious findings and M1 to M9 the minor ones. S1 to S5 come from a second review of the revised plan, and all five are fixed. A test marked planned is not written yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A packet was executed at hop 0 and passed on at hop 0, so every instance east of its target executed it again. A read of instance 0 returned instance 3's value.
     - serious
     - Addressed packets carry hop 1 to 62, every instance decrements them and the one that receives hop 1 executes. Hop 0 passes untouched and hop 63 is a broadcast.
     - tests/chain, a chain of four with writes and reads at hops 0 to 5, 62 and 63
   * - R2
     - A ring reset released at byte 4 of a packet took a data byte for a header and executed it, and the next packet completed a false frame.
     - serious
     - A packet starts only after ring_in_frame has been seen low. A frame that is not seven bytes long is executed nowhere and counted.
     - bench test=ring_reset, release at each byte of back-to-back packets, and tests/ring
   * - R3
     - A ring reset during a fold reset k, the shift and the weights under the running core. A ring reset 10 ns after a table-write request let the core write word 0 with 0.
     - serious
     - The core copies the configuration at enable and uses only the copy. The table address and data holding registers have no reset and are captured when the synchronized request rises.
     - bench test=ring_reset, resets 1 to 20 ns after a table-write request and in mid-snapshot
   * - R4
     - After enable, on an empty factor or with a single source, a subspace column collapsed to zero, every score was 0 and nothing was tracked again.
     - serious
     - The subspace is seeded at enable from p0 and p1, a column below the norm floor is held, a tie keeps the index, track 1 is guarded from track 0, and the fraction is 0 at a window or table edge.
     - bench test=tracking, zero input, one source, crossing sources and peaks at both table ends, and tests/fit; bench test=floor_edge and tests/fit cases floor_seed and floor_fit put candidate 1 of column 1 within a factor of 4 below the seeding and the fit floor, and each fails when that candidate's limit is one scale step lower
   * - R5
     - Folding x instead of its conjugate gave the conjugate covariance. Sources at sin(theta) = 0.05 and -0.08 peaked at -0.059 and +0.074 with complex beamspace steering vectors.
     - serious
     - The fold takes conj(x), with Q negated under symmetric saturation.
     - bench test=tracking, complex steering vectors and asymmetric sources
   * - R6
     - The quarter-turn pre-rotation was kept only for the vectoring slot. For x_i = -3 + 4j the follower x_j = 1 came out 90 degrees off.
     - serious
     - The input register stores its quarter-turn decision and applies it to pair B of the vectoring slot and to every rotation slot that follows.
     - tests/rotator, all four quadrants and both axes including -2^23
   * - R7
     - A report that was never taken kept a disabled instance active, broke the idle limit and refused every configuration and table write.
     - serious
     - The instance goes idle after its drain regardless, and the report waits in its ungated register.
     - bench test=config, disable with the report waiting and then writes, and the idle power script flow/checks/idle_power.py
   * - R8
     - SRAMs flush with the west and east edges put 132 Metal3 word lines of one instance onto those of its neighbour.
     - serious
     - Every SRAM stays at least 20 um inside the west and east edges.
     - flow/check_floorplan.py for the keep-out, and flow/checks/array_decks.py: the kit's DRC on windows of 120 um across the three seams of the assembled array of four (the whole array did not finish in two hours), and the kit's LVS on the whole array by Magic extraction and a netgen comparison with the macro kept whole (matches uniquely on r09 in 16 minutes; the kit's KLayout deck did not end in 4 hours)
   * - R9
     - With both angle tables facing north, the lower one's 204 pins faced the upper one's back, and read wires of about 700 um broke the 64 fF limit of A_DOUT.
     - serious
     - Every SRAM pin edge faces a logic channel. The angle tables sit back to back with a register band along the south edge.
     - flow/check_floorplan.py, pin edges, and congestion at the first placement
   * - R10
     - The ck_core trunk could not run north on Metal5, and its 2.6 mm detour round the SRAMs reached 2.61 ns of the 2.7 ns insertion limit.
     - serious
     - A straight Metal4 trunk with a non-default rule in an SRAM-free corridor, and one level of clock gates.
     - flow/checks/clock_tree.py at the first clock tree
   * - R11
     - The area budget left out the clock tree and repair, so the planned 2.07 mm2 core would have reached 59 to 61% utilization in a frozen outline.
     - serious
     - The outline is the SRAM area plus 1.18 times the synthesized cell area, divided by 0.54, about 2.30 mm2 now.
     - flow/checks/utilization.py at the first clock tree and every later run
   * - M1
     - A forgetting k outside 4 to 10 could be written, which empties the factor at k = 0 and overflows it at k = 15.
     - minor
     - Writes of k outside 4 to 10 are dropped and counted.
     - bench test=errors, writes of 3 and 11
   * - M2
     - Under truncating forgetting a positive factor entry stops decaying at 2^k - 1 LSBs.
     - minor
     - None needed. At k = 10 the floor is 2^-12 of the full-scale diagonal, and it is stated in the QR update section.
     - tests/qr, sessions at k = 4 and k = 10 against the model
   * - M3
     - Enable set again before the drain had ended cleared the factor under a fold still writing back.
     - minor
     - Enable can be set only while the instance is idle.
     - bench test=errors for a set while running, a set while draining is planned
   * - M4
     - A steering vector is four 64-bit words, which one read per candidate cannot deliver.
     - minor
     - Two words are read from each angle table, in two cycles.
     - tests/fit, every case
   * - M5
     - Row i+1 needs the second and third outputs of row i's Givens pass, so a row step cannot take 40 cycles.
     - minor
     - The schedule allows 42 to 44 cycles per row step.
     - tests/qr, row step of 44 cycles
   * - M6
     - The SRAM read path leaves about 0.7 ns, so a late SRAM clock breaks it.
     - minor
     - No SRAM clock pin may arrive later than its read registers.
     - flow/checks/clock_tree.py (planned: the comparison of SRAM clock pins with their read registers)
   * - M7
     - With minimum delays of 0 ns an abutted hop kept only 0.1 ns against the clock skew between neighbours.
     - minor
     - Stream and ring ports have minimum delays of -0.1 ns.
     - sign-off hold at the fast corner with the port budgets
   * - M8
     - The macro took the whole 3% static drop from ideal feed points.
     - minor
     - The macro has 2% from the chip's TopMetal2 crossings at 100 um pitch, and the chip 1%.
     - sign-off static IR drop with the 2% limit
   * - M9
     - Chains 0 to 6 hold about 1,000 registers and chain 7 about 300, so the longest chain sets the shift time.
     - minor
     - None needed. About 40 us per pattern at 25 MHz is accepted.
     - flow/checks/scan_shift.py through every chain
   * - S1
     - A reset of one domain during a handshake could deadlock it. A ring reset while the core held its status request, or a core reset of three cycles that the ring never saw while a table request was up, left each side waiting for the other.
     - serious
     - After its own reset only the requester waits, for the acknowledge to be low. The receiver takes a request that is already high as a new transfer, since repeating a table write or a status copy is harmless.
     - bench test=core_reset, three-cycle resets across a table-write handshake, test=ring_reset across the status copy, and tests/ring
   * - S2
     - Disabling closed the gates at the next snapshot boundary with a fold and a fit still under way. After the next enable they resumed and wrote the old cluster into the new factor and subspace.
     - serious
     - Disabling stops the intake at once, and the active flag falls only after the buffer, the beam MAC, the folds and the fit have finished or discarded their work.
     - bench test=config, disable with a fold and a fit under way and a fresh start
   * - S3
     - With a stream slower than one snapshot per slot, the last fold of a period cannot be known when it starts, so publication drifted against the report timer and overlapped the fit's reads. A stream that stopped after enable left the fit reading a factor that was never published.
     - serious
     - The first fold of a snapshot tagged with slot 1 (slot 1 or 2 with one pipeline) publishes, the fit starts at timer count 128, a period without publication reuses the published factor with flags[3] set, and enable clears both factors.
     - bench test=config, one snapshot every 300 cycles, and tests/qr for the window of the writes
   * - S4
     - Holding an old subspace column left the subspace non-orthogonal. With weights 1 and 0.5 and one source at 0.6 e0 + 0.8 e1, the angle was pulled off the source, and p0 = p1 left column 1 at zero for good.
     - serious
     - Column 1 below the floor is rebuilt from its previous value, orthogonalized against the new column 0 and normalized. If that is below the floor too, the unit vector at the smallest entry of column 0 is used.
     - tests/fit, same_seed and fallback, and bench test=tracking, track_same
   * - S5
     - The guard of track 1 could exclude every candidate, leaving its new index undefined, or exclude a neighbour of the peak, so that the parabola used a score that was never computed.
     - serious
     - With no candidate left track 1 keeps its index with fraction 0 and sets the guard flag. The fraction is also 0 when the guard excluded a neighbour of the peak.
     - tests/fit and bench test=tracking, guard_empty and guard_neighbour

Known weaknesses
----------------

The following were found while the design was built and tested. They are not fixed, and each is open unless a later run record says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 45 25 25

   * - id
     - weakness
     - effect
     - covered by
   * - W1
     - A ring reset in the same ck_core cycle in which the core sees enable rise resets the configuration while the core copies it, so the copy can mix old and reset bits (k of 0 or 15 is possible).
     - One short run with a wrong copy until the fallen enable drains the core. The next enable clears both factors.
     - not tested, since the window is one ck_core cycle
   * - W2
     - After a core reset the status sender waits 31 ck_core cycles (215 ns) before it raises a new request, which relies on three ck_ring periods (120 ns) being shorter.
     - A ck_ring slower than about 14 MHz could let the ring capture a status copy that is changing.
     - tests/ring at 25 MHz only
   * - W3
     - Truncating forgetting leaves each positive factor entry at up to 2^k - 1 LSBs, and the fit's norm floor is relative to the largest entry. A factor that has decayed to this residue after the signal stops is fitted as if it held a signal.
     - Tracks may wander on a residue instead of being held.
     - not tested
   * - W4
     - A core reset between the table receiver's capture and the SRAM write loses that table write.
     - Tables being loaded during a core reset must be loaded again, as the interface specification states.
     - bench test=core_reset accepts either outcome
   * - W5
     - Every flop without a reset gets its own tie cell, since every IHP flop has a reset pin (9,773 tie cells, about 71,000 um2).
     - Area, and the outline that follows from it.
     - r03
   * - W6
     - The core has no Metal5 straps, only the SRAMs do, so standard cells are fed from Metal1 rails through via stacks to the TopMetal1 pins. Metal5 runs parallel to the rails, so a grid that joins the rails to Metal5 finds no crossing and stops the grid generator (PDN-0179). Straps that join TopMetal1 alone build, but on r13's placement they raised the gcells over capacity at the SRAM stack's channels from 216 to 467 in global routing.
     - None measured: the static drop is 0.11% of the supply without them (r11, r13), against 2% for the macro.
     - sign-off ir, runs/r13_closure.rst
   * - W7
     - Seven mutants of sign-off's draw survive the top-level bench (r19 to r21): the enable synchronizer's stage 2 without reset (loaded from stage 1 while the core reset is still low), a read entry that takes another entry's data before its own arrives, a stray V-pass write that the W pass overwrites, a timer bit flip that reaches every multiple of 64 at the same count, two publication-guard registers that matter only with two or three rotator pipelines, and the inverted condition of the copy request, which with one pipeline moves the copy to the end of each unpublished fold, always outside the fit's reads. The last fails the QR unit bench (a publication write at timer count 369, outside 512 to 127), which sign-off does not run.
     - None seen at the ports. The sign-off command cannot prove them equivalent, so they count as survivors (mutants 28 of 30 and 15 of 20).
     - sign-off mutants
   * - W8
     - Up to r12 the tree builder added dummy loads to its leaves (790 cells in r11, 274 of them buf_8 and buf_16), and the flow counted a leaf with a dummy load as an inner buffer, so that about a third of the registers seemed to hang on inner buffers (3,094 in r07). Only 46 registers really do. Since r13 the tree has no dummy loads and each of those registers gets a leaf buffer of its own.
     - Fixed in r13. 3.7 mW of clock power in r11 went to the dummy loads.
     - flow/checks/clock_tree.py, runs/r13_closure.rst
   * - W9
     - The array's DRC covers 60 um either side of each seam. Rules whose reach is longer, such as density, are not checked across the seams.
     - A density window that straddles a seam is not judged.
     - not tested
   * - W10
     - Clock pad buffers go in beside the cell that they drive, and where the rows there are full, legalization moves them (r09: one leaf pad 183 um from its leaf). Since r13 the ECO stage pads only leaves more than 0.35 ns ahead of the latest one, so few pads are placed after routing, and none is removed for its distance. On r16's final database, a one-off OpenROAD script (not kept, not a check) measured each of the 1,254 clock pad buffers that drive one load: all lie within 37.1 um (Manhattan) of the pin they drive, 28 of them more than 20 um away, the farthest three SRAM clock pads (33 to 37 um from their SRAM's clock pin) and pads in the chains of the trunk's branches, which step about 30 um apart. Placement still keeps no room for the tree's cells; they fit into the free sites that 52% utilization leaves. A second one-off script repeated r16's tree stage up to its first legalization and compared each cell's planned and legal place: the 3,212 tree cells moved 3.6 um on average, 638 more than 5 um and 26 more than 20 um; of the 90,761 other cells, 447 moved more than 5 um and one, the fit factor SRAM's clock gate, 87 um. Every move over 20 um is of a cell planned inside one of the two SRAM stacks (tables A and B; the fit's and the QR update's factors), whose 7.56 um channels hold no free row: the clock gate sits at the centroid of registers on both sides of its stack (planned at y = 548.1 um, between the two factor SRAMs, placed at 461.2 um), and the tree builder puts the gated tree's first buffers in the channel between tables A and B (up to 144 um moved). Room in placement would not keep them where they are planned; a tree whose clusters do not span a stack would, as the leaf split of the ECO stage does for two leaves. Two trials of the same stage changed nothing. In the first, moving the planned gate out of each SRAM's box in turn left it inside the stack, since the channel is narrower than the 8 um margin; -obstruction_aware, also set, is obsolete in this OpenROAD (CTS-0128). In the second, the gate was moved out of the merged stack (55 um), but the tree builder then moves the gate's driver to the middle of its registers and the gate follows its driver (flow/clock_tree.tcl), so the same 25 tree cells moved over 20 um.
     - A displaced pad lengthens its leaf by the wire back to it. The skew meets 0.6 ns in r13.
     - flow/checks/clock_tree.py
   * - W11
     - Hold repair puts its delay cells at the driver, which can be far from the pin they feed, so a long wire then reaches an SRAM data pin (limit 0.595 ns at slow) with a slow edge (r09: six pins). Since r13 every hold buffer moves to its load, or the centre of its loads, before legalization in each stage that repairs hold, and the ECO stage gives an SRAM input still over 0.5 ns at slow a buf_4 in its pin mouth (four pins in r13).
     - Slew at SRAM data pins, which sign-off electrical judges.
     - sign-off electrical
   * - W12
     - Up to r12 every tree buffer was a buf_16 and nothing sized the leaves, and two leaves of the factor SRAM's gated tree drove seven registers over long wires (r09: 290.8 ps at five clock pins). Since r13 each leaf is a buf_4, or a buf_8 where its loads spread over more than 80 um, and goes one size up if its edge is over 0.12 ns at slow on placement estimates, and tree wires longer than 500 um get repeaters. The tree builder still clusters registers on both sides of an SRAM stack under one leaf (r13: clkbuf_4_14__f_clock_gated_2_out_regs, 0.186 pF of routed wire), so the ECO stage splits a leaf with a clock pin over 0.15 ns at slow at the widest gap between its registers and sizes up tree buffers with an edge over 0.15 ns.
     - Clock-pin slew, which sign-off clocks judges (met in r13), and a late leaf that the first ECO round sees only on the routed wires.
     - sign-off clocks, flow/checks/clock_tree.py
   * - W13
     - Up to r12 the placement, tree, route and ECO stages timed both corners on nominal parasitics, while sign-off takes capacitance times 1.12 at slow and 0.88 at fast (r09: the ECO stage read +0.111 ns where sign-off read -0.065 ns). Since r13 the estimates of every stage scale each corner's capacitance, the route stage extracts each corner as sign-off does (flow/extract.tcl), and the ECO stage repairs on those files. The global placer alone weights its nets on the nominal figures, since on the scaled ones its placement overflowed in global routing.
     - Fixed in r13: on the route stage's database the flow read +0.071 ns setup and +0.008 ns hold, and sign-off +0.071346 and +0.00837 ns.
     - sign-off slack, runs/r13_closure.rst
   * - W14
     - Up to r12 the closing stage routed every net again, which moved setup by up to 0.1 ns, and the mend stage that followed patched what it left. Since r13 one ECO stage edits the routed database and routes again only the nets whose pins changed, with every trunk net routed whole, since the incremental router left trunk nets in pieces in r10. Its log lists each edited cell, but the antenna diodes that each round inserts after its route only as counts (72 and 12 in r16). Its two rounds make 502 and 363 edits (r13, r16), not a handful; three experiments brought the two rounds to 625 edits at best (r17), and the second round to 217 (r18).
     - Each route of the ECO stage also reruns the router's first passes over the whole die, about 6 minutes.
     - sign-off routing and parasitics, runs/r13_closure.rst; runs/r15_route_margins.rst, r17_tree_groute.rst and r18_sram_round1.rst for the edit count
   * - W15
     - No supply shape of the macro reaches its west or east edge: the Metal1 rails stop 4.8 um short and the TopMetal1 straps run north to south. Only the chip's TopMetal2 joins the supplies of abutted instances.
     - The array LVS cannot join the supplies by abutment, so it places VDD and VSS labels at the array's top over each instance's own labels and compares with one VDD and one VSS. The seams' signal pins are compared as drawn (321 joins).
     - flow/checks/array_decks.py
   * - W16
     - The kit's antenna deck counts a driver's diffusion as protection even where only a higher metal joins it. A stricter run of the same deck, in which only antenna diodes protect, finds two nets of r13 over its cumulative ratio of 200: u_fit.table_a_addr[7] (201.6, nearly all of it Metal2, into the hold buffer hold36430) and an input net of the beam MAC's SRAM (223.0 up to Metal3, at an SRAM gate near its A_MEN pin, u_beam_mac.coeff_enable). Both are driven by cells whose outputs join the net on Metal1 or Metal2, and the kit's deck, the flow's antenna check and sign-off's antenna check pass them.
     - None expected, since each driver joins its net below the layer at which the ratio is counted; the stricter run has no other finding.
     - runs/r14_release.rst (stricter deck, run once on r13's GDS, not part of any check)
   * - W17
     - Up to release 1.0 a fold published only when its snapshot carried slot 1, or slot 2 with one pipeline. A legal stream of one snapshot per 1,024 cycles whose eighth beat lies between timer counts 767 and 1,022 is taken at every slot 0 start: every snapshot was stored, taken and folded, none was published, every report had flags[3] set and the fit kept the factor cleared at enable. Slot 3 failed the same way, and with two or three pipelines slot 2 and the pair of slots 0 and 2. Since r19 every fold is published: folds of slot 1 or 2 as they write, any other by a copy of the working factor at timer 640 (specification, Data flow and schedule).
     - Fixed in release 1.1 (r19, r20). Before it, the tracks of such a stream never moved from their seeds.
     - bench test=slow_stream (slot 0 and slot 3 streams, tracks within one table step of the sources), tests/qr (three sessions for each pipeline count); both fail on release 1.0's RTL
   * - W18
     - Up to release 1.0 the reciprocal square root took bits 33 to 18 of the scaled norm as its mantissa, so N = 2^34, where only bit 34 is set, gave M = 0 and r = 65535 instead of 16384. A steering vector of -1 - 1j in every entry reaches it in seeding, and a V column whose parts all normalize to -32768 in a fit. Since r19 the mantissa saturates at 0xFFFF in the RTL, the model and the fit section.
     - Fixed in release 1.1 (r19, r20). Before it, u0 came out four times too long and the reports after it differed.
     - bench test=norm_edge, tests/fit case norm_edge; both fail on release 1.0's RTL
   * - W19
     - Up to release 1.0 flow/checks/model_vs_flat.py left rst_core_n and rst_ring_n out of the comparison, and flow/views.tcl wrote Liberty models of the func mode only, so the models' error on the reset pins and on every shift-mode path was never measured. Since r19 the views stage writes a model of each mode at each corner, and the check judges every port of both modes, the reset pins included.
     - In r19 the func models' arcs for the reset pins were first 2.27 ns optimistic at slow, since those pins are bounded by a maximum delay that ignores clock latency; the func models now take them from a model with ideal clocks, and both modes agree with flat timing within 31.4 ps on every port.
     - flow/checks/model_vs_flat.py (a bad shift-mode model fails it)
   * - W20
     - Up to release 1.0 nothing that CI runs counted supply pins on no net: a cell or SRAM whose supply pin matched none of the five global-connection patterns would have passed CI and been found only by sign-off's grid check. The placed database of record had 18,074 supply pins on no net, the buffers of the SRAM pins and of placement repair, which joined the supplies only at the route stage's fill. Since r19 the placement stage joins them, and the floorplan check counts the supply pins of every cell and SRAM and fails on one on no net.
     - Fixed in release 1.1 (r19, r20) for the placed database that CI checks; later stages still join their new cells at the fill, which sign-off's grid check judges on the final database.
     - flow/check_floorplan.py, make check-floorplan-case (fails on a database with two disconnected supply pins)
