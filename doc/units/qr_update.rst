QR update
---------

bethel_qr_update folds every accepted beam snapshot into the upper triangular factor R of the beamspace covariance, with exponential forgetting. The fold follows the two-step complex rotation of "Realizing Sample Matrix Inversion (SMI) in Digital BeamForming (DBF) System" (section III, equation 17): for each row a phase pass turns the leading beam sample real, and a Givens pass rotates the row of R against the remaining samples. The rotations run on ROTATORS rotator pipelines (bethel_rotator), each driven by a band sequencer (bethel_qr_band) that owns a contiguous band of rows. The rotated samples flow from band to band, so a band starts the next fold as soon as it has finished its own rows of the current one. The 36 entries of R sit in the working factor SRAM, which bethel_qr_factor shares between the bands by fixed priority. A fold of slot 1 or 2 also writes every entry to the fit's published factor, and any other fold is published by a copy of the working factor at the next copy tick.

ROTATORS comes from bethel_pkg and reaches the unit as the parameter BANDS, which the top leaves at its default. Values 1, 2 and 3 are supported.

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - port
     - dir
     - function
   * - clk, rst_n
     - in
     - ck_core and the core reset, active low, asynchronous assertion
   * - scan_en
     - in
     - test enable of the unit's clock gates
   * - active
     - in
     - core active flag, part of every gate enable
   * - start
     - in
     - one-cycle pulse in the first active cycle, starts the clearing
   * - forget[3:0]
     - in
     - forgetting exponent k, 4 to 10, stable while active
   * - beam_valid
     - in
     - one-cycle pulse with a new beam snapshot
   * - beam_tag[2:0]
     - in
     - {period_parity, slot[1:0]} of the snapshot
   * - beam_data[319:0]
     - in
     - beam b in [40b+39:40b] as {I[19:0], Q[19:0]}
   * - publish_write
     - out
     - one-cycle write strobe to the published factor
   * - publish_addr[5:0]
     - out
     - factor address of the write
   * - publish_data[63:0]
     - out
     - factor word of the write
   * - publish_done
     - out
     - one-cycle pulse in the cycle after the last publication write of a fold
   * - busy
     - out
     - qr_busy, high while clearing or while any band, rotator or factor access holds work

Formats and scaling
~~~~~~~~~~~~~~~~~~~

