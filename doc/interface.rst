Bethel-DOA interface
====================

The macro is seen through three interfaces. The element stream enters on the west edge and leaves on the east edge two ck_core cycles later. The register ring does the same on ck_ring and carries configuration, status and table loads. The angle report leaves on the south edge through a valid/ready handshake. Clocks, resets and scan complete the port list. This document gives everything that can be observed at the ports, which is enough to verify the macro from them. How the units produce it is given in the specification.

Ports
-----

The stream and ring inputs go straight into registers, rpt_ready feeds only register enables, and every output comes straight from a register. Budgets are input and output delays against the mean clock arrival at the macro's registers. Minimum delays are -0.1 ns on the stream and ring ports and 0 ns elsewhere. Every input is driven by sg13g2_buf_4, outputs carry 10 fF and the report outputs 20 fF. In shift mode every port has half the 40 ns period.

.. list-table::
   :header-rows: 1
   :widths: 18 7 6 12 7 14 36

   * - port
     - width
     - dir
     - clock
     - edge
     - budget (func)
     - value in and after reset
   * - ck_core
     - 1
     - in
     -
     - south
     - 144 MHz
     -
   * - ck_ring
     - 1
     - in
     -
     - south
     - 25 MHz
     -
   * - rst_core_n
     - 1
     - in
     - asynchronous
     - south
     -
     -
   * - rst_ring_n
     - 1
     - in
     - asynchronous
     - south
     -
     -
   * - strm_in_data
     - 96
     - in
     - ck_core
     - west
     - 3.5 ns
     -
   * - strm_in_valid
     - 1
     - in
     - ck_core
     - west
     - 3.5 ns
     -
   * - strm_in_sop
     - 1
     - in
     - ck_core
     - west
     - 3.5 ns
     -
   * - strm_out_data
     - 96
     - out
     - ck_core
     - east
     - 3.5 ns
     - not reset, follows strm_in_data
   * - strm_out_valid
     - 1
     - out
     - ck_core
     - east
     - 3.5 ns
     - not reset, follows strm_in_valid
   * - strm_out_sop
     - 1
     - out
     - ck_core
     - east
     - 3.5 ns
     - not reset, follows strm_in_sop
   * - ring_in_data
     - 8
     - in
     - ck_ring
     - west
     - 20 ns
     -
   * - ring_in_frame
     - 1
     - in
     - ck_ring
     - west
     - 20 ns
     -
   * - ring_out_data
     - 8
     - out
     - ck_ring
     - east
     - 20 ns
     - 0 during a ring reset
   * - ring_out_frame
     - 1
     - out
     - ck_ring
     - east
     - 20 ns
     - 0 during a ring reset
   * - rpt_data
     - 64
     - out
     - ck_core
     - south
     - 3.8 ns
     - 0 during a core reset
   * - rpt_valid
     - 1
     - out
     - ck_core
     - south
     - 3.8 ns
     - 0 during a core reset
   * - rpt_ready
     - 1
     - in
     - ck_core
     - south
     - 3.8 ns
     -
   * - scan_en
     - 1
     - in
     - static in each mode
     - south
     -
     -
   * - scan_mode
     - 1
     - in
     - static in each mode
     - south
     -
     -
   * - scan_in
     - 8
     - in
     - chain's clock
     - south
     - half the period
     -
   * - scan_out
     - 8
     - out
     - chain's clock
     - south
     - half the period
     - last register of each chain

Bit i of scan_in and scan_out belongs to scan chain i. Chains 0 to 6 are clocked by ck_core and chain 7 by ck_ring. In func mode scan_en and scan_mode are 0. In shift mode both are 1 and both clocks run at 25 MHz.

Stream
------

A snapshot is eight beats of four elements each. Beat k carries elements 4k to 4k+3, and strm_in_sop is high on beat 0 only. Every element is a pair of 12-bit two's complement integers.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - bits of strm_in_data
     - content
   * - [24m+23:24m+12]
     - I of element 4k+m, m = 0 to 3
   * - [24m+11:24m]
     - Q of element 4k+m

