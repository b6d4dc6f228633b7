=========================
Bethel-DOA specification
=========================

Bethel-DOA is a hard macro in IHP SG13G2 that tracks two directions of arrival for one beam cluster of the terminal's array. It takes the 32-channel element stream on its west edge and repeats it on its east edge two cycles later, so that four identical instances can abut west to east on the chip. Every complete snapshot is buffered, mapped onto eight beams by a complex multiply-accumulate and folded into an 8x8 upper-triangular factor with exponential forgetting, using complex Givens rotations on CORDIC pipelines. Once every 1,024 cycles a fit refreshes a two-column signal subspace from the factor by one orthogonal-iteration step, scores steering vectors from a 128-point angle table around each tracked direction and reports two 16-bit angles on a 64-bit valid/ready output. Configuration and table loads arrive on a byte-wide register ring with its own clock, which passes from instance to instance like the stream. The macro runs at 144 MHz at the slow corner and is built and signed off as one flat level, bethel_doa, of about 71,600 synthesized cells and six SRAMs on a die of 1531.68 x 2298.24 um.

Structure
=========

The stream enters the pass-through registers at the west pins and leaves from a second set of registers at the east pins. The west registers also feed the snapshot buffer, which stores complete snapshots in a 256x48 SRAM. At the start of every 256-cycle slot the beam MAC takes the oldest stored snapshot, multiplies it by the beam matrix and delivers eight beam samples to the QR update. The QR update folds them into the working factor and publishes every fold to the published factor, either as the fold writes or by a copy of the working factor. The fit reads the published factor once per period and hands two angles and four flags to the report register at the south pins. The ring stage on ck_ring holds the configuration and status registers and sends table writes across to the core, where the beam MAC and the fit own the table SRAMs. Core control copies the configuration when the instance is enabled, runs the period timer and drains the units when it is disabled.

.. list-table::
   :header-rows: 1
   :widths: 16 24 40 20

   * - unit
     - modules
     - function
     - memory
   * - pass-through
     - bethel_passthru
     - two register stages without reset on the ungated clock, latency 2 cycles
     -
   * - core control
     - bethel_core_control
     - enable synchronizer, configuration copy, period timer and its events, drain
     -
   * - snapshot buffer
     - bethel_snapshot_buffer
     - circular buffer of 16 snapshots with the intake rules
     - 256x48
   * - beam MAC
     - bethel_beam_mac
     - one complex multiply-accumulate per cycle into eight accumulators, 256 cycles a snapshot
     - 256x32 beam matrix
   * - QR update
     - bethel_qr_update, bethel_rotator
     - fold of each accepted beam snapshot on one rotator pipeline (ROTATORS = 1)
     - 64x64 working factor
   * - fit
     - bethel_fit
     - subspace iteration, Gram-Schmidt, scoring and interpolation, once per period
     - 64x64 published factor, two 256x64 angle tables
   * - report
     - bethel_report
     - 64-bit valid/ready output register on the ungated clock
     -
   * - ring stage
     - bethel_ring
     - ring packets, configuration and status registers on ck_ring
     -
   * - crossings
     - bethel_table_receiver, bethel_status_sender
     - four-phase handshakes for table writes and status counts
     -

Every SRAM is reached through a wrapper (bethel_sram_256x48, bethel_sram_256x32, bethel_sram_64x64 and bethel_sram_256x64) that ties A_DLY to 1 and holds the BIST inputs inactive. Clock gates and synchronizers are likewise reached only through bethel_clock_gate, bethel_sync and bethel_reset_sync. ROTATORS is a parameter of bethel_pkg. The QR update supports 1 to 3, and the macro is built with 1, the value set from the first synthesis as nearest the planned size, since each pipeline adds about 23,000 cells to the synthesized netlist (runs/r01_rotators.rst).

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - clock
     - func
     - shift
     - registers
   * - ck_core
     - 144 MHz (6.944 ns)
     - 25 MHz (40 ns)
     - stream, buffer, beam MAC, QR update, fit, report, crossings on the core side
   * - ck_ring
     - 25 MHz (40 ns)
     - 25 MHz (40 ns)
     - ring stage, configuration, status

