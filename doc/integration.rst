Bethel-DOA integration
======================

The chip places four instances of bethel_doa in one row, abutted west to east, one for each tracked beam cluster. The front end drives the element stream into the west pins of the westernmost instance, here instance 0, and the ring controller drives the ring into the same edge. Each instance repeats both on its east edge, where they land directly on the west pins of the next instance. The east pins of instance 3 carry the stream on and return the ring to the controller. Everything else, the clocks, resets, scan and the angle report of each instance, is on its south edge. The protocols at these pins are specified in the interface document (interface.rst) and the macro's own budgets in the specification.

Abutment
--------

The stream and ring pins are on Metal3. Every west pin and the east pin of the same bit lie at the same offset from the south edge, with the same shape, so that an instance's outputs meet its east neighbour's inputs without any routing between them. The offsets are written by flow/pins.tcl, which places each west pin and gives its east partner the same offset. Each pin is 0.3 um wide and reaches 1.0 um into the die, and the pins are 2.52 um apart. They start about 40 um below the north SRAM band with ring_in_frame, strm_in_sop and strm_in_valid and run south through ring_in_data and strm_in_data, most significant bit first. No SRAM comes closer than 20 um to the west or east edge, because the shapes that the kit's SRAMs carry up to their own sides would otherwise meet those of the neighbour.

The offsets below are those of the pin centres in the placed database, for a die 2298.24 um high. Within a bus, bit i lies 2.52 um further south than bit i+1.

.. list-table::
   :header-rows: 1
   :widths: 22 22 10 10 36

   * - west pin
     - east pin
     - bits
     - layer
     - offset from the south edge (um)
   * - ring_in_frame
     - ring_out_frame
     - 1
     - Metal3
     - 2135.28
   * - strm_in_sop
     - strm_out_sop
     - 1
     - Metal3
     - 2132.76
   * - strm_in_valid
     - strm_out_valid
     - 1
     - Metal3
     - 2130.24
   * - ring_in_data
     - ring_out_data
     - 8
     - Metal3
     - 2127.72 for bit 7 to 2110.08 for bit 0
   * - strm_in_data
     - strm_out_data
     - 96
     - Metal3
     - 2107.56 for bit 95 to 1868.16 for bit 0

The south-edge pins are placed by flow/pins.tcl on Metal4, in the order of the second table below. Each is 0.3 um wide and reaches 1.0 um into the die. The first lies 20 um east of the west SRAM column, and the pitch of 7.68 um is the largest multiple of the 0.48 um track pitch that fits all 88 pins before a point 20 um short of the east edge, so the last pin lies 38.88 um from that edge. ck_core sits at the foot of the SRAM-free corridor, and the report pins lie east of it next to the report register. The offsets are those of the pin centres.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - south pins, west to east
     - bits
     - offset from the west edge (um), Metal4
   * - scan_in[0], scan_out[0] to scan_in[7], scan_out[7]
     - 16
     - 824.64 to 939.84, scan_in[i] at 824.64 + 15.36 i and scan_out[i] 7.68 east of it
   * - scan_en, scan_mode
     - 2
     - 947.52, 955.20
   * - rst_ring_n, ck_ring
     - 2
     - 962.88, 970.56
   * - rst_core_n, ck_core
     - 2
     - 978.24, 985.92
   * - rpt_valid, rpt_ready
     - 2
     - 993.60, 1001.28
   * - rpt_data[0] to rpt_data[63]
     - 64
     - 1008.96 to 1492.80, bit i at 1008.96 + 7.68 i

Power
-----

The macro's supply pins are its vertical TopMetal1 straps for VDD and VSS, 4.0 um wide, with one strap of each net every 75.6 um across the core (flow/pdn.tcl). They run the full height of the die. The first VSS strap is centred 18.4 um from the west edge and the first VDD strap 56.2 um, and the nets alternate every 37.8 um up to the last VDD strap at 1492.6 um, 20 straps of each net in all. The macro has no supply ring and uses no TopMetal2, which belongs to the chip. The chip's horizontal TopMetal2 straps must cross the macro at a pitch of 100 um or less, with vias to every TopMetal1 pin they cross. These crossings are the feed points that the macro's grid was designed and signed off against.

Static IR drop is limited to 3% of the supply on each rail, and the limit is shared between the two levels because their drops add. The macro takes 2% from its feed points to its cells, which is 24 mV at 1.20 V. The chip's grid must hold the feed points within the remaining 1%, or 12 mV, of the supply at its pads.