Two beats of one snapshot are at least four cycles apart, that is, at least three cycles with strm_in_valid low lie between them. A beat is a cycle with strm_in_valid high, and strm_in_sop and strm_in_data are ignored in every other cycle. The source sends no more than one snapshot per 256 cycles on average. The stream has no ready signal, and the macro never holds it back.

The east outputs repeat the west inputs two cycles later. In every cycle n, strm_out_data, strm_out_valid and strm_out_sop in cycle n+2 equal strm_in_data, strm_in_valid and strm_in_sop in cycle n. This holds whatever the enable, the configuration, the contents of the beats or either reset, since the two register stages have no reset and run on the ungated clock. After power-up the outputs are unknown for the first two cycles.

Snapshot intake
---------------

An instance takes snapshots from the stream only while it is running (see `Enable and disable`_). The first beat it can take is the one at the west pins in the first active cycle, and a snapshot whose sop came earlier is ignored up to the next sop. A snapshot is stored when it has exactly eight beats with sop on the first only, every beat comes at least four cycles after the previous beat of any kind, and fewer than 16 snapshots are stored when its sop arrives. A snapshot in the buffer counts as stored until the beam MAC has finished reading it. The place of a snapshot is free again for a sop that is at the west pins 241 or more cycles after the slot start at which the beam MAC took it. Only a stored snapshot is processed, and every other snapshot is dropped and counted in SNAPSHOT_DROPS.

.. list-table::
   :header-rows: 1
   :widths: 42 42 16

   * - beat
     - outcome
     - SNAPSHOT_DROPS
   * - sop while a snapshot is open
     - the open snapshot is dropped, and the sop is then judged by the rows below
     - +1
   * - sop less than four cycles after the previous beat, or with 16 snapshots stored
     - the new snapshot is dropped and the beats up to the next sop are ignored
     - +1
   * - beat of an open snapshot less than four cycles after the previous beat
     - the snapshot is dropped and the beats up to the next sop are ignored
     - +1
   * - beat without sop after a stored snapshot
     - ignored, with the beats up to the next sop
     - +1 for the whole run
   * - beat while dropped beats are being ignored, or before the first sop of a run
     - ignored
     - +0
   * - beat while the instance is not running
     - ignored
     - +0

A sop that ends an open snapshot and is itself too close, or finds the buffer full, therefore adds 2. A snapshot whose eighth beat is at the west pins in cycle p can be taken by a slot start in cycle p+2 or later, and snapshots are taken in the order in which they were completed.

Ring
----

The ring carries packets of seven bytes, most significant byte first, with ring_in_frame high for exactly seven consecutive cycles. Packets are separated by at least one cycle with ring_in_frame low.

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - byte
     - content
     - notes
   * - 0
     - header {op[1:0], hop[5:0]}
     - op in bits [7:6]
   * - 1
     - address [15:8]
     -
   * - 2
     - address [7:0]
     -
   * - 3 to 6
     - data [31:24], [23:16], [15:8], [7:0]
     - replaced by the register value in a read

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - op
     - operation
     - executed as
   * - 2'b00
     - no operation
     - nothing, the packet is only passed on
   * - 2'b01
     - register write
     - the register at the address takes the data when the frame ends after seven bytes
   * - 2'b10
     - register read
     - the data bytes are replaced with the register's value as they leave the instance
   * - 2'b11
     - table write
     - the data word is written into the beam matrix or the angle table when the frame ends

Each instance delays the ring by exactly two ck_ring cycles. ring_out_data and ring_out_frame in cycle n+2 equal ring_in_data and ring_in_frame in cycle n, except that the header's hop field is rewritten and a read's data bytes are replaced. ring_out_data is free in a cycle with ring_out_frame low, except during a ring reset and in the first cycle after it, where it is 0. The instance that executes a packet is chosen by its hop count.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - hop received
     - executed here
     - hop passed on
   * - 0
     - no
     - 0
   * - 1
     - yes
     - 0
   * - 2 to 62
     - no
     - hop - 1
   * - 63
     - yes
     - 63