The two clocks are asynchronous to each other in both modes. Setup uncertainty is 0.2 ns and hold uncertainty 50 ps on both. Setup is closed at the slow corner (1.08 V, 125 C), and hold at the slow and fast corners.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - mode
     - scan_mode
     - scan_en
     - use
   * - func
     - 0
     - 0
     - normal operation
   * - shift
     - 1
     - 1
     - scan shift, both clocks at 25 MHz, reset pins driving the registers directly

Capture is not a timed mode. Each domain has its own active-low reset, rst_core_n and rst_ring_n, which is asserted asynchronously and released through the two stages of bethel_reset_sync. Control registers are reset, and wide datapath registers, which are always written before they are read, are not. What a reset of each domain alone does is specified in the interface document (interface.rst).

The instance is enabled and disabled from the ring. Enabling copies the configuration into the core, clears both factors and seeds the subspace, so that tracking always starts from an empty factor. Disabling stops the intake at once but lets every unit finish or discard its work before the active flag falls and the clock gates close. A fold or fit that is under way when the instance is disabled therefore never resumes into the next run.

Ports
=====

Stream and ring enter on the west edge and leave on the east edge at identical offsets on Metal3. Clocks, resets, scan and the angle report are on the south edge. The stream and ring inputs go straight into registers, every output comes from a register, and rpt_ready feeds only register enables. The interface document (interface.rst) lists every port with its width, clock, budget and reset value and gives the stream, ring and report protocols. The integration notes (integration.rst) give the pin positions and what the chip must provide.

Data flow and schedule
======================

Core control counts a 10-bit timer from 0 in the first active cycle, wrapping every 1,024 cycles, and toggles the period parity at every wrap. timer[9:8] numbers the four slots of a period. The table gives the events of one period. Slot starts, the fit start and the report load are produced only while the instance is running, that is, while it is enabled and not draining.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - timer
     - event
   * - 0, 256, 512, 768
     - slot start, at which the beam MAC takes the oldest stored snapshot if there is one
   * - 128
     - fit start, after which the fit reads the published factor during counts 128 to 507
   * - 512 to 127 of the next period
     - the only counts at which publication writes may occur
   * - 640
     - copy tick, at which the QR update copies the working factor into the published factor if it is unpublished and no fold is at work
   * - 841
     - the fit has finished, 713 cycles after its start
   * - 896
     - report load, if a fit has finished since the previous load

The beam MAC needs 256 cycles per snapshot and delivers its eight beams 268 cycles after the slot start, with a beam_valid pulse. Each beam snapshot carries a tag, the period parity and the slot number at the slot start that began it. The QR update has one rotator pipeline, so its single band (band 0) covers all eight rows. It holds a fold for 330 cycles after the beam_valid, and the fold writes its last entry 352 cycles after the beam_valid. A beam snapshot that arrives while band 0 still holds a fold is discarded. At one snapshot per slot the next beams arrive 256 cycles after an accepted fold and are discarded, and those after 512 cycles are accepted, so every second snapshot is folded.

A fold publishes as it writes when its beam snapshot carries slot 1 or slot 2 and no fold has yet published so in the same report period: it writes its rows into the published factor as well as the working factor, a slot 1 fold from count 568 to 876 and a slot 2 fold from count 824 to count 108 of the next period, both inside the window from 512 to 127. Any other fold leaves the factor unpublished when it completes. At the copy tick, count 640 of every period while the instance is running, the QR update copies an unpublished working factor into the published factor when no fold is at work and no beam snapshot arrives in that cycle. The copy writes from count 645 to 680, and a beam snapshot that arrives during counts 641 to 676 is discarded; the MAC never delivers one then, since its beams arrive at counts 12, 268, 524 and 780. A fold at work at count 640 is a slot 1 fold, which publishes as it writes. Every fold is therefore published by count 876 of the period in which it completes, at any stream rate and phase that the interface allows: the fold of a snapshot taken at slot 0, 1 or 2 of period n reaches the fit that starts in period n+1, and that of a snapshot taken at slot 3 of period n (completed at count 364 of period n+1 and copied at count 640) reaches the fit of period n+2. The fit always starts at count 128 and reads the factor only during counts 128 to 507, so publication and the fit's reads never overlap. A fit sets flags[3] in its report when no publication has ended since the previous fit start, which happens only when no fold has completed since the previous publication; it then reuses the published factor.