All arithmetic is on two's complement integers. A lane of the rotator and an entry of R share one binary point, so R moves between the working factor and the lanes without a shift. The lanes carry two bits above the 24 of a factor entry, which absorb the CORDIC gain of the micro-rotations and the growth of a complex magnitude.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - quantity
     - width
     - unit of one LSB
   * - beam sample, I and Q
     - 20 bits
     - one beam LSB (the MAC's accumulator divided by 2^shift)
   * - lane sample x, real and imaginary
     - 26 bits
     - four beam LSBs
   * - factor entry r, real and imaginary
     - 24 bits
     - four beam LSBs, saturated when written back
   * - working factor word
     - 64 bits
     - {16'b0, real[23:0], imag[23:0]}

A beam sample enters the lanes conjugated and scaled as x = (I >>> 2) + j (sat20(-Q) >>> 2). The negation saturates symmetrically, so Q = -2^19 becomes 2^19 - 1 before the shift. The shift is derived from the size of the diagonal. With λ = 1 - 2^-k the diagonal settles where r^2 = λ^2 r^2 + \|x\|^2, that is at r = \|x\| / sqrt(1 - λ^2), close to \|x\| 2^((k-1)/2). At k = 10 this factor is 22.63. A full-scale beam sample has \|x\| = sqrt(2) 2^19 beam LSBs, so without the shift the diagonal would reach 1.68 x 10^7, twice the 24-bit limit of 2^23 - 1. A shift of 2 puts it at 4.19 x 10^6, half the limit, and leaves a factor of two for the gain-correction error, truncation and transients. Every off-diagonal entry is bounded by the norm of its column, which is the same diagonal figure for the column's beam, so no entry can exceed it either. The model confirms the figure: 6,000 folds of full-scale beams at k = 10 settle at a diagonal of 4,191,969.

The beam output shift of the MAC is independent of this scaling. Any shift that keeps the beams out of saturation on the wanted signals keeps the factor inside 24 bits at every k.

Rotator pipeline
~~~~~~~~~~~~~~~~

A pass takes exactly 20 cycles from the inputs to the output register: a slot presented in cycle c is in the input register in c+1, in micro-rotation stage i in c+2+i, in the two gain-correction stages in c+18 and c+19, and at the outputs in c+20. A new slot can enter every cycle. The registers carry the four lanes, a valid bit and the vectoring flag, and the rotator's busy output is the OR of all valid bits.

.. list-table:: Slot
   :header-rows: 1
   :widths: 24 76

   * - field
     - meaning
   * - in_vectoring
     - 1 for a vectoring slot, which drives ya towards zero and stores its decisions, 0 for a rotation slot
   * - in_xa, in_ya
     - pair A, in a vectoring slot the vector whose angle is measured
   * - in_xb, in_yb
     - pair B, turned by the same angle as pair A
   * - out_xa .. out_yb
     - both pairs after the rotation and the gain correction

.. list-table:: Stages
   :header-rows: 1
   :widths: 22 78

   * - stage
     - operation
   * - input register
     - takes the lanes and the quarter-turn decision, which a vectoring slot computes from the signs of xa and ya and stores, and a rotation slot takes from the store
   * - quarter turn
     - applied to both pairs at the input register's output, ahead of stage 0: (x, y) becomes (y, ~x) when xa < 0 and ya >= 0, and (~y, x) when xa < 0 and ya < 0
   * - micro-rotation i, i = 0 to 15
     - d = sign of ya in a vectoring slot (stored in the stage), the stored d otherwise. For ya >= 0: x' = x + (y >>> i), y' = y - (x >>> i), else the opposite signs, on both pairs, wrapping in 26 bits
   * - gain 1
     - p = v + (v >>> 2) - (v >>> 6) on each lane, held in 27 bits
   * - gain 2
     - q = (p >>> 1) - (p >>> 7) - (p >>> 12) + (p >>> 17), truncated to 26 bits
   * - output register
     - out_xa .. out_yb and out_valid

The quarter turn negates by inversion, which costs one LSB and no adder, and it maps -2^25 to 2^25 - 1 instead of overflowing. After the turn every vector lies in the right half-plane, inside the convergence range of the sixteen micro-rotations (99.9 degrees). Each stage holds one 26-bit add or subtract per lane, selected by a registered bit.

The gain of sixteen micro-rotations is K16 = 1.6467603. The two gain stages multiply by (1 + 2^-2 - 2^-6)(2^-1 - 2^-7 - 2^-12 + 2^-17) = 0.6072520, against 1/K16 = 0.6072529, a relative error of -1.5 x 10^-6. Truncation in the shifts adds a bias of a few LSBs per pass.

Fold
~~~~

A fold runs eight row steps. Row step i holds the samples x_i to x_7 in 26-bit lanes and row i of R after forgetting. The outer phase rotation of equation 17 is not applied, because it turns the whole remaining row by one angle that the next phase pass removes.

.. list-table:: Slots of row step i
   :header-rows: 1
   :widths: 18 16 33 33

   * - pass, slot
     - mode
     - pair A (xa, ya)
     - pair B (xb, yb)
   * - phase 0
     - vectoring
     - (Re x_i, Im x_i)
     - (Re x_{i+1}, Im x_{i+1}), zero for i = 7
   * - phase s >= 1
     - rotation
     - (Re x_{i+2s}, Im x_{i+2s})
     - (Re x_{i+2s+1}, Im x_{i+2s+1}), zero past x_7
   * - Givens 0
     - vectoring
     - (Re r_ii, Re x_i)
     - zero
   * - Givens m >= 1
     - rotation
     - (Re r_ij, Re x_j), j = i + m
     - (Im r_ij, Im x_j)

The phase results replace the x_j, so x_i becomes real and non-negative. The Givens pass writes back r_ii as (sat24(out_xa), 0) and r_ij as (sat24(out_xa), sat24(out_xb)). Its out_ya and out_yb are the new x_j for row step i+1. A row step issues 1 + ceil((7 - i) / 2) phase slots (at least one) and 8 - i Givens slots.

A band issues a slot as soon as its operands are present, so the schedule below holds whenever the working factor answers without waiting. Cycle t is the row step's first phase slot. In row 0 the phase slots issue back to back. In later rows the samples arrive from the previous Givens pass one per cycle, and the phase slots issue every second cycle.

.. list-table:: Row step timing
   :header-rows: 1
   :widths: 30 70

   * - cycle
     - event
   * - t
     - phase slot 0
   * - t+20
     - phase result 0 at the rotator output
   * - t+21+m
     - Givens slot m
   * - t+41+m
     - Givens result m, entry r_i,i+m held for write-back
   * - t+44+m
     - write of r_i,i+m at the SRAM inputs (and at the publication outputs)
   * - t+44
     - phase slot 0 of row i+1 (t+43 for row 7, which needs only x_7)

Row 0 starts in the cycle after the accepting beam_valid, so rows 0 to 6 start at 1 + 44i and row 7 at 308. The last Givens slot of the fold issues at 329 and its write reaches the SRAM inputs at 352.

.. list-table:: Bands
   :header-rows: 1
   :widths: 16 28 28 28

   * - ROTATORS
     - rows per band
     - band 0 holds a fold for
     - a new fold can start every
   * - 1
     - 0-7
     - 330 cycles
     - 330 cycles, so every second snapshot
   * - 2
     - 0-3, 4-7
     - 159 cycles
     - 159 cycles, every snapshot
   * - 3
     - 0-2, 3-5, 6-7
     - 116 cycles
     - 116 cycles, every snapshot

A band holds a fold from its hand-in until it issues the last Givens slot of its last row. For band 0 that is 30 + 43L cycles after the beam_valid for a last row L < 7, provided the next band is free at the hand-over, which holds for beams at least 176 (two bands) or 135 (three bands) cycles apart. The fold takes 352 cycles from the beam_valid to its last write whatever the band count, because a band hands its samples to the next band in the cycles in which it would otherwise write them into its own sample registers.

Hand-over to the next band starts with the Givens slot 0 of the band's last row, and only when the next band holds no fold. The Givens results of that row then load the next band's samples. At the snapshot rate (one beam_valid at least every 256 cycles) the next band is always free by then, so the condition never delays a fold.

Working factor
~~~~~~~~~~~~~~

Entry (i, j), j >= i, lives at address i*8 - i*(i-1)/2 + (j - i), 0 to 35. The 64x64 SRAM (bethel_sram_64x64) runs on the control gate. Its address, write data, enable and write come from registers, and its read data goes straight into a register without enable.

Each band keeps one holding register per column for its current row. A column is read for a row once the previous row's entry in it has been written back, and holds the forgotten entry until the Givens pass takes it. It then receives the rotated entry and keeps it until the write is granted. A fold makes 36 reads and 36 writes, 8 - i of each for row i.

.. list-table:: Access path
   :header-rows: 1
   :widths: 20 80

   * - cycle
     - event
   * - g
     - request granted (requests come from registers in the bands)
   * - g+1
     - SRAM address, enable, write and data registers, and the publication outputs
   * - g+2
     - SRAM output
   * - g+3
     - read register
   * - g+4
     - forgotten entry, re - (re >>> k) and im - (im >>> k), in its own register
   * - g+5
     - the band's column register holds the entry

.. list-table:: Priority at the working factor
   :header-rows: 1
   :widths: 20 80

   * - rank
     - requester
   * - 1
     - clearing after start, writes of zero to addresses 0 to 35 in 36 consecutive cycles
   * - 2
     - the band with the highest index, which works on the oldest fold
   * - 3
     - lower bands in descending order
   * - within a band
     - writes before reads, lowest column first

The clearing starts in the cycle after start and ends by cycle 38, long before the first beam_valid at 256 + 268. A band's reads that meet the clearing simply wait.

Forgetting is applied to every entry of row i as it is read, so each entry is forgotten once per fold. Truncation makes it asymmetric near zero. For 0 < r < 2^k the term r >>> k is zero, so a positive entry stops decaying at 2^k - 1 LSBs, about 2^k. A negative entry loses at least one LSB per fold and reaches zero. The floor is 2^-12 of the full-scale diagonal at k = 10 and lies far below any signal, but a factor fed with zero beams keeps a residue of up to 2^k - 1 LSBs per positive entry, which the fit's norm floor must exceed.

Acceptance and publication
~~~~~~~~~~~~~~~~~~~~~~~~~~

A beam_valid is accepted when band 0 holds no fold and no copy is running, and its samples are loaded into band 0 in the same cycle. Otherwise the snapshot is discarded without any effect. With two or three pipelines band 0 is free again after 159 or 116 cycles, so every snapshot that the MAC delivers is folded. With one pipeline a snapshot 256 cycles after an accepted one is discarded and one 512 cycles after it is accepted.

The decision to publish as the fold writes is taken when a fold is accepted. A fold publishes so when its slot is 1 or 2 and no fold has yet published so in the same report period. Two folds are in the same report period when their period parities match and their beam_valid pulses lie less than 1,024 cycles apart. The unit keeps the parity of the last publishing fold and a 10-bit age counter for this. Every write of a publishing fold appears on publish_write, publish_addr and publish_data in the same cycle as at the working factor, and publish_done follows the write of address 35, which is always the fold's last.

bethel_qr_factor marks the factor unpublished when a fold writes address 35 without publishing, and clears the mark at every publish_done and at the clearing after start. copy_tick comes from core control at timer 640 while the instance is running. When the mark is set at copy_tick, no band, rotator or factor access is at work, no clearing runs and no beam_valid comes in that cycle, the factor module reads addresses 0 to 35 in 36 cycles at the lowest priority, puts each raw word (before forgetting) on publish_write, publish_addr and publish_data four cycles after its read, and ends with publish_done. busy covers the copy.

The publication window follows from the MAC's 268 cycles from slot start to beam_valid. A slot 1 fold writes from timer 568 to 876. A slot 2 fold writes from 824 to 108 of the next period, 19 cycles ahead of the fit start at 128. A copy writes from 645 to 680, after a slot 0 fold has ended at 620 and before the next beam_valid at 780. A fold is at work at timer 640 only if it took a slot 1 snapshot, which publishes as it writes, so every completed fold is published by timer 876 of the period in which it completes.

Clock gating and busy
~~~~~~~~~~~~~~~~~~~~~

The unit has one gate for the control (band sequencers, working factor and its SRAM, clearing and publication state) and one per rotator pipeline. Every enable is a register on the ungated clock. The control enable is active. A rotator enable is active and (band holds a fold, or the rotator holds a slot, or, for band 0, beam_valid). A band issues only while its rotator's enable is set. The start pulse is captured in an ungated register, because the control gate opens only in the cycle after it. busy covers that register, the clearing, every band with a fold, a pending request or a non-empty column, every rotator with a slot and the factor access pipeline.

Results
~~~~~~~

.. list-table:: Measured by the unit benches
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - specification
     - measured
   * - rotator pass (FIGURE rotator_pass_cycles)
     - 20 cycles
     - 20
   * - row step (FIGURE qr_row_step_cycles)
     - 42 to 44
     - 44
   * - fold, beam_valid to last write (FIGURE qr_fold_cycles)
     - about 340
     - 352
   * - band 0 hold, ROTATORS 1 / 2 / 3 (FIGURE qr_band0_hold_cycles)
     - 340 / 170 / 130
     - 330 / 159 / 116
   * - last publication write, slot 2 fold, one pipeline
     - by timer 127
     - timer 108
   * - copy writes after the copy tick at timer 640
     - inside 512 to 127
     - timers 645 to 680

.. list-table:: Trial synthesis (yosys read_slang and abc on the slow library, no buffering or sizing)
   :header-rows: 1
   :widths: 40 20 20 20

   * - module
     - cells
     - of which flops
     - cell area (um2)
   * - one bethel_rotator
     - 16,078
     - 2,134
     - 249,286
   * - bethel_qr_update, ROTATORS 1
     - 23,848
     - 3,291
     - 372,047
   * - bethel_qr_update, ROTATORS 2
     - 43,845
     - 5,958
     - 679,046
   * - bethel_qr_update, ROTATORS 3
     - 63,600
     - 8,516
     - 975,742

The cell counts exclude the SRAM and are estimates until placement. OpenSTA on the unsized netlist at the slow corner, with ideal clocks and no wires, leaves no violation outside the rotators' first stages, where abc's chains of small buffers on the quarter-turn and direction bits (fanout 104 and 208) cost about 0.8 ns. The adder in such a stage takes about 2.2 ns.

Verification
~~~~~~~~~~~~

model/cordic.py models one rotator pipeline bit-exactly, including its stored decisions. model/qr.py models the fold (fold), the address map, the word format, the forgetting and the input scaling, and at snapshot level the discard and publication rules (Snapshots) with the band-0 hold times above.

tests/rotator/run.sh builds the rotator bench with Verilator in build/work/qr/rotator and drives the 509 slots of tests/cases/rotator/slots.hex, written by tests/rotator/gen_cases.py: vectoring on both axes and in all four quadrants at full scale (including -2^23) and near zero, each followed by rotation slots, random slots across the lane range and the slots of real folds, with gaps of 0 to 5 cycles. Every output is compared bit for bit and every pass is timed.

tests/qr/run.sh builds the unit bench with the kit's SRAM model for the package's ROTATORS and, by parameter override, for the other two values, and runs tests/cases/qr/folds_r1.txt to folds_r3.txt from tests/qr/gen_cases.py. Each file holds a session at k = 4 and one at k = 10 with random, small and full-scale beams, one snapshot per slot with a gap of five slots, and the beam_valid cycles of the MAC, and three sessions whose folds publish only by the copy: one snapshot per period at slot 0, one per period at slot 3, and one per 512 cycles at slots 0 and 2. The file for one pipeline adds a session at k = 7 whose beams come 329, 330 and 331 cycles after an accepted one, and two accepted folds in slots 1 and 2 of one period, of which only the first publishes as it writes and the second by the copy. The bench drives copy_tick at timer 640 and runs each session 1,500 cycles past its last beam, so that the copy after the last fold is seen. It compares every write at the working factor by address and order, every publication write, the count of publish_done and the writes before each, the final SRAM contents and busy, and checks that publication writes fall between timer 512 and 127.

Both benches were seen to fail on a corrupted expected value. The top-level effects of the unit (drain on disable, publication against the fit's reads) are left to the top-level testbench.
