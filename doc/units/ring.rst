Register ring
-------------

Every instance has one ring stage on ck_ring. It takes a byte and a frame bit on its west edge
and passes them to its east edge exactly two ck_ring cycles later, through an input register
and an output register. Between the two registers the stage rewrites the hop field of a
packet header and, for a read addressed to it, replaces the data bytes with the register
value. The stage holds the configuration registers, the error counters and the copies of the
core's status counters. Table writes and status copies cross to and from ck_core through
four-phase handshakes. The ring has no clock gate, since it is small and on its own clock.

Four instances abut west to east, so a ring controller on the west side of instance 0 sees its
packets return from the east side of instance 3 after eight cycles.

Ports
~~~~~

.. list-table:: bethel_ring (ck_ring)
   :header-rows: 1

   * - port
     - width
     - dir
     - description
   * - clk, rst_n
     - 1 each
     - in
     - ck_ring and the synchronized ring reset
   * - ring_in_data, ring_in_frame
     - 8, 1
     - in
     - west ring input
   * - ring_out_data, ring_out_frame
     - 8, 1
     - out
     - east ring output, two cycles after the input
   * - cfg_enable, cfg_forget, cfg_shift
     - 1, 4, 4
     - out
     - CONTROL, FORGET and BEAM_SHIFT
   * - cfg_weight0, cfg_weight1
     - 16 each
     - out
     - WEIGHTS
   * - cfg_index0, cfg_index1
     - 7 each
     - out
     - INDICES
   * - table_req, table_ack
     - 1 each
     - out, in
     - table-write handshake
   * - table_req_addr, table_req_data
     - 11, 32
     - out
     - table-write holding registers
   * - status_req, status_ack
     - 1 each
     - in, out
     - status handshake
   * - status_req_data
     - 32
     - in
     - {report_drops, snapshot_drops} held by the core
   * - core_active, core_ready
     - 1 each
     - in
     - core state, synchronized inside the stage

.. list-table:: bethel_table_receiver and bethel_status_sender (ck_core)
   :header-rows: 1

   * - module
     - port
     - width
     - dir
     - description
   * - bethel_table_receiver
     - table_req, table_req_addr, table_req_data
     - 1, 11, 32
     - in
     - from the ring stage
   * - bethel_table_receiver
     - table_ack
     - 1
     - out
     - to the ring stage
   * - bethel_table_receiver
     - table_write, table_addr, table_data
     - 1, 11, 32
     - out
     - one-cycle write to the beam matrix or the angle table
   * - bethel_status_sender
     - status_data
     - 32
     - in
     - {report_drops, snapshot_drops}
   * - bethel_status_sender
     - status_req, status_req_data
     - 1, 32
     - out
     - to the ring stage
   * - bethel_status_sender
     - status_ack
     - 1
     - in
     - from the ring stage

Packets
~~~~~~~

A packet is seven bytes sent with ring_in_frame high. Packets are separated by at least one
cycle with the frame low, and the data byte is ignored while the frame is low.

.. list-table:: Packet format
   :header-rows: 1

   * - byte
     - bits 7:6
     - bits 5:0
   * - 0
     - op
     - hop
   * - 1
     - address [15:8]
     -
   * - 2
     - address [7:0]
     -
   * - 3 to 6
     - data [31:24], [23:16], [15:8], [7:0]
     -

.. list-table:: Operations
   :header-rows: 1

   * - op
     - operation
     - action at the addressed instance
   * - 00
     - no operation
     - none
   * - 01
     - register write
     - write at the end of the frame
   * - 10
     - register read
     - data bytes replaced as they leave
   * - 11
     - table write
     - 32-bit word sent to the core at the end of the frame

The hop field selects the instance. Every instance applies the rules below to each header it
passes, so a packet for instance n (counted from 0 at the west end) is sent with hop n+1.

.. list-table:: Hop rules
   :header-rows: 1

   * - hop received
     - hop sent on
     - executed here
   * - 0
     - 0
     - no
   * - 1
     - 0
     - yes
   * - 2 to 62
     - hop - 1
     - no
   * - 63
     - 63
     - yes (broadcast)

A broadcast read is substituted by every instance, so the controller receives the value of
the last instance. Reads have no side effects, so a read is repeated freely.

The table below follows a read packet addressed to this instance. Edge k is the ck_ring edge
at which the input register takes byte k. The read value is sampled once, at edge 3, so all
four data bytes come from the same value. A write, a table write and the counters take effect
at edge 8, when the input register holds the first low cycle after the seventh byte, so a
packet that follows a write with a one-cycle gap already reads the new value.