A snapshot that the beam MAC takes at the start of slot 1 of period n is thus published by count 876 of the same period, read by the fit from count 128 of period n+1 and reported at count 896 of period n+1. One taken at the start of slot 2 is published by count 108 of period n+1, and one taken at slot 0 is copied by count 680 of period n, and both are reported at the same count 896 of period n+1.

The QR update also supports two and three pipelines (ROTATORS = 2 or 3). Band 0 is then free after 159 or 116 cycles and every snapshot is folded. The same publication rules hold, and the fold still ends 352 cycles after its beam_valid.

Formats
=======

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - quantity
     - format
   * - element
     - 12-bit I and Q, two's complement integers
   * - beam coefficient, steering vector entry
     - 16-bit signed fraction (value times 2^15), I and Q
   * - beam sample
     - 20-bit I and Q, rounded half-even after the output shift and saturated
   * - rotator lane
     - 26 bits (24 plus two guard bits), 16 micro-rotations with arithmetic shifts 0 to 15, truncating
   * - factor entry
     - 24-bit I and Q, the diagonal real
   * - forgetting
     - r becomes r - (r >>> k) before each fold, k from 4 to 10
   * - subspace weight
     - 16-bit unsigned, 0x8000 is 1.0
   * - angle
     - 16 bits, table index in [15:9] and the fraction of a table step in [8:0]

Under truncating forgetting a positive factor entry stops decaying at 2^k - 1 LSBs, while a negative one decays to zero. The fit's norm floor is relative to the largest factor entry and not an absolute level, so it cannot tell this residue from a signal. A factor that has decayed to its floor after the signal stops is fitted like any other, and the tracks can wander on it. The fold takes the conjugate of each beam sample, with Q negated under symmetric saturation, so that R^H R is the beamspace covariance and not its conjugate. The unit sections below derive the weight of the beam output shift, the scaling of beam samples into the factor and the binary points of the fit.

Floorplan
=========

The die is 1531.68 um wide and 2298.24 um high (3.52 mm2), 2 wide by 3 high, as derived under `Sizes and margins`_. Data flows from the north band south. The SRAMs are placed and fixed by flow/macros.tcl, which finds each one by its master and the unit that owns it. The snapshot buffer and the beam matrix form the north band, and the four 784.48 um wide SRAMs of the QR update and the fit are stacked in a column in the south-west of the core. Everything else is standard cells, placed freely around them.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - region
     - contents
   * - north band
     - snapshot buffer in the north-west and beam matrix in the north-east, flush with the north edge of the core, pins facing south, with 478 um of cells between them
   * - below the north band
     - stream and ring pins on both edges, the pass-through registers at each edge, the buffer writer and the beam MAC
   * - middle
     - the rotator pipeline and the QR control, across the full width between the west column and the north band
   * - west column, north to south
     - working factor (pins north, facing the rotators) and published factor (pins south) back to back, the fit channel of 151 um, angle table B (pins north, facing the fit channel) and angle table A (pins south) back to back, and a register band of 45 um along the south edge for the pins of table A. The column runs from 89 to 622 um above the south edge.
   * - south, east of the column
     - the fit's datapath, the south pins, the ck_core pin at the foot of the corridor and the report register

The table below gives the placement of each SRAM in the placed database, in um from the south-west corner of the die. Orientation R0 puts the pins on the south side and MX on the north side. The two SRAMs of a back-to-back pair are 7.56 um apart.

.. list-table::
   :header-rows: 1
   :widths: 18 34 10 19 19

   * - SRAM
     - instance
     - orient.
     - x
     - y
   * - snapshot buffer
     - u_buffer.u_sram.u_macro
     - R0
     - 20.16 to 616.64
     - 2175.68 to 2294.46
   * - beam matrix
     - u_beam_mac.u_sram.u_macro
     - R0
     - 1094.88 to 1511.52
     - 2175.68 to 2294.46
   * - working factor
     - u_qr.u_factor.u_sram.u_macro
     - MX
     - 20.16 to 804.64
     - 557.70 to 622.06
   * - published factor
     - u_fit.u_factor_sram.u_macro
     - R0
     - 20.16 to 804.64
     - 485.78 to 550.14
   * - angle table B
     - u_fit.u_table_b.u_macro
     - MX
     - 20.16 to 804.64
     - 215.80 to 334.58
   * - angle table A
     - u_fit.u_table_a.u_macro
     - R0
     - 20.16 to 804.64
     - 89.46 to 208.24

