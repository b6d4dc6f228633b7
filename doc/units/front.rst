Stream, buffer, beam MAC, control and report
--------------------------------------------

The front of the core takes snapshots from the stream, stores them, and turns one snapshot per 256-cycle slot into eight beam samples. Core control runs the period timer that paces this work and the fit, and the report register hands the fit's angles to the modem. The pass-through, the enable synchronizer, the gate-enable registers, core control and the report register run on the ungated ck_core. The buffer and the beam MAC each have their own clock gate, and the beam matrix has a second gate of its own.

Cycle numbers in this section count ck_core cycles. Cycle 0 is the first active cycle (start, timer 0) unless a port cycle is named.

Pass-through
~~~~~~~~~~~~

bethel_passthru is two register stages without reset. The west stage takes strm_in_data, strm_in_valid and strm_in_sop straight from the pins and drives beat_data, beat_valid and beat_sop. The east stage takes the west stage and drives the strm_out pins directly. A beat at the west pins in cycle p is therefore seen by the buffer in cycle p+1 and leaves at the east pins in cycle p+2. Nothing stops the pass-through: it runs through core reset, disable and scan capture.

A snapshot is 32 elements in eight beats, each element {I[11:0], Q[11:0]} in two's complement.

.. list-table:: Beat layout
   :header-rows: 1
   :widths: 25 75

   * - bits of beat k
     - content
   * - [24m+23:24m]
     - element 4k+m, m = 0 to 3, I in the upper 12 bits
   * - strm_in_sop
     - high on beat 0 only

Beats of a stream must lie at least four cycles apart, that is with at least three cycles without strm_in_valid between two beats.

Snapshot buffer
~~~~~~~~~~~~~~~

bethel_snapshot_buffer stores up to 16 complete snapshots in the 256x48 SRAM as a circular buffer of 16 slots. Slot s occupies addresses 16s to 16s+15.

.. list-table:: Buffer word layout
   :header-rows: 1
   :widths: 25 75

   * - address
     - content
   * - 16s + w, w = 0 to 15
     - element 2w in [23:0] and element 2w+1 in [47:24], each {I, Q}
   * - 16s + 2k, 16s + 2k + 1
     - beat k bits [47:0] and [95:48]

An accepted beat is copied into a 96-bit holding register in the cycle after its beat cycle, and its two words are written in the following free cycles, low word first. A MAC read takes the SRAM port and delays the holding register's write by one cycle. Since the MAC reads at most once in 16 cycles and accepted beats are four cycles apart, both words are always written before the next beat arrives.

Intake
^^^^^^

The buffer evaluates every beat cycle while running is high and its clock gate is open, which is from cycle 1 on. The earliest beat it can see was at the west pins in cycle 0, and a snapshot whose sop came earlier is ignored up to the next sop. Each beat is classified against the previous beat seen in that run, of any kind, and against the intake state (no snapshot open, snapshot open, discarding).

.. list-table:: Intake rules
   :header-rows: 1
   :widths: 40 35 25

   * - beat
     - outcome
     - snapshot_drops
   * - sop, at least 4 cycles after the previous beat, fewer than 16 snapshots stored
     - opens a snapshot in the free slot
     - \+0
   * - sop while a snapshot is open
     - the open snapshot is dropped, and the sop is then judged as above or below
     - \+1
   * - sop less than 4 cycles after the previous beat, or with 16 snapshots stored
     - the new snapshot is dropped, the following beats are ignored up to the next sop
     - \+1
   * - non-sop beat of an open snapshot, at least 4 cycles after the previous beat
     - accepted, the eighth completes the snapshot
     - \+0
   * - non-sop beat of an open snapshot, less than 4 cycles after the previous beat
     - the snapshot is dropped, the following beats are ignored up to the next sop
     - \+1
   * - non-sop beat with no snapshot open (stray)
     - ignored, with the following beats up to the next sop
     - \+1 per run of stray beats
   * - any beat while discarding
     - ignored
     - \+0

A sop that both interrupts an open snapshot and is itself too close or finds the buffer full adds 2. snapshot_drops is a 16-bit wrapping counter, cleared only by core reset.

A snapshot becomes visible when its eighth beat is accepted. If that beat was at the west pins in cycle p, snapshot_ready is high from cycle p+2 on and a slot tick in cycle p+2 or later can take it. Snapshots are taken in the order in which they completed.

Read port
^^^^^^^^^

.. list-table:: Buffer ports toward the MAC
   :header-rows: 1
   :widths: 20 80

   * - signal
     - function
   * - snapshot_ready
     - at least one complete snapshot is stored
   * - read, read_word
     - read word read_word of the oldest slot, priority over the holding register's writes
   * - read_data
     - the word, valid 3 cycles after the read cycle and held until the next read's word arrives
   * - pop
     - releases the oldest slot after this cycle's read

The read request is registered into the SRAM's address register, the SRAM reads on the next edge, and its output goes straight into read_data. The 3-cycle latency follows from this, because the SRAM's inputs and outputs must sit on registers.

Disable
^^^^^^^