A disabled instance keeps its stream and ring passing and draws no more than 15% of its full-load standard-cell power, so parked instances need not be switched off and must stay supplied and clocked.

Clocks and resets
-----------------

Every instance needs ck_core at 144 MHz and ck_ring at 25 MHz on its south pins, asynchronous to each other. In shift mode both run at 25 MHz from the tester. The four instances are identical, so their insertion delays are equal at a given corner apart from on-chip variation, and the chip must balance its own tree to their ck_core pins. The port budgets leave each hop between neighbours 0.45 ns of the period for clock skew and uncertainty in the setup direction and 0.3 ns in the hold direction, as derived in the specification. The chip's skew between the ck_core pins of neighbouring instances, together with the variation of their insertion delays, must stay within these margins at every corner. The hold margin applies equally to ck_ring on the ring hop.

rst_core_n and rst_ring_n can be asserted at any time, alone or together, and need not be synchronous to anything. The macro releases each through two stages of its own clock. A reset of either domain alone is safe in the middle of traffic, and its effect is given in the interface document. In functional operation each reset pin is timed only to its synchronizer, within one ck_core period (6.944 ns) and with no hold or removal check, so the chip's reset network needs no timing relation to either clock.

Clock insertion
---------------

The table gives the insertion delay of each clock from its pin to the clock pins of the registers and SRAMs, over all sinks, in the routed database of record of run r20 (release 1.1). Each corner is timed in an OpenROAD session of its own with that corner's SPEF from the views. The figures carry no derates, since the chip applies its own. The pin is driven with the slew of an sg13g2_buf_4 into the pin's wire, the driver that the macro's constraints assume, but the delay of that buffer is not counted. The mean is the arrival from which the port budgets are counted. The Liberty models carry the same minimum and maximum on each clock pin as min_clock_tree_path and max_clock_tree_path.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 19 19 20

   * - corner
     - clock
     - sinks
     - minimum (ns)
     - mean (ns)
     - maximum (ns)
   * - slow
     - ck_core
     - 9,383
     - 1.947
     - 2.165
     - 2.380
   * - slow
     - ck_ring
     - 282
     - 0.640
     - 0.686
     - 0.921
   * - typical
     - ck_core
     - 9,383
     - 1.267
     - 1.397
     - 1.550
   * - typical
     - ck_ring
     - 282
     - 0.425
     - 0.459
     - 0.619
   * - fast
     - ck_core
     - 9,383
     - 0.886 (SRAM view at -55 C)
     - 0.966 (SRAM view at -55 C)
     - 1.085 (SRAM view at -55 C)
   * - fast
     - ck_ring
     - 282
     - 0.305
     - 0.330
     - 0.444

The sinks of ck_core include the clock pins of the six SRAMs, and clock gates are not counted as sinks. flow/report_clock_insertion.tcl gives these figures, and `make clock-insertion` runs it at the three corners after the views and writes build/bethel_doa/clock_insertion_CORNER.rpt. It must be run again whenever the database of record changes. flow/checks/clock_tree.py, which holds ck_core to its limits of 2.7 ns and 0.6 ns, counts from the input of the sg13g2_buf_4 instead and so reads about 25 ps more (2.404 ns at slow on r20).

The kit has no SRAM Liberty view at -40 C, so the fast corner times the SRAMs on their -55 C view next to the cells' -40 C view. This holds in the flow, in sign-off, in the fast Liberty model and in the figures of this document. Every fast-corner figure of a path that starts or ends at an SRAM, the SRAM clock pins among the sinks above included, rests on that view.

Scan
----

For scan shift the tester holds scan_mode and scan_en at 1 and runs both clocks at 25 MHz. scan_mode then passes rst_core_n and rst_ring_n straight to the registers, so that the tester controls every reset, and scan_en puts every register but the first stage of each synchronizer on its chain and opens every clock gate. Each instance has eight chains, and bit i of scan_in and scan_out belongs to chain i. Chains 0 to 6 shift on ck_core and chain 7 on ck_ring, and their lengths are given in the specification. In shift mode every data port, the reset pins included, is budgeted at half of the 40 ns period against its own clock. Capture is not a timed mode of the macro, and no constraints are handed off for it. In functional operation scan_mode and scan_en must be held at 0, which the func constraints state by case analysis.

Latency
-------

The stream takes exactly 2 ck_core cycles through each instance, whatever its state, so instance n sees each beat 2n cycles after instance 0, and the stream leaves instance 3 eight cycles after it entered instance 0. The ring takes exactly 2 ck_ring cycles through each instance, so a packet crosses the row in 8 ck_ring cycles.

