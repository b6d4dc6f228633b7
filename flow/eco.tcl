source flow/load.tcl
source flow/figures.tcl
source flow/extract.tcl
read_stage route
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]
source flow/clock_balance.tcl
source flow/sram_pins.tcl

# each corner's extraction from the route stage
read_spef -corner slow $flow_out/route_slow.spef
read_spef -corner fast $flow_out/route_fast.spef
report_figures eco_before
report_checks -corner slow -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end > $flow_out/eco_paths_before.rpt
report_checks -corner fast -path_delay min -group_path_count 30 -endpoint_path_count 1 -format end >> $flow_out/eco_paths_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_out/eco_electrical_before.rpt

# cells as routed
# the connections count too, since pin swapping changes them on cells that neither move nor resize
proc cell_state {inst} {
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend state [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $state
}
set before {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill* [[$inst getMaster] getName]]} {
    dict set before [$inst getName] [cell_state $inst]
  }
}

remove_fillers
global_route -start_incremental

# clock balance
# The tree stage balanced the leaves on placement estimates. Here late branches lose pad buffers, to
# 0.15 ns under the 2.7 ns limit, and only leaves more than 0.35 ns ahead of the latest one get pads,
# which holds the skew to about 0.45 ns against the limit of 0.6 ns.
set clock_limit 2.55
trim_branches $clock_limit
balance_leaves {} $clock_limit 0 0.35

# weak clock drivers
# a tree buffer under buf_8 whose edge is over 0.3 ns at slow becomes a buf_8
foreach inst [$block getInsts] {
  if {![regexp {^(clock_|clkbuf_)} [$inst getName]]
      || [[$inst getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
    continue
  }
  set slew [get_property [get_pins [$inst getName]/X] slew_max]
  if {$slew > 0.3} {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
    puts "eco: [$inst getName] at [format %.3f $slew] ns becomes a buf_8"
  }
}

# SRAM inputs near their limit
# A pin whose slow edge is over 0.5 ns, against its own limit of 0.595 ns, gets a buf_4 in its pin
# mouth, so that the long wire ends at a cell input.
set buffered 0
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set slew [get_property [get_pins [$sram getName]/[[$iterm getMTerm] getName]] slew_max]
    if {$slew > 0.5} {
      lassign [$iterm getAvgXY] found x y
      place_buffer eco_sram_in_[incr buffered] $net [list $iterm] [microns $x] [sram_edge $sram] sg13g2_buf_4
      puts "eco: [$sram getName]/[[$iterm getMTerm] getName] at [format %.3f $slew] ns buffered"
    }
  }
}

# repair
# the tree stays as balanced, and the margins cover the routing that follows
set tree_cells [get_cells -quiet {clock_* clkbuf_*}]
set tree_nets [get_nets -quiet {clock_* clknet_* ck_core ck_ring}]
set_dont_touch $tree_cells
set_dont_touch $tree_nets
set_max_transition 0.75 [current_design]
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 0 -max_passes 20
repair_timing -hold -hold_margin 0.05

# reset removal
# in shift mode the tester drives the resets against the clocks, so the reset pins into the
# synchronizers get the removal check that func mode leaves out; it is repaired here and the func
# constraints are read again
unset_path_exceptions -hold -from [get_ports {rst_core_n rst_ring_n}]
set_input_delay {*}[at_mean_arrival ck_core] -min 0.0 [get_ports rst_core_n]
set_input_delay {*}[at_mean_arrival ck_ring] -min 0.0 [get_ports rst_ring_n]
repair_timing -hold -hold_margin 0.05
read_constraints
unset_dont_touch $tree_cells
unset_dont_touch $tree_nets

# legalization
move_hold_buffers
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq [lrange [cell_state $inst] 0 2]} {
    lappend unchanged $inst
  }
}
legalize_edits $unchanged

# edits
# every cell that is new, resized, moved or connected otherwise is listed, and the nets of its
# changed pins lose their wires; a resized or moved cell loses the wires of all its nets
set nets {}
set edits {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [cell_state $inst]
  set old {}
  set whole 1
  if {[dict exists $before $name]} {
    set old [dict get $before $name]
    if {$old eq $state} {
      continue
    }
    set whole [expr {[lrange $old 0 2] ne [lrange $state 0 2]}]
    dict incr edits [expr {[lindex $old 0] ne [lindex $state 0] ? "resized" : ($whole ? "moved" : "connected")}]
    puts "eco edit: $name [lindex $old 0] -> [lindex $state 0]"
  } else {
    dict incr edits added
    puts "eco edit: $name added ([lindex $state 0])"
  }
  set index 3
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ($whole || [lindex $old $index] ne [lindex $state $index])} {
      dict set nets [$net getName] $net
    }
    incr index
  }
}
dict for {name state} $before {
  if {[$block findInst $name] eq "NULL"} {
    dict incr edits removed
    puts "eco edit: $name removed"
  }
}
puts "eco edits: $edits"
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $flow_out/eco_congestion.rpt
write_stage eco_placed

# detailed route
# The incremental router reroutes parts of nearby nets, and on nets with the trunk rule it left
# pieces apart (r10: two trunk nets open at sign-off), so every trunk net is routed whole from its
# guides in each route of this stage.
proc route_changed {} {
  set trunks 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr trunks
    }
  }
  puts "eco: $trunks trunk nets to route whole"
  route_with_retries $::flow_out/eco_drc.rpt
}
route_changed

# antennas on the new wires, diodes for up to three rounds
for {set round 1} {1} {incr round} {
  set violations [check_antennas -report_file $flow_out/eco_antenna_$round.rpt]
  if {![string is integer -strict $violations]} {
    error "check_antennas gave no count: $violations"
  }
  puts "eco: antenna round $round, $violations nets over the ratio"
  if {$violations == 0} {
    break
  }
  if {$round > 3} {
    error "eco: $violations nets over the antenna ratio after three rounds of diodes"
  }
  repair_antennas sg13g2_antennanp -diode_only -iterations 1 -ratio_margin 20
  route_changed
}
if {[report_unrouted] > 0} {
  write_stage eco_open
  error "open nets after the eco route"
}
place_fill

write_stage final
write_def $flow_out/final.def
write_sdc -no_timestamp $flow_out/final.sdc

# each corner's extraction
extract_corners final
report_figures eco
report_checks -corner slow -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end > $flow_out/eco_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 30 -endpoint_path_count 1 -format end >> $flow_out/eco_paths.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $flow_out/eco_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_out/eco_electrical.rpt