The ck_core pin lies 985.92 um from the west edge, 181 um east of the west column. The corridor is the strip from this pin north to the north band, and it holds no SRAM. At the band it passes between the snapshot buffer and the beam matrix, 369 um from the one and 109 um from the other.

The floorplan keeps these rules:

* Every SRAM stays at least 20 um inside the west and east edges. The kit's SRAMs have Metal1 and Metal3 shapes up to their own sides, which would otherwise touch those of the neighbouring instance.
* An SRAM's pin edge always faces a logic channel and never the back of another SRAM, because no signal can cross an SRAM except on Metal5.
* Every SRAM has a halo of 20 to 40 um, and soft placement blockages keep the placer out of the mouth of each pin edge.
* The corridor north of the ck_core pin holds no SRAM within 20 um of the pin's line, so that the ck_core trunk can run straight north.
* Signals route on Metal2 to Metal5.

flow/check_floorplan.py holds the placed design to these rules, to the utilization and to the pin sides.

Clocking
========

ck_core has one level of clock gates. The snapshot buffer, the beam MAC, the beam matrix, the QR control, each rotator pipeline, the fit's datapath and the published factor have their own gates, and each SRAM shares a gate with the registers that capture its read data. Gates are sg13g2_slgcp_1 cells in bethel_clock_gate, with scan_en on the test enable. A gate's enable comes from a register on the ungated clock and includes the active flag, so every gate is closed while the instance is idle. The one exception is a table write, which opens only the gate of the beam matrix or that of the fit's datapath and angle tables. While the instance is active, the rotators and the fit's datapath are clocked only while they hold work, and the published factor stays clocked so that publication writes can arrive at any time. Only the pass-through, the synchronizers, the gate enable registers, core control, the core side of the crossings and the report stay on the ungated clock, about 280 registers, so a disabled instance toggles little beyond them and the ungated trunk. This is how the idle limit of 15% of full-load standard-cell power is met.

The ck_core pin is on the south edge at the foot of the corridor. From there a trunk runs straight north, with a repeater every 500 um. Each clock gate is placed at the middle of its registers and is reached from the trunk by a tap buffer and repeaters at most 500 um apart. The ungated registers are grouped by side of the trunk and by 400 um band, and each group has its own tap. The tree builder then builds the trees below the taps and gates from buf_16 cells with at most eight sinks each and without dummy loads. Every tree wire longer than 500 um gets repeaters, every register hangs on a leaf buffer, and each leaf is a buf_4, or a buf_8 where its registers spread over more than 80 um. The branches are balanced by pad buffers ahead of their taps and the leaves by pad buffers ahead of the leaf, to 2.45 ns on placement estimates, which leaves the ECO stage 0.25 ns to the insertion limit. The trunk and the branches are routed on Metal3 to Metal5 at twice the normal width and spacing, and the tree is built by flow/clock_tree.tcl. Every SRAM clock pin must arrive no later than the registers that capture its read data, because the read path leaves too little margin for a late SRAM clock (see `Sizes and margins`_). Each SRAM therefore takes its clock from a buffer of its own gated tree that clocks it ahead of those registers but within the skew limit, or waits behind pad buffers where no such buffer is in reach. ck_ring is not gated and has no insertion limit.

Power grid
==========

The macro's supply pins are vertical TopMetal1 straps, 4.0 um wide, with one strap of each net every 75.6 um across the core (20 of VDD and 20 of VSS), running the full height of the die. The standard cells are fed from Metal1 rails along their rows, which are tied to the TopMetal1 straps by via stacks wherever they cross. The SRAMs have their supply pins upright on Metal4. Horizontal Metal5 straps, 1.8 um wide with one strap of each net every 15 um, cross these pins over each SRAM and are tied to the TopMetal1 straps above. The core between the SRAMs has no Metal5 straps. Metal5 runs parallel to the Metal1 rails, so a strap there cannot feed the rails and would only join the TopMetal1 straps to each other, which the chip's TopMetal2 does already. A grid that connects the rails to Metal5 finds no crossing and stops the grid generator (PDN-0179). Straps of each net every 75.6 um joined to TopMetal1 alone were built in r13, and on the same placement they raised the gcells over capacity in global routing from 216 to 467, at the channels of the west SRAM stack where signals cross on Metal5. Without them the static drop is 0.11% of the supply (r11), against the macro's share of 2%. There is no ring, and TopMetal2 is left to the chip, whose horizontal straps land on the TopMetal1 pins. The grid is built by flow/pdn.tcl. The static drop inside the macro is held to 2% of the supply, measured from feed points at the crossings of the chip's TopMetal2 straps with the TopMetal1 pins, at the pitch stated in the integration notes. The other 1% of the 3% limit is left for the chip's own grid.