A packet sent with hop n+1 is therefore executed by the instance that has n instances west of it in the chain, and hop 63 reaches every instance. A broadcast read is executed by every instance in turn, so it leaves the chain with the value of the easternmost one. A write takes effect at the end of the second ck_ring cycle after the one in which its seventh byte is at the west pins, so a read in the next packet always sees it. A read samples the register one cycle after its second address byte is at the west pins.

A packet starts only on a rising edge of ring_in_frame that the instance has seen low in an earlier cycle. After a ring reset the instance must first sample ring_in_frame low, so a frame that is already running when the reset ends, or whose first byte arrives in the first cycle after it, is not a packet. Such a frame is not passed on (ring_out_frame stays low for it) and it is counted in FRAME_ERRORS when it ends.

A frame of fewer or more than seven bytes is executed nowhere and increments FRAME_ERRORS in every instance it passes. Its length is known only when it ends, so it is passed on with the same changes as a packet: its first byte is rewritten as a header, and if that header addresses a read to the instance, its bytes 3 to 6, as far as they exist, are replaced. Bytes beyond the seventh pass unchanged. A controller must discard any frame that returns with a length other than seven.

Registers
---------

Addresses are 16 bits and data 32 bits. Bits not listed read 0 and are ignored on write. A write to a read-only or unlisted address is dropped and counted in WRITE_DROPS, and a read of an unlisted address returns 0.

.. list-table::
   :header-rows: 1
   :widths: 10 16 14 34 8 18

   * - address
     - name
     - bits
     - field
     - access
     - reset
   * - 0x0000
     - CONTROL
     - [0]
     - enable
     - rw
     - 0
   * - 0x0001
     - FORGET
     - [3:0]
     - forgetting k, 4 to 10
     - rw
     - 8
   * - 0x0002
     - BEAM_SHIFT
     - [3:0]
     - beam MAC output shift
     - rw
     - 0
   * - 0x0003
     - WEIGHTS
     - [15:0], [31:16]
     - w0, w1, unsigned, 0x8000 is 1.0
     - rw
     - 0x8000, 0x8000
   * - 0x0004
     - INDICES
     - [6:0], [14:8]
     - initial table indices p0, p1
     - rw
     - 32, 96
   * - 0x0008
     - STATUS
     - [0]
     - enable
     - ro
     - 0
   * -
     -
     - [1]
     - core active, synchronized
     - ro
     - 0
   * -
     -
     - [2]
     - core ready, synchronized
     - ro
     - 0
   * -
     -
     - [3]
     - table write in flight
     - ro
     - 0
   * - 0x0009
     - SNAPSHOT_DROPS
     - [15:0]
     - dropped snapshots, copied from the core
     - ro
     - 0
   * - 0x000A
     - REPORT_DROPS
     - [15:0]
     - dropped reports, copied from the core
     - ro
     - 0
   * - 0x000B
     - WRITE_DROPS
     - [15:0]
     - refused writes and table writes
     - ro
     - 0
   * - 0x000C
     - FRAME_ERRORS
     - [15:0]
     - frames not exactly seven bytes long
     - ro
     - 0

Every counter is 16 bits wide and wraps. SNAPSHOT_DROPS and REPORT_DROPS are counted in the core and copied into the ring domain continuously, so a value read there is never more than 16 ck_ring cycles older than the core's count, except during a core reset and for 16 ck_ring cycles after it ends, when it can still be the count from before the reset.

The instance is idle when CONTROL.enable is 0, STATUS.core_active is 0 and STATUS.core_ready is 1. A write is accepted or dropped when its frame ends, by the rules below. A dropped write changes nothing and increments WRITE_DROPS once.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - write
     - accepted when
   * - CONTROL with bit 0 clear
     - always
   * - CONTROL with bit 0 set
     - idle and no table write in flight
   * - FORGET
     - idle and bits [3:0] are 4 to 10
   * - BEAM_SHIFT, WEIGHTS, INDICES
     - idle
   * - table write
     - idle, no table write in flight and the address in one of the two table ranges
   * - any other address
     - never

Table writes
------------

