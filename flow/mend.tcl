# setup misses after routing, mended on the routed database
# Routing every net again in the closing stage moves setup by up to 0.1 ns (r10: the QR rotator's
# stage_xa[16][25] from 0.00 to -0.10 ns), and repair before it reads changed nets without their
# wires. This stage reads the closing stage's database and its corner SPEF files, so that no
# extraction runs before routing (extraction drops the router's patches, and the router then stops on
# non-orthogonal wires, DRT-1010). A miss whose D pin sees a slow edge gets a buf_4 beside its driver
# for that pin, and only the nets touched are routed again.
source flow/load.tcl
source flow/figures.tcl
source flow/extract.tcl
read_stage closed
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]
source flow/sram_pins.tcl
source flow/clock_balance.tcl
read_spef -corner slow $flow_out/closed_slow.spef
read_spef -corner fast $flow_out/closed_fast.spef
report_figures mend_before

# trunk nets routed whole
# The incremental router reroutes parts of nearby nets, and on nets with the trunk rule it left
# pieces apart (r10: clock_gated_0_out and clock_west_5_0_out, found open by sign-off's extraction);
# routing them again until their wires stopped changing did not converge (33 trunk nets changed in
# each of two rounds). Every route of this stage therefore starts with all trunk nets without wires,
# so that they are routed whole from their guides, as the closing stage routes every net.
proc route_with_trunks {} {
  set trunks 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr trunks
    }
  }
  puts "mend: $trunks trunk nets to route whole"
  route_with_retries $::flow_out/mend_drc.rpt
}

# misses with a slow edge at the D pin
set endpoint_slew 0.25
set wired {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 -slack_max 0.0] {
  set pin [get_property $path endpoint]
  set slew [get_property $pin slew_max]
  set iterm [sta::sta_to_db_pin $pin]
  set slack [get_property $path slack]
  if {$iterm eq "NULL" || $slew <= $endpoint_slew || [[$iterm getNet] getFirstOutput] eq "NULL"} {
    puts "mend: [get_full_name $pin] misses by [format %.3f $slack] ns, slew [format %.3f $slew] ns, left"
    continue
  }
  lappend wired [list $iterm [[$iterm getNet] getFirstOutput] [get_full_name $pin] $slack $slew]
}
puts "mend: [llength $wired] endpoints to buffer"

# weak clock drivers
# A closing-stage twin shares its leaf's input net, and where a buf_2 pad drives that net it carries
# two buf_16 inputs (r10: clock_leaf_pad_2426 at 0.744 ns, its leaf's six registers 0.6 ns after the
# rest). A tree buffer under buf_8 whose output edge is over 0.3 ns at slow becomes a buf_8.
set clock_slew 0.3
set weak {}
foreach inst [$block getInsts] {
  if {![regexp {^(clock_|clkbuf_|closing_leaf_)} [$inst getName]]
      || [[$inst getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
    continue
  }
  set slew [get_property [get_pins [$inst getName]/X] slew_max]
  if {$slew > $clock_slew} {
    lappend weak $inst
    puts "mend: [$inst getName] ([[$inst getMaster] getName]) at [format %.3f $slew] ns becomes a buf_8"
  }
}

if {[llength $wired] > 0 || [llength $weak] > 0} {
  remove_fillers
  global_route -start_incremental
  set touched {}
  foreach inst $weak {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
    lappend touched [[$inst findITerm A] getNet] [[$inst findITerm X] getNet]
  }
  set index 0
  foreach entry $wired {
    lassign $entry iterm driver name slack slew
    set net [$iterm getNet]
    lassign [[$driver getInst] getLocation] x y
    set buffer [place_buffer mend_wire_[incr index] $net [list $iterm] [microns $x] [microns $y] sg13g2_buf_4]
    lappend touched $net [[$buffer findITerm X] getNet]
    puts "mend: $name misses by [format %.3f $slack] ns with slew [format %.3f $slew] ns, mend_wire_$index beside [[$driver getInst] getName]"
  }

  # legalization
  set unchanged {}
  foreach inst [$block getInsts] {
    if {![string match mend_wire_* [$inst getName]] && $inst ni $weak} {
      lappend unchanged $inst
    }
  }
  legalize_edits $unchanged

  # routing of the touched nets
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $flow_out/mend_congestion.rpt
  route_with_trunks

  # antennas on the new wires, diodes for up to two rounds
  for {set round 1} {1} {incr round} {
    set violations [check_antennas -report_file $flow_out/mend_antenna_$round.rpt]
    if {![string is integer -strict $violations]} {
      error "check_antennas gave no count: $violations"
    }
    puts "mend: antenna round $round, $violations nets over the ratio"
    if {$violations == 0} {
      break
    }
    if {$round > 2} {
      error "mend: $violations nets over the antenna ratio after two rounds of diodes"
    }
    repair_antennas sg13g2_antennanp -diode_only -iterations 1 -ratio_margin 20
    route_with_trunks
  }
  if {[report_unrouted] > 0} {
    write_stage mend_open
    error "open nets after the mend route"
  }
  place_fill
}

write_stage final
write_def $flow_out/final.def
write_sdc -no_timestamp $flow_out/final.sdc

# figures on each corner's parasitics
extract_corners final
report_figures mend
report_checks -corner slow -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end > $flow_out/mend_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 30 -endpoint_path_count 1 -format end >> $flow_out/mend_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_out/mend_electrical.rpt