Scan
====

Scan is full. Every register is on a chain except the first stage of each synchronizer, and no chain mixes clocks, so no lockup latches are needed. There are eight chains, with 9,573 registers in all. Chains 0 to 6 are clocked by ck_core and hold 1,328 registers each, and chain 7 is clocked by ck_ring and holds 277 (runs/r03_fit_pipelining.rst). The longest chain sets the shift time, 1,328 cycles or 53.1 us per pattern at 25 MHz. The scan ports are in the RTL. flow/scan_replace.tcl swaps the registers for scan registers after the floorplan, and flow/scan_chains.tcl stitches the chains by placement after global placement.

Sizes and margins
=================

Outline
-------

The outline is sized for 54% utilization, counting standard cells and SRAMs over the core. The clock tree, timing repair and hold buffers add 15 to 20% to the synthesized cell area on this kit, so 18% is allowed for them. The core area is therefore the SRAM area plus 1.18 times the synthesized cell area, divided by 0.54. flow/floorplan.tcl evaluates the formula on the netlist after the synthesis buffers are removed. It counts every flop at the area of the scan flop that replaces it after the floorplan, and it counts the tie cells. Every flop of the kit has a reset pin, so each of the 8,749 flops without a reset needs a tie cell on it, and most of the other ties hold the SRAMs' A_DLY and BIST inputs. The SRAM areas come from the kit's datasheets and the cell areas from the netlist of the RTL freeze, which has 71,620 logic cells, 9,582 of them flops and 7 of them clock gates.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - item
     - size (um)
     - area (um2)
   * - 256x48 snapshot buffer
     - 596.48 x 118.78
     - 70,850
   * - 256x32 beam matrix
     - 416.64 x 118.78
     - 49,488
   * - two 64x64 factors
     - 784.48 x 64.36 each
     - 100,978
   * - two 256x64 angle tables
     - 784.48 x 118.78 each
     - 186,361
   * - SRAMs
     -
     - 407,678
   * - 9,582 flops at the area of their scan flops
     -
     - 608,495
   * - other logic cells and the 7 clock gates
     -
     - 569,898
   * - 9,773 tie cells
     -
     - 70,929
   * - synthesized cells
     -
     - 1,249,321
   * - clock tree, repair and hold buffers, 18% of the cell area
     -
     - 224,878
   * - total
     -
     - 1,881,877

The core is then (407,678 + 1.18 x 1,249,321) / 0.54 = 3,484,957 um2. At 2 wide by 3 high, in whole rows and sites, it is 1522.08 x 2290.68 um (3,486,598 um2). Margins of 4.8 um on the west and east and 3.78 um on the south and north give a die 1531.68 um wide and 2298.24 um high, with an area of 3,520,168 um2. The outline is frozen at this size in flow/floorplan.tcl. The west column, 784.48 um wide, leaves 727 um beside it for the logic and the corridor. The estimate made before synthesis, about 1,240 by 1,860 um for about 31,000 cells, is superseded by these figures. `Unit sizes`_ compares each unit with that estimate.

The synthesized cells and SRAMs fill 47.5% of the core. Placement, with its timing repair, brings the utilization to 49.7% before the clock tree. After the clock tree and the repair that follows it, the standard cells measure 1,435,212 um2, which is 1.149 times the synthesized area and within the 1.18 allowed. The utilization is then (407,678 + 1,435,212) / 3,486,598 = 52.9%, about 53%.

The synthesis of the database of record (r20, release 1.1, RTL 09c914c) keeps the RTL's register encodings and array element names, which leaves 1,256,185 um2 of synthesized cells and gives a core of 3,499,956 um2 by the same formula, 0.4% over the frozen outline's core: the planned utilization is 54.2%, within the floorplan check's half point of 54%. Its SRAM pin buffers, clock tree, repair, hold buffers and ECO stage bring the standard cells to 1,417,241 um2, 1.128 times the synthesized area and within the 1.18 allowed. The utilization is then (407,678 + 1,417,241) / 3,486,598 = 52.3% (flow/checks/utilization.py, r20: 52.34%), inside the utilization check's band of 52 to 56%. Release 1.0's RTL (8b5de52, r13 and r16) came to 1,248,839 um2 synthesized and 52.16%.