.. list-table:: Read packet, cycle by cycle
   :header-rows: 1

   * - edge
     - input register
     - ring_out after the edge
     - action
   * - 0
     - header
     - previous
     -
   * - 1
     - address [15:8]
     - header, hop rewritten
     - op and hop decoded
   * - 2
     - address [7:0]
     - address [15:8]
     -
   * - 3
     - data byte 3
     - address [7:0]
     - read value sampled
   * - 4
     - data byte 4
     - value [31:24]
     -
   * - 5
     - data byte 5
     - value [23:16]
     -
   * - 6
     - data byte 6
     - value [15:8]
     -
   * - 7
     - frame low
     - value [7:0]
     -
   * - 8
     -
     - frame low
     - writes and counters

Frames
~~~~~~

A packet starts only at a high frame bit whose previous sample, taken after the last ring
reset, was low. The frame bit in the first cycle after a ring reset therefore never starts a
packet. A frame that was already running at reset release is a fragment: it is not passed on
(ring_out_frame stays low for all of it), nothing in it is executed, and FRAME_ERRORS counts it
once when it ends. Instances east of the stage never see the fragment.

A frame whose length is not seven bytes is executed nowhere and counted in FRAME_ERRORS by
every instance that it passes. The length is known only when the frame ends, which is after
the header and the data bytes have already left the stage. The header of a malformed frame is
therefore rewritten like any other, and a read addressed to the stage has its data bytes
replaced at byte positions 3 to 6 as far as the frame reaches. A byte beyond the seventh is
passed unchanged. Writes and table writes wait for the end of the frame, so they never execute
from a malformed frame. The controller must discard any returned frame that is not seven bytes
long.

Registers
~~~~~~~~~

Addresses are 16 bits and data 32 bits. Unlisted addresses read 0. Bits not listed read 0 and
are ignored on write.

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - access
     - rules
   * - 0x0000
     - CONTROL
     - [0] enable
     - 0
     - read/write
     - clearing is always accepted, setting only while idle with no table write in flight
   * - 0x0001
     - FORGET
     - [3:0] k
     - 8
     - read/write
     - only while idle, values outside 4 to 10 are dropped
   * - 0x0002
     - BEAM_SHIFT
     - [3:0] shift
     - 0
     - read/write
     - only while idle
   * - 0x0003
     - WEIGHTS
     - [15:0] w0, [31:16] w1
     - 0x8000, 0x8000
     - read/write
     - only while idle
   * - 0x0004
     - INDICES
     - [6:0] p0, [14:8] p1
     - 32, 96
     - read/write
     - only while idle
   * - 0x0008
     - STATUS
     - [0] enable, [1] core active, [2] core ready, [3] table write in flight
     - 0
     - read only
     - bits 1 and 2 are synchronized copies
   * - 0x0009
     - SNAPSHOT_DROPS
     - [15:0]
     - 0
     - read only
     - last value received from the core
   * - 0x000A
     - REPORT_DROPS
     - [15:0]
     - 0
     - read only
     - last value received from the core
   * - 0x000B
     - WRITE_DROPS
     - [15:0]
     - 0
     - read only
     - wrapping count of dropped writes
   * - 0x000C
     - FRAME_ERRORS
     - [15:0]
     - 0
     - read only
     - wrapping count of malformed frames and fragments

The stage is idle when enable is 0, the synchronized core active flag is 0 and the
synchronized core ready flag is 1. The core ready flag is 0 while the core is in reset, so
nothing is accepted then. Every dropped write increments WRITE_DROPS once.

.. list-table:: Dropped writes
   :header-rows: 1

   * - write
     - dropped when
   * - CONTROL with bit 0 set
     - not idle, or a table write in flight (enable 1 already counts as not idle)
   * - FORGET
     - not idle, or [3:0] outside 4 to 10
   * - BEAM_SHIFT, WEIGHTS, INDICES
     - not idle
   * - STATUS, the counters, any unlisted address
     - always
   * - table write
     - not idle, a table write in flight, or an address outside the two tables

A table write to address 0x0000 to 0x00FF goes to the beam matrix and 0x0400 to 0x07FF to the
angle table, with table_addr = address [10:0]. A CONTROL write that sets enable is refused
while a table write is in flight because the table write could otherwise reach an SRAM after
the core has started reading it.

Crossings
~~~~~~~~~

Every signal that crosses between ck_ring and ck_core leaves a register in its own domain.
Single bits pass through bethel_sync (two flops). Multi-bit values cross only as held data
qualified by a synchronized request, or as configuration that changes only while the core is
idle.