The ring controller addresses instance n with hop n+1 and all four instances with hop 63. A packet leaves the east end of instance 3 with hop 0 if it was executed by the instance it addressed, with hop h - 4 if it carried a hop h from 5 to 62 and found no instance, and with hop 63 if it was a broadcast. A broadcast read returns the value of instance 3. After a ring reset an instance takes no packet until it has seen ring_in_frame low, so the controller must leave at least one idle cycle before the first packet.

Views
-----

flow/views.tcl writes the hand-off views from the routed database of record into build/bethel_doa/views: the abstract LEF, the netlist and, for each of the slow, typical and fast corners, the SPEF and a Liberty timing model of each mode, bethel_doa_CORNER.lib for func and bethel_doa_shift_CORNER.lib for shift, each written in a session of its own. flow/view_constraints.tcl then writes one SDC for each mode, bethel_doa_func.sdc and bethel_doa_shift.sdc. Each SPEF is the kit's nominal extraction with the cut resistances of its technology LEF, and its capacitance scaled by 1.12 at slow and 0.88 at fast, as the sign-off timing reads the layout (flow/extract.tcl). The models time every port path from the clock pins with the macro's own tree propagated and without derates, so the chip applies its own. They leave out the drivers of the input ports and the loads of the outputs, which the chip's constraints apply where the model is placed, but keep the input slews that those drivers give. In func mode rst_core_n and rst_ring_n are bounded by a maximum delay that ignores clock latency, so the func models take those two pins' arcs from a model written with ideal clocks: each arc is the delay to the synchronizers plus their recovery time, and the chip bounds it with its own maximum delay. In shift mode the reset pins are timed against the clocks like data, and the shift models carry them so. On r20 the models agree with flat timing of the routed netlist on every port path of both modes, the reset pins included, within 31.4 ps at slow, 23.9 ps at typical and 20.1 ps at fast in each mode (flow/checks/model_vs_flat.py). The largest errors are on ports timed by ck_ring (ring_out_data, scan_in[7]), whose clock pin lies about 600 um from the first buffer of its tree, a wire that a model can only show as pin capacitance.

The LEF obstructs Metal1 to TopMetal1 over the whole die, so the chip connects to the macro only at its pins and crosses it on TopMetal2 alone.

The macro's rows are closed with the kit's plain filler cells (no decap cells), and its GDS has no metal or active fill. Sign-off does not judge the density rules on the macro (its DRC reports that density was not checked). The chip's fill, run on the merged GDS, has to fill the macro's area as well as its own, and the chip's density check then covers the macro; the LEF's obstructions stop only the chip's router, not a fill step on the layout.

Each signal pin of the LEF carries the antenna figures of what lies behind it, in the form that the kit's own LEFs use (LEF/DEF Language Reference, macro pin antenna statements): the pin net's wire area inside the macro on each routing layer (ANTENNAPARTIALMETALAREA), the diffusion of its driver and of any antenna diode on it (ANTENNADIFFAREA), and the gate area of the cells that it reaches (ANTENNAGATEAREA, under ANTENNAMODEL OXIDE1). write_abstract_lef writes none of these, so flow/pin_antenna.tcl adds them from the routed database and the kit's cell and SRAM LEFs. A chip router that checks antennas therefore sees the macro's gates behind each input and repairs the chip's wire to it. On r20 the 122 inputs reach 0.11 to 1.45 um2 of gate, 4 of them also have diodes from the macro's own antenna repair, and each of the 180 outputs has its driver's diffusion; the largest wire area behind a pin is 248 um2 (ring_in_data[4], 195 um2 of it on Metal3).

Constraints
~~~~~~~~~~~