Unit sizes
----------

The table gives the size of each unit in the synthesized netlist of release 1.0's database of record (r13, from the RTL at 8b5de52), as counted by flow/unit_sizes.py with ``make unit-sizes``. The netlist is flat. Flops, clock gates and SRAMs keep their RTL instance paths, which give their unit, and every other logic cell is counted with the unit of most of the flops, clock gates, SRAMs and output ports that its output reaches through logic. The logic that computes a register's next state therefore goes with that register. Of the 61,971 cells counted by reach, 1,492 reach more than one unit. Areas are the kit's typical Liberty areas, with each flop at the area of the plain flop that synthesis mapped (sg13g2_dfrbpq_1, 48.99 um2). The script fails when a cell has no unit or when its totals differ from the synthesis statistics beside the netlist. On r19's netlist (RTL 09c914c) the same count gives 72,101 logic cells with 9,659 flops and 1,044,660 um2 (151,269 cells with the synthesis buffers): the QR update's band and working factor grow to 8,068 cells and 1,239 flops with the publication copy, the reciprocal square root to 2,591 cells, and the other units stay within 3% of the table.

.. list-table:: Synthesized size by unit
   :header-rows: 1
   :widths: 30 28 11 10 10 11

   * - unit
     - instances
     - cells
     - flops
     - flops without reset
     - area (um2)
   * - pass-through
     - u_passthru
     - 196
     - 196
     - 196
     - 9,602
   * - core control
     - u_control, u_core_reset
     - 243
     - 76
     - 0
     - 5,454
   * - snapshot buffer
     - u_buffer
     - 807
     - 249
     - 207
     - 17,665
   * - beam MAC
     - u_beam_mac
     - 10,190
     - 2,013
     - 1,972
     - 176,678
   * - QR update, rotator pipeline
     - u_qr.g_band[0].u_rotator
     - 21,345
     - 2,134
     - 2,078
     - 285,861
   * - QR update, band and working factor
     - the rest of u_qr
     - 7,801
     - 1,156
     - 992
     - 112,904
   * - fit, multiply-accumulate
     - u_fit.u_mac
     - 12,757
     - 495
     - 495
     - 139,703
   * - fit, divider
     - u_fit.u_divider
     - 2,716
     - 178
     - 171
     - 31,949
   * - fit, reciprocal square root
     - u_fit.u_rsqrt
     - 2,585
     - 223
     - 218
     - 33,576
   * - fit, iteration, scoring and tables
     - the rest of u_fit
     - 11,365
     - 2,416
     - 2,215
     - 193,846
   * - report
     - u_report
     - 218
     - 70
     - 0
     - 4,897
   * - ring stage
     - u_ring, u_ring_reset
     - 1,108
     - 282
     - 123
     - 21,055
   * - crossings
     - u_table_receiver, u_status_sender
     - 222
     - 87
     - 75
     - 5,692
   * - logic cells
     -
     - 71,553
     - 9,575
     - 8,742
     - 1,038,882
   * - tie cells
     -
     - 2
     -
     -
     - 15
   * - synthesis buffers
     -
     - 78,664
     -
     -
     - 738,820
   * - SRAMs
     -
     - 6
     -
     -
     - 407,678
   * - netlist
     -
     - 150,225
     - 9,575
     - 8,742
     - 2,185,394

The cells of a unit include its flops and its clock gates, of which the snapshot buffer has one and the beam MAC, the QR update and the fit two each. ABC leaves the synthesis buffers behind, and the floorplan removes every one of them before it sizes the outline. It then gives each of the 9,766 loads of the two tie nets a tie cell of its own: the reset pins of the 8,742 flops without reset, since every flop of the kit has a reset pin, 992 A_DLY and BIST pins of the SRAMs, 28 constant output ports (rpt_data[63:44], and scan_out until the chains are stitched) and the data inputs of 4 flops. After the floorplan every flop except the nine first stages of the synchronizers is replaced by a scan flop (sg13g2_sdfrbpq_1, 63.50 um2), which adds 138,852 um2. Counted as the outline formula counts them, with every flop at its scan flop's area and the tie cells included, the logic cells come to 1,248,742 um2. The floorplan's own figure of 1,248,839 um2 is taken from the cells' LEF sizes, which are larger than the Liberty area for sg13g2_a22oi_1. These counts differ a little from those of the first synthesis of the frozen RTL quoted under `Outline`_ (71,620 logic cells and 9,773 tie cells), because the synthesis of the database of record keeps the RTL's register encodings and array names.