.. list-table:: Clock-domain crossings
   :header-rows: 1

   * - signal
     - from
     - to
     - scheme
   * - cfg_enable
     - ring stage
     - core control
     - bethel_sync in the core
   * - cfg_forget, cfg_shift, cfg_weight0, cfg_weight1, cfg_index0, cfg_index1
     - ring stage
     - core control
     - static while the core is active, copied on the synchronized rise of cfg_enable
   * - table_req
     - ring stage
     - bethel_table_receiver
     - bethel_sync, four-phase request
   * - table_req_addr, table_req_data
     - ring stage
     - bethel_table_receiver
     - held data without reset, captured on the synchronized rise of table_req
   * - table_ack
     - bethel_table_receiver
     - ring stage
     - bethel_sync, four-phase acknowledge
   * - status_req
     - bethel_status_sender
     - ring stage
     - bethel_sync, four-phase request
   * - status_req_data
     - bethel_status_sender
     - ring stage
     - held data without reset, captured on the synchronized rise of status_req
   * - status_ack
     - ring stage
     - bethel_status_sender
     - bethel_sync, four-phase acknowledge
   * - core_active, core_ready
     - core control
     - ring stage
     - bethel_sync, levels

A table write loads table_req_addr and table_req_data and raises table_req at edge 8 of its
packet. The receiver raises table_ack one ck_core cycle after its synchronized request rises,
and in that cycle it captures the address and data and pulses table_write for one cycle. The
ring lowers table_req when it sees the acknowledge, and the receiver lowers table_ack when it
sees the request low. The table write stays in flight (STATUS bit 3) until the ring sees the
acknowledge low again, 5 or 6 ck_ring cycles after edge 8 at 25 MHz and 144 MHz. Packets are
at least eight cycles apart, so table writes sent back to back are all accepted.

The status sender copies {report_drops, snapshot_drops} into status_req_data and raises
status_req in the same cycle, whenever both its request and its synchronized acknowledge are
low. The ring captures the copy in the cycle after its synchronized request rises, raises
status_ack, and lowers it when the request has gone. A new copy reaches SNAPSHOT_DROPS and
REPORT_DROPS every five to seven ck_ring cycles.

Resets
~~~~~~

A ring reset alone holds ring_out_frame low, ignores ring_in and restores every register to
its reset value. Enable falls, so the core drains and goes idle on its own copy of the
configuration. table_req falls with the reset while its holding registers keep their value,
so a table write in flight either reaches the core with its own address and data or does not
happen. SNAPSHOT_DROPS and REPORT_DROPS read 0 until the next status copy arrives.

A core reset alone clears both core-side modules. The ring drops and counts table writes while
it sees core ready low, which includes up to three ck_ring cycles after the reset ends.

After a reset of one side only, the requester of a handshake waits for the acknowledge to be
low before it starts a transfer, and the receiver takes a request that is already high as a
new transfer. A table write or status copy can therefore be repeated once with the same data,
which is harmless. After a core reset the status sender waits 31 ck_core cycles (215 ns)
before its first copy, because the ring can still acknowledge a request raised before the
reset up to three ck_ring cycles later, and that late acknowledge must not be taken for the
new copy's. The ring stage needs no such wait, since it cannot accept a table write earlier
than nine ck_ring cycles after its reset, long after any acknowledge from the core has gone.

Verification
~~~~~~~~~~~~

The model model/ring.py follows the stage cycle by cycle (RingStage, RingChain) and builds
and parses packets. tests/ring/run.sh generates the packet trace from the model, checks it
against tests/cases/ring/trace.hex and tests/cases/ring/table_writes.hex, builds the bench in
build/work/ring/ with Verilator and runs it. The bench chains four ring stages,
each with its table receiver and status sender, on ck_ring at 25 MHz and ck_core at 144 MHz.

.. list-table:: Bench cases
   :header-rows: 1

   * - case
     - checked
   * - model trace of 1,373 cycles
     - every east output byte against the model; reset values, per-instance writes sent to
       instances 3 to 0, hop 0, 1, 2, 3, 4, 5, 6 and 63, no-operation packets, broadcast
       write and read, malformed frames of 1, 6 and 8 bytes, k out of range, unlisted and
       read-only addresses, table writes to both tables, their edges and out-of-range
       addresses, enable refusing configuration, counters and status copies; every table
       write at each core against the model
   * - ring reset released at bytes 0 to 6 and in the gap of back-to-back packets
     - no false execution, the following packet executed, one frame error per fragment,
       no fragment at the next instance, ring_out_frame low in reset
   * - core active or in reset
     - configuration, enable and table writes dropped and counted, clearing enable accepted
   * - table write in flight (ck_core held)
     - STATUS bit 3, a second table write and an enable write dropped
   * - ring reset 1 to 20 ns after table_req rises
     - the write arrives with its own address and data or not at all, the handshake comes to
       rest, the next table write arrives
   * - core reset for 3 cycles, 0 to 15 cycles after table_req rises
     - one or two writes with the right data, the handshake comes to rest, the next write
       arrives
   * - ring reset and core reset during status copies
     - the next status value reaches the ring
   * - table write ending as the core leaves reset
     - dropped and counted if the ring still sees core ready low, taken two cycles later
   * - every handshake
     - a request never rises while its acknowledge is high, table_write lasts one cycle
