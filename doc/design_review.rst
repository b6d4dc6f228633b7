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
     - bench test=tracking, zero input, one source, crossing sources and peaks at both table ends, and tests/fit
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
     - The Metal5 straps cover only the SRAMs. Straps across the whole core stopped the grid generator (PDN-0179), so standard cells are fed from Metal1 rails through via stacks to the TopMetal1 pins.
     - Static drop, which sign-off measures.
     - sign-off ir
   * - W7
     - Seven mutants survive that no test can catch: the working factor's tag_entry without reset (only read while its valid bit is 0), the enable synchronizer's stage 2 without reset (loaded from stage 1 while the core reset is still low), a read entry that takes another entry's data before its own arrives, a stray V-pass write that the W pass overwrites, a timer bit flip that reaches every multiple of 64 at the same count, and two publication-guard registers that matter only with two or three rotator pipelines.
     - None in function. The sign-off command cannot prove them equivalent, so they count as survivors (mutants 28 of 30 and 15 of 20).
     - sign-off mutants
   * - W8
     - The tree builder hangs about a third of the clock sinks (3,094 in r07) on inner buffers beside the leaf buffers that those drive, so they arrive up to 0.3 ns early and leaf padding does not reach them.
     - Skew, which the ECO stage corrects with one pad chain for the registers of each inner buffer.
     - flow/checks/clock_tree.py
   * - W9
     - The array's DRC covers 60 um either side of each seam. Rules whose reach is longer, such as density, are not checked across the seams.
     - A density window that straddles a seam is not judged.
     - not tested
   * - W10
     - Clock pad buffers go in beside the cell that they drive, and where the rows there are full, legalization moves them. In r09 one leaf pad landed 183 um from its leaf and drove 0.25 pF round an SRAM, so that its leaf came 1.1 ns after the rest of its tree; 22 more landed 25 to 38 um from the next pad of their chain.
     - The ECO stage takes out every leaf pad that stands more than 25 um from its load, before balancing and again after legalization, so those leaves arrive up to one pad delay early. The skew still meets 0.6 ns in r09.
     - flow/checks/clock_tree.py, and the ECO log's list of displaced pads
   * - W11
     - Hold repair puts delay cells (sg13g2_dlygate4sd3_1) where the hold margin is needed, which can be far from the pin they feed, and the ECO stage's repair_design works to 0.75 ns, above the SRAM data pins' own limit of 0.595 ns at slow. In r09 three of the fit's factor SRAM's A_DIN pins are fed by such delay cells, and one more of them and two of the QR factor SRAM's by repair buffers over long wires; the ECO's own report still listed A_DIN[13] at 0.75 ns against 0.60.
     - Slew misses on six SRAM data pins at slow in r09. The closing stage gives every SRAM input over 0.5 ns at slow a buf_4 in its pin mouth (ten pins in r10), with each corner's own extraction.
     - sign-off electrical (r10: 19 of 19)
   * - W12
     - Two leaf buffers of the fit's factor-SRAM gated tree (clkbuf_4_2__f_clock_gated_2_out_regs and clkbuf_4_14__f_clock_gated_2_out_regs) each drive seven registers over long wires, and nothing sizes or splits leaf buffers after the tree stage. A twin on the leaf's input net doubles the load of the pad that drives it.
     - Clock-pin slew of 290.8 ps at typical on five registers against 150 ps (sign-off clocks in r09). The closing stage gives each leaf with a clock pin over 0.15 ns at slow a twin for the farther half of its loads. In r10 one twin sat behind a buf_2 pad and made six registers 0.6 ns late, so the mend stage turns tree buffers with an edge over 0.3 ns at slow into buf_8.
     - sign-off clocks, flow/checks/clock_tree.py
   * - W13
     - The flow extracts with the kit's nominal rules and times both corners on one SPEF, while sign-off takes capacitance times 1.12 at slow and 0.88 at fast. The flow's setup at slow reads optimistic on wire-heavy paths: r09's ECO stage ended at +0.111 ns and sign-off read -0.065 ns on the same endpoint.
     - Setup misses that the flow's own repair does not see, even with a 0.1 ns margin. flow/extract.tcl now extracts each corner as sign-off does, and on r09's database its figures equal sign-off's (-0.065484 ns setup, -0.008956 ns hold). The closing and mend stages and the views use it; the placement, tree, route and ECO stages still time on nominal parasitics, since changing them runs the whole back end again.
     - sign-off slack, runs/r10_closing.rst
   * - W14
     - The closing stage routes every net again, which moves setup by up to 0.1 ns, and repair before it times changed nets without their wires (EST-0027). The mend stage that follows routes only the nets it touches, and the incremental router then reroutes parts of nearby nets: in r10 it left two trunk nets with the non-default rule in pieces, which the flow's unrouted-net count does not see.
     - A setup miss of 0.1 ns after the closing stage, and two open clock nets after the first mend stage (sign-off routing and parasitics in r10). The mend stage now buffers misses whose D pin sees a slow edge, and routes again whole every trunk net whose wire changed.
     - sign-off routing and parasitics, runs/r10_closing.rst
   * - W15
     - No supply shape of the macro reaches its west or east edge: the Metal1 rails stop 4.8 um short and the TopMetal1 straps run north to south. Only the chip's TopMetal2 joins the supplies of abutted instances.
     - The array LVS cannot join the supplies by abutment, so it places VDD and VSS labels at the array's top over each instance's own labels and compares with one VDD and one VSS. The seams' signal pins are compared as drawn (321 joins).
     - flow/checks/array_decks.py