When running falls, the buffer leaves an open snapshot unfinished without counting it and takes no further beats. Once the MAC holds no slot (it holds one from its first read to its pop), the stored snapshots are discarded and the buffer is empty. buffer_busy is high while a snapshot is open, a held beat still has a word to write, a snapshot is stored, or the MAC holds a slot.

Beam MAC
~~~~~~~~

bethel_beam_mac maps a snapshot onto eight beams with the beam matrix in the 256x32 SRAM. Word 8e+b holds the coefficient c(e,b) as {I[15:0], Q[15:0]}, each a signed fraction (value times 2^15). A table write with table_addr[10] = 0 writes word table_addr[7:0]. The MAC's SRAM gate opens for the two cycles after table_write, and the address and data are taken from the receiver's holding registers in the first of them, so they must stay unchanged for one cycle after the pulse. A table write has priority over the MAC's reads. The ring accepts table writes only while the core is idle, so the two never meet.

Schedule
^^^^^^^^

At a slot tick in cycle s with snapshot_ready high, the MAC takes the oldest snapshot and runs 256 steps n = 0 to 255 in cycles s+1 to s+256, element-major: step n multiplies element e = n/8 by coefficient c(e,b) with b = n mod 8. Each buffer word is read once and serves 16 steps, and the beam matrix is read at word n in every step. If the next slot tick finds another snapshot ready, its step 0 follows step 255 directly.

.. list-table:: MAC timing after a slot tick in cycle s
   :header-rows: 1
   :widths: 30 70

   * - cycle
     - event
   * - s+1+16w, w = 0 to 15
     - buffer read of word w
   * - s+241
     - pop, together with the read of word 15
   * - s+1 + n
     - step n, beam matrix address n registered at the end of the cycle
   * - s+268
     - beam_valid, one cycle, with beam_data and beam_tag
   * - s+1 to s+269
     - mac_busy

The multiplier is pipelined in five stages (operands, products on the four coefficient nibbles, byte sums, full products, complex sum). The sum for a beam leaves the accumulator adder, crosses two register stages in which the 34-bit add is split into 17-bit halves, and circulates through a six-stage chain, so it returns to the adder exactly eight cycles later for the next element.

beam_tag is {period_parity, timer[9:8]} sampled at the slot tick that started the snapshot. beam_data holds beam b in [40b+39:40b] as {I[19:0], Q[19:0]}. Beams 0 to 6 are staged while beam 7 is rounded, so beam_data changes only in the cycle of beam_valid and holds until the next beam_valid. mac_busy stays high for the cycle after beam_valid, so that it overlaps the QR update's own busy flag and the core cannot go idle between the two.

Arithmetic
^^^^^^^^^^

For each beam the MAC forms the exact sum acc(b) = sum over e of x_e c(e,b), where x_e has 12-bit integer parts and c(e,b) 16-bit integer parts, so acc is in units of 2^-15 element LSBs.

.. list-table:: Accumulator width
   :header-rows: 1
   :widths: 40 60

   * - quantity
     - bound
   * - real part of one product, x_I c_I - x_Q c_Q
     - from -(2^27 - 2^11) to 2^27 - 2^11
   * - imaginary part of one product, x_I c_Q + x_Q c_I
     - from -(2^27 - 2^12) to 2^27, the maximum with every operand at its minimum
   * - sum of 32 products
     - at most 2^32 in magnitude, reached by the imaginary part
   * - accumulator
     - 34 bits, two's complement

The beam sample is then beam(b) = sat20(round(acc(b) / 2^shift)) for I and Q separately, with shift = run_shift from 0 to 15. Rounding is half to even: the quotient is rounded up when the discarded bits exceed one half, or equal one half and the quotient is odd. sat20 clamps to -2^19 to 2^19-1. Since acc lies between -(2^32 - 2^16) and 2^32, saturation can occur only for shifts of 13 and below, and at 13 only for sums above 2^32 - 2^12.

One LSB of a beam sample weighs 2^(shift-15) element LSBs. At shift 15 a beam is in element units (a single coefficient of 1.0 reproduces its element) and stays within 2^17 in magnitude. Every step down in shift adds one fraction bit and halves the largest sum that passes without saturation.

Core control
~~~~~~~~~~~~

bethel_core_control synchronizes cfg_enable with bethel_sync and runs the states below. The synchronized enable is sampled as a level, so an enable that is still set when the core becomes idle starts a new run.

.. list-table:: Control states
   :header-rows: 1
   :widths: 15 15 15 55

   * - state
     - active
     - running
     - leaves when
   * - idle
     - 0
     - 0
     - the synchronized enable is high: start in the next cycle
   * - running
     - 1
     - 1
     - the synchronized enable is low: running is 0 from the next cycle
   * - draining
     - 1
     - 0
     - running, buffer_busy, mac_busy, qr_busy and fit_busy are all low in a cycle: active is 0 from the next cycle

If cfg_enable is first sampled high by the synchronizer at the end of cycle c-3, cycle c is the first active cycle. In that cycle start is high for one cycle, timer is 0, period_parity is 0, and run_forget, run_shift, run_weight0, run_weight1, run_index0 and run_index1 hold the values of cfg_* from cycle c-1. The run_* registers change at no other time, and core reset sets them to the ring's reset values. Likewise, if cfg_enable is first sampled low at the end of cycle d-3, running is 0 from cycle d.