Each mode's SDC is read from constraints/func.sdc or constraints/shift.sdc by OpenSTA in a session that holds every corner's SPEF, and written back with write_sdc. It therefore stands alone. It sources no other file and names no file of the repository, and it is read with the hand-off netlist, whose register names it uses. The flow's own SDC (final.sdc), which leaves scan_en free so that repair sees the shift paths, is not a view. The table compares each hand-off SDC with its source.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - constraint
     - source
     - hand-off SDC
   * - clocks
     - ck_core at 6.944 ns in func and 40 ns in shift, ck_ring at 40 ns, uncertainty 0.2 ns for setup and 0.05 ns for hold
     - the same
   * - propagation
     - clocks propagated once the tree is built
     - both clocks propagated
   * - case analysis
     - scan_mode and scan_en at 0 in func and at 1 in shift
     - the same
   * - derates
     - 0.95 early and 1.05 late
     - the same
   * - drivers and loads
     - sg13g2_buf_4 on every input, 10 fF on every output and 20 fF on the report
     - the same, one command for each port
   * - port delays
     - counted from the mean clock arrival at the registers, through the at_mean_arrival procedure of the sign-off command's installation
     - counted from one named register of each clock, the one nearest the mean at all three corners
   * - exceptions
     - crossings and, in func, the reset pins bounded to 6.944 ns without a hold check
     - the same, without the comments that give their reasons

On r20 the reference registers are u_fit.u_rsqrt.twice_product[9]$_SDFFE_PP0P_ for ck_core and u_ring.address_low[7]$_DFFE_PP_ for ck_ring in both modes. Sign-off chooses its reference at each corner separately, so its choice can be another register near the mean. The written reasons for the exceptions stay in the source constraints.

Checks of the views
~~~~~~~~~~~~~~~~~~~

flow/checks/views.py (`make check-views`, part of `make checks`) reads the views as the chip does. Every LEF pin must have a pin shape and a label of its own name in the GDS, every west pin must have its east twin at the same offset on the same layer, and the west and south pins must lie at the offsets of the tables above. The supply pins must be on TopMetal1 alone, and the obstructions on Metal1 to Metal5 must cover the core. Every signal pin must carry antenna figures, its wire areas on routing layers only, and its gate and diffusion areas must equal the sums of the kit's figures over the cell pins on its net in the hand-off netlist, which the check reads by itself. Each mode's SDC must be read by OpenSTA on the hand-off netlist without a warning, and it must equal its source apart from the reference registers and the propagated clocks. On r20 the check found 304 LEF pins, 107 west and east pairs, 195 pins at their documented offsets, 20 full-height straps of each supply and 422 pin shapes with 304 labels in the GDS, with no mismatch.

`make gatesim-views` runs the top-level testbench under Verilator on the hand-off netlist with the kit's cell and SRAM models (flow/checks/gatesim_views.py), by default its idle test only (GATESIM_TESTS names others). The kit's cell models clock their flops from the delayed nets of their timing checks, which Verilator ignores, so the script ties each delayed net to its pin. It also adds 0.1 ns to every flop output, so that a new value cannot reach the next flop before a clock edge that comes through the tree. On release 1.1's netlist (r20) all nine tests of the testbench passed with 0 errors: idle (7,921 checks), core_reset (44,562), ring_reset (52,659), errors (42,414), config (79,806), tracking (107,092), workload (78,613), slow_stream (60,483) and norm_edge (33,552), with the same check and cycle counts as sign-off's bench runs of the RTL in r20, in 38 minutes for the build and the nine runs (runs/r20_clean_release.rst). The chain of four was not run on a hand-off netlist, and Icarus cannot compile the testbench.

Sign-off reports
----------------

`make signoff` runs the sign-off command on signoff/bethel_doa.toml and leaves its reports in build/signoff/bethel_doa/. There, report.json holds the verdict, the figures and the items of every check, and each tool's script, command line and log stand beside it, with the timing of each mode and corner under timing/MODE/CORNER/. Every run empties the folder first. The project's own checks, which `make signoff` runs afterwards, keep their work in build/checks/. In a working checkout build/ is a link into the machine's build cache, so none of this is part of the repository.

What the chip provides
----------------------

* ck_core and ck_ring to every instance, with a tree balanced to the insertion delays above and the neighbour skew held within the hop margins.
* The element stream from the front end on the west pins of instance 0 with beats at least four cycles apart and no more than one snapshot per 256 cycles on average, and a ring controller on the same edge, both meeting the macro's port budgets of 3.5 ns and 20 ns.
* A receiver for the ring at the east pins of instance 3 and, if the stream is used further, for the stream.
* For each instance, a receiver for the 64-bit report with rpt_ready driven from a register, meeting the 3.8 ns budget on both sides of the die.
* rst_core_n and rst_ring_n for each instance, scan_mode and scan_en held at 0 in functional operation, and the eight scan inputs and outputs taken to the tester. Chains 0 to 6 of each instance are on ck_core and chain 7 on ck_ring, so chains joined across instances must stay within one clock.
* Horizontal TopMetal2 straps over every instance at a pitch of 100 um or less, with the feed points within 1% of the supply.