A table write crosses into ck_core and is written into its SRAM a few ck_core cycles after the frame ends. STATUS.table_write_in_flight is set from the frame end until the crossing has completed, which takes at most 6 ck_ring cycles with ck_core at 144 MHz. Table writes sent at the minimum packet spacing are therefore all accepted. The tables have no reset and are kept through both resets. They cannot be read back.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - ring address
     - target
     - data
   * - 0x0000 to 0x00FF
     - beam matrix word address[7:0]
     - coefficient c(e, b) at word 8e+b, as {I[15:0], Q[15:0]}
   * - 0x0400 to 0x07FF
     - angle table, address[9] selects table B, address[8:1] the word
     - address[0] = 1 writes bits [63:32] of the word, 0 writes bits [31:0]
   * - any other
     - none
     - dropped and counted

Coefficients and steering vector entries are 16-bit signed fractions (value times 2^15). Steering vector a(p), p = 0 to 127, has eight complex entries a0 to a7, each stored as {I[15:0], Q[15:0]}. The fit does not divide a score by |a(p)|^2, so every steering vector must have the same norm for the angles to be unbiased.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - word
     - bits [63:32]
     - bits [31:0]
   * - A, 2p
     - a0
     - a1
   * - A, 2p+1
     - a2
     - a3
   * - B, 2p
     - a4
     - a5
   * - B, 2p+1
     - a6
     - a7

Report
------