The estimate made before synthesis sized the macro only as a whole, at about 31,000 cells with two rotator pipelines. These were about 7,000 flops, counted as scan flops of 63.5 um2, and 24,000 other cells of 11 um2 on average, 708,500 um2 in all, and the rotator pipelines were taken as the largest part. For each unit the estimate fixed the structure and the SRAMs, and with them some register counts. The table sets each unit against these. The SRAMs are as estimated, since both figures come from the kit's datasheets.

.. list-table:: Units against the estimate before synthesis
   :header-rows: 1
   :widths: 18 32 50

   * - unit
     - estimate
     - difference and reason
   * - pass-through
     - two 98-bit registers without reset, 196 flops
     - None, since the unit is exactly these registers.
   * - core control
     - no figure of its own
     - The core's copy of the configuration takes 54 of its 76 flops, and the timer and the control states need few cells.
   * - snapshot buffer
     - the 256x48 SRAM (70,850 um2) and the intake control
     - The single-port SRAM takes each beat as two words between the MAC's reads, so 192 of the 249 flops hold the beat and the SRAM's write and read data.
   * - beam MAC
     - the 256x32 SRAM (49,488 um2), a 12x16 complex multiplier in two or three stages and eight accumulators
     - The multiplier has five stages, each beam sum circulates through a six-stage chain to return every eighth cycle, and the finished beams are staged for the QR update, which brings the unit to 2,013 flops and 10,190 cells.
   * - QR update, rotator pipeline
     - two pipelines, each of 20 stages of four 26-bit lanes (2,080 flops) with one 26-bit add or subtract per lane and stage
     - One pipeline was built, since two would have brought the macro near 100,000 logic cells (runs/r01_rotators.rst), and that one has 19,211 logic cells besides its 2,134 flops, about 300 for each of its 64 lane stages with the gain stages included.
   * - QR update, band and working factor
     - the 64x64 working factor (50,489 um2) and the control of the fold
     - The band keeps the eight samples and the eight factor entries of the current row in registers between passes (800 flops), so the unit has 1,156 flops and 7,801 cells.
   * - fit, multiply-accumulate
     - one 24x16 complex multiplier in two or three stages
     - It multiplies 24 by 17 bits into a 46-bit accumulator held twice, from Booth rows, compressors and prefix adders written out gate by gate to close 144 MHz (runs/r03_fit_pipelining.rst), which takes 12,757 cells.
   * - fit, divider
     - a sequential divider for the interpolation
     - It also forms the curvature and slope from three 33-bit scores, and it decides one of nine quotient bits a cycle with the next trial formed for both outcomes, which takes 2,716 cells.
   * - fit, reciprocal square root
     - a sequential reciprocal square root
     - It decides one bit a cycle on 46-bit terms, with the next step's sum formed for both outcomes so that a step needs a single subtraction, which takes 2,585 cells.
   * - fit, iteration, scoring and tables
     - the subspace U in registers (512 flops), the scoring and interpolation, the 64x64 published factor and the two 256x64 angle tables (236,849 um2)
     - Besides U it keeps the working columns W and V in registers (768 flops) and the read data of the tables and the factor (176 flops), which brings it to 2,416 flops and 11,365 cells.
   * - report
     - the 64-bit valid/ready register, 65 flops
     - Only 44 data bits are flops, since the 20 reserved bits are constant, and the unit adds the next sequence number and a 16-bit count of dropped reports, 70 flops in all.
   * - ring stage
     - the byte-wide ring stage with the configuration and status registers
     - Its 282 flops are mainly the configuration (55), the packet's address and data (48), the read word (32), four 16-bit status counters (64) and the table write held for the crossing (43).
   * - crossings
     - four-phase handshakes for table writes and status counts
     - The core side holds the table write (43 flops) and the status word (32 flops) for the handshakes, 87 flops in all.
   * - tie cells
     - none
     - Every flop of the kit has a reset pin, so the floorplan brings the tie cells to 9,766 (70,878 um2), 8,742 of them on the resets of flops without reset.
   * - synthesis buffers
     - none
     - ABC leaves 78,664 buffers (738,820 um2), which the floorplan removes.
   * - logic cells
     - about 31,000 cells, 7,000 of them flops, 708,500 um2 with scan flops
     - The netlist has 71,553 logic cells with 9,575 flops, 2.3 times the estimate, while the cells other than flops average 9.2 um2 against the 11 um2 estimated.