timer counts every active cycle from 0 and wraps after 1023, and period_parity toggles whenever timer returns to 0. The events are single-cycle registered pulses, produced only while running.

.. list-table:: Timer events
   :header-rows: 1
   :widths: 25 25 50

   * - signal
     - timer
     - use
   * - slot_tick
     - 0, 256, 512, 768
     - the MAC takes a snapshot. The tick in cycle 0 is never taken, since no snapshot can be ready then and the MAC's first gated edge is at the end of cycle 1
   * - fit_start
     - 128
     - the fit starts
   * - report_tick
     - 896
     - the report register loads

core_active is the active register. core_ready is a register that is 0 during core reset and 1 after it. Both are synchronized on the ring side.

Drain
^^^^^

Disabling ends the intake at once and lets the started work finish. The buffer leaves its open snapshot, the MAC completes the snapshot it holds and delivers its beams, the buffer then discards the stored snapshots, and the QR update and fit finish or discard their work. Active falls in the cycle after all busy flags are low. A waiting report stays in its register because the report is on the ungated clock.

Clock gates
~~~~~~~~~~~

Each gate is a bethel_clock_gate with test_enable tied to scan_en. The enables come from registers on the ungated clock.

.. list-table:: Clock gates of the front
   :header-rows: 1
   :widths: 25 35 40

   * - gate
     - enable register loads
     - clocks
   * - buffer
     - active
     - intake, holding register, slot pointers, 256x48 SRAM, read register, snapshot_drops
   * - MAC
     - active
     - sequence, multiplier, accumulators, rounding, beam outputs
   * - beam matrix
     - active, or table_write with table_addr[10] = 0 in this or the previous cycle
     - 256x32 SRAM, its input registers and its read register

The first gated edge after start is at the end of cycle 1, and the last one after active falls in cycle D+1 is at the end of cycle D+1, so every unit sees at least one edge with running low before its gate closes.

Report
~~~~~~

bethel_report is on the ungated clock, so a waiting report survives disable. It remembers whether a fit_done came since the previous report_tick. At a report_tick after a fit_done, or in the same cycle as one, it produces a report with the angles and flags that the fit holds.

.. list-table:: rpt_data
   :header-rows: 1
   :widths: 20 80

   * - bits
     - content
   * - [15:0]
     - angle0
   * - [31:16]
     - angle1
   * - [39:32]
     - sequence, the number of reports produced before this one, modulo 256
   * - [43:40]
     - flags
   * - [63:44]
     - 0

A report is loaded when rpt_valid is low, and rpt_valid is then high from the next cycle. When rpt_valid is already high the report is dropped and report_drops (16 bits, wrapping) counts it, even if the waiting report is taken in the same cycle. The sequence counts dropped reports too. rpt_valid falls in the cycle after a cycle with rpt_valid and rpt_ready both high, and rpt_data holds while rpt_valid is high. rpt_ready drives only register enables. Core reset clears rpt_valid, rpt_data, the sequence and report_drops.

Verification
~~~~~~~~~~~~

The Python models model/stream.py (intake and drop rules, ready cycle), model/beam.py (bit-exact beams) and model/control.py (slot schedule, beam_valid cycle, drain, report register) define the expected behaviour. tests/front/gen_cases.py writes the cases into tests/cases/front/, and tests/front/run.sh builds the unit bench (buffer, MAC, control, report and pass-through in tests/front/front_tb.sv, with the kit's SRAM models under FUNCTIONAL) in build/work/front/ and runs each case. The bench checks every beam_valid with its cycle, tag and data, every change of active, every rise of rpt_valid with its data and every fall, the final snapshot_drops and report_drops, that rpt_data and beam_data hold between loads, and the pass-through output against the input two cycles earlier.

.. list-table:: Unit bench cases
   :header-rows: 1
   :widths: 25 75

   * - case
     - content
   * - random_shift0, 1, 7, 12, 15
     - six random snapshots with random coefficients at each shift
   * - full_scale_shift0, 13, 15
     - elements at the corners of the range against extreme coefficients, including the accumulator maximum of 2^32, saturated and unsaturated
   * - round_ties
     - sums of exactly one half and one and a half LSB of both signs at shift 3
   * - drops
     - a burst of 20 snapshots at the minimum spacing (full buffer), a beat 3 cycles after the previous one, an early sop, a stray run and a sop 1 cycle after the previous beat
   * - ready_boundary
     - a snapshot whose last beat is at the west pins two cycles before a slot tick (taken by it), and one a cycle later (taken at the next tick)
   * - enable_edge
     - a snapshot starting one cycle before the first active cycle, then snapshots at the minimum spacing
   * - drain, drain_mac, drain_idle
     - disable with snapshots stored and the QR update held busy, disable just after a slot tick, disable with nothing to finish
   * - report
     - a report not taken for two periods (one dropped), a report taken in the cycle of a report_tick (the new one dropped), and a fit_done in the report_tick cycle