While the instance is running, it loads a report once every 1,024 ck_core cycles, at timer count 896 (see the specification's schedule), if a fit has completed since the previous load.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - rpt_data bits
     - field
     - content
   * - [15:0]
     - angle0
     - track 0, table index in [15:9] and fraction of a table step in [8:0]
   * - [31:16]
     - angle1
     - track 1, same format
   * - [39:32]
     - sequence
     - number of reports produced before this one since the core reset, taken or dropped, modulo 256
   * - [40]
     - flags[0]
     - the guard of track 1 skipped at least one candidate inside the table
   * - [41]
     - flags[1]
     - subspace column 0 was below the norm floor and kept its previous value
   * - [42]
     - flags[2]
     - the new subspace column 1 was below a floor and was rebuilt from the previous column 1 or a unit vector
   * - [43]
     - flags[3]
     - no publication of the factor since the previous fit, so the fit reused the factor
   * - [63:44]
     - zero
     -

An angle is (index times 512 plus fraction) modulo 2^16, where index is the track's new table index and the fraction, from -256 to 256, is the offset of the interpolated peak in 1/512 of a table step. A negative fraction borrows from the index field, so index 40 with fraction -100 is reported as 0x4F9C. A peak at index 0 or 127 has fraction 0, so the angle never wraps.

A report is handed over by these rules:

* rpt_valid rises in the cycle after the load and stays high, with rpt_data unchanged, until the report is taken.
* The report is taken at a rising edge of ck_core at which rpt_valid and rpt_ready are both high, and rpt_valid is low in the following cycle.
* rpt_ready has no effect while rpt_valid is low, and it reaches no output except through a register.
* A report that is due while rpt_valid is still high is dropped, REPORT_DROPS is incremented, and the sequence number still advances, so a gap in the sequence shows the loss. A report taken at the same edge as the load of the next one still counts as waiting.
* A waiting report stays through disable and is cleared only by a core reset.

Enable and disable
------------------

Writing CONTROL.enable to 1 starts the instance. The core sees the new value two to three ck_core cycles later and becomes active in the following cycle. In that first active cycle it copies FORGET, BEAM_SHIFT, WEIGHTS and INDICES, starts its period timer at 0, and begins to clear the working and published factors and to seed the subspace from p0 and p1, which is done before the first fit. The copy does not change again until the next enable. STATUS.core_active reads 1 within 3 ck_ring cycles of the first active cycle. The first report is loaded 896 cycles after the first active cycle.

Writing CONTROL.enable to 0 stops the instance. From the cycle in which the core sees it, no new snapshot is taken, the timer events stop and no further report is loaded. Every unit then finishes or discards its work, and the instance becomes idle when all of them have done so. The longest piece of work is a fit of 713 cycles, so the instance is idle at most 720 ck_core cycles after the core has seen the write. Only then does STATUS.core_active fall and can configuration and tables be written again. Nothing of the old work survives to the next enable, which clears both factors and seeds the subspace again.

Resets
------

Each reset pin is asserted asynchronously and released through two synchronizer stages of its own clock. The registers of a domain leave reset at the third rising edge of its clock after the pin rises, and the cycle that ends at that edge is called the first cycle after the reset below. In shift mode the pins drive the registers directly.

A core reset alone clears the beam MAC, the QR update, the fit, the report and the snapshot buffer, with every snapshot in it, and the core's copies of the configuration. rpt_valid and rpt_data fall to 0 as the reset is asserted, and the report sequence and the SNAPSHOT_DROPS and REPORT_DROPS counts restart from 0. The stream keeps passing through with its two-cycle latency. The ring keeps running. STATUS.core_ready falls within 3 ck_ring cycles of the assertion, unless the reset is too short for the ring to sample, and rises again within 3 ck_ring cycles of the end. While it reads 0, every write that needs the instance idle is dropped and counted. If CONTROL.enable is still 1 when the reset ends, the core starts again as after an enable. A table write in flight is written once or twice with its own address and data, or is lost if the reset falls between its acceptance by the core and the SRAM write, so tables being loaded during a core reset must be loaded again.

A ring reset alone holds ring_out_frame and ring_out_data at 0, ignores ring_in and returns every register to its reset value. CONTROL.enable is then 0, so the core stops and drains as after a disable, still on its own copy of the configuration. A table write in flight is either written with its own address and data, when the core has already taken the request, or not at all. A status copy in progress is completed as a new copy after the reset, so SNAPSHOT_DROPS and REPORT_DROPS read 0 only until the first copy arrives.

No port accepts a transfer while the logic behind it is in reset. In a core reset the buffer takes no beat, rpt_ready finds no report to take, and a table write is refused by the ring or waits until the receiver leaves reset. In a ring reset ring_in is ignored. The stream itself passes through either reset, since the pass-through has no reset. In the first cycle after each reset the ports behave as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - port
     - first cycle after the reset ends
   * - strm_in_*, after a core reset
     - passed on as always, but not taken into the buffer, since the instance is not running
   * - rpt_ready, after a core reset
     - ignored, rpt_valid is 0
   * - rpt_valid, after a core reset
     - 0 until the first report of a new run
   * - ring_in_*, after a ring reset
     - sampled, but a frame starting in this cycle is not a packet
   * - ring_out_*, after a ring reset
     - 0, and the first frame can leave two cycles after a packet header is taken

When requests meet
------------------

The table lists every case in which two requests can meet on one register, SRAM or handshake, and its outcome.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - table write while CONTROL.enable is 1 or the core is active or draining
     - dropped and counted, the table is unchanged
   * - table write in the packet after a write setting enable
     - dropped and counted, since enable is already 1
   * - write setting enable in the packet after a table write
     - both accepted, the table word is written before the core becomes active
   * - table write while the previous one is in flight
     - dropped and counted
   * - configuration write while active or draining
     - dropped and counted, and the running configuration is the copy taken at enable in any case
   * - write setting enable while draining, in a core reset, or with enable already 1
     - dropped and counted
   * - write clearing enable at any time
     - accepted and never counted
   * - FORGET value outside 4 to 10
     - dropped and counted, even when idle
   * - table write against the beam MAC or the fit reading the same SRAM
     - cannot meet, because table writes are accepted only while idle
   * - publication of the factor against the fit reading it
     - cannot meet, because the fit reads only between timer counts 128 and 507 and publication writes lie between count 512 and count 127 of the next period
   * - buffer writes against beam MAC reads on the buffer SRAM
     - the MAC's read goes first and the beat is written in the free cycles that the four-cycle beat spacing leaves
   * - report due while the previous one is not taken
     - the new report is dropped and counted, the sequence advances
   * - packet at hop 0, 1 or 63
     - as in the hop table above
   * - broadcast read
     - every instance substitutes its value, the easternmost one arrives
   * - frame running when the ring reset ends
     - removed from the ring and counted in FRAME_ERRORS of this instance only
   * - core reset during a table write or a status copy
     - the transfer is repeated or completed after the reset, never deadlocked
   * - ring reset during a table write or a status copy
     - the table write completes or is lost as a whole, the status copy is taken again