The QR update and the fit come to 29,146 and 29,423 logic cells, 41% of the total each, and the beam MAC to 10,190. The rotator pipeline is thus the largest single unit, but the fit, with its four-product multiplier pipelined for 144 MHz and its columns held in registers, is as large as the whole QR update.

Port budgets
------------

The stream ports carry 3.5 ns of the 6.944 ns period outside the macro on each edge, which is half of each abutted hop. After the 0.2 ns setup uncertainty, 6.944 - 3.5 - 0.2 = 3.24 ns remains inside each edge. On the west edge it covers the wire from the pin to the input register and that register's setup, and on the east edge the output register's clock to output and the wire to the pin. For this reason the registers sit at the pins, and the 96-bit bus crosses the die in a full cycle between them. A hop between two instances uses at most 2 x 3.24 = 6.49 ns, which leaves 0.45 ns of the period for the skew and uncertainty of the chip's clock between the neighbours.

The minimum delays of -0.1 ns make each side keep 0.1 ns of hold margin beyond its 50 ps uncertainty. A hop therefore absorbs at least 0.3 ns of skew between neighbours in the hold direction, instead of 0.1 ns with minimum delays of 0 ns. The same applies to the ring ports, where 20 ns of 40 ns leaves 19.8 ns inside each edge. The report ports carry 3.8 ns outside, which leaves 6.944 - 3.8 - 0.2 = 2.94 ns inside for the report register and the rpt_ready fanout to its enables.

SRAM read path
--------------

At the slow corner the kit's SRAMs need 5.1 to 5.4 ns from clock to read data, depending on the size and the load. Of the 6.944 ns period, 0.2 ns goes to uncertainty, up to 5.4 ns to the read, 0.27 ns to 5% on-chip variation of the read, and about 0.4 ns to the setup of a scan register at the SRAM's output slew. About 0.7 ns is left for the wire from A_DOUT to the register and for any lateness of the SRAM clock. Read data therefore goes straight into a register placed at the SRAM's pins, address, write data, enable and write come from registers, and no SRAM clock pin may arrive later than its read registers.

Clock insertion
---------------

Insertion delay on ck_core is limited to 2.7 ns and skew to 0.6 ns. The budget below divides the insertion delay between the trunk, the single level of gates and the branches. It was set for a trunk of about 1.7 mm, the height of the estimated die less the north SRAMs. In the frozen outline the trunk can run up to 2.2 mm from the south pin to the north band, and at the same delay per length it takes about 1.3 ns, which uses up the reserve. The figures are allocations, to be replaced by the measurements of the first clock tree.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - stage
     - allocation (ns)
   * - repeated Metal4 trunk, about 1.7 mm with the non-default rule
     - 1.0
   * - clock gate
     - 0.4
   * - branches and leaf buffers
     - 1.0
   * - reserve
     - 0.3
   * - insertion limit
     - 2.7

In the estimated die a trunk forced round the SRAMs would have run about 2.6 mm, and a chain estimated from the kit's tables then reached 2.61 ns of the 2.7 ns, which is why the corridor is kept free of SRAMs. The skew limit of 0.6 ns applies to every leaf, gated or not. flow/checks/clock_tree.py measures insertion delay and skew at every corner after the clock tree. In r13 the trunk brings ck_core to the taps by about 0.3 to 1.0 ns at slow, the gates and their drivers add about 0.5 ns, and the trees below them about 0.6 to 0.9 ns, so that the latest register clocks at 2.411 ns, 0.29 ns inside the limit, with a skew of 0.483 ns.

Units
=====

The units are specified in the sections that follow.

.. include:: units/front.rst

.. include:: units/qr_update.rst

.. include:: units/fit.rst

.. include:: units/ring.rst
