source flow/load.tcl
source flow/figures.tcl
source flow/extract.tcl

# rounds
# The first round edits the route stage's database and routes the changed nets; their new wires can
# move hold by a few ps at the pins they reach (r13: three scan inputs from +0.05 to -0.03 ns), so a
# second round repairs what the first round's extraction shows and routes again only if it edits.
# A buffer that repair adds has no parasitics on its nets until the round's extraction, so a repair
# can leave a weak buffer on a long routed wire (r19: a buf_1 on 0.129 pF, setup -0.539 ns after the
# second round). The third round therefore edits no clock and adds no buffer for setup: it only
# sizes cells and swaps pins on the second round's extraction, whose wires all carry parasitics,
# repairs hold, and routes again only if it edits.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_input [dict get {1 route 2 eco_1 3 eco_2} $eco_round]
set eco_output [dict get {1 eco_1 2 eco_2 3 final} $eco_round]
set closing [expr {$eco_round == 3}]
set tag eco_$eco_round
read_stage $eco_input
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]
source flow/clock_balance.tcl
source flow/sram_pins.tcl

# each corner's extraction of the stage before
read_spef -corner slow $flow_out/${eco_input}_slow.spef
read_spef -corner fast $flow_out/${eco_input}_fast.spef
report_figures ${tag}_before
report_checks -corner slow -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end > $flow_out/${tag}_paths_before.rpt
report_checks -corner fast -path_delay min -group_path_count 30 -endpoint_path_count 1 -format end >> $flow_out/${tag}_paths_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_out/${tag}_electrical_before.rpt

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

# leaves across an SRAM
# The tree builder clusters registers without regard to the SRAMs, and a leaf whose registers lie on
# both sides of the SRAM stack drives a routed wire round it (r13: clkbuf_4_14__f_clock_gated_2_out_regs,
# 0.186 pF, 0.86 ns). A leaf with a clock pin over 0.15 ns at slow is split at the widest gap
# between its registers, along their longer extent, and a twin on the same input net takes the group
# farther from it, at that group's centre.
foreach entry [expr {$closing ? {} : [tree_buffers]}] {
  lassign $entry leaf output
  if {[$output getNonDefaultRule] ne "NULL"} {
    continue
  }
  set loads {}
  set slow_pin 0
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[tree_cell [$iterm getInst]] || [[[$iterm getInst] getMaster] isBlock]} {
      set loads {}
      break
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $iterm $x $y]
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin slew_max] > 0.15} {
      set slow_pin 1
    }
  }
  if {!$slow_pin || [llength $loads] < 2} {
    continue
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set gap 0
  set cut 1
  for {set i 1} {$i < [llength $loads]} {incr i} {
    set step [expr {[lindex $loads $i $axis] - [lindex $loads [expr {$i - 1}] $axis]}]
    if {$step > $gap} {
      set gap $step
      set cut $i
    }
  }
  set low [lrange $loads 0 [expr {$cut - 1}]]
  set high [lrange $loads $cut end]
  lassign [$leaf getLocation] leaf_x leaf_y
  set leaf_position [expr {$axis == 1 ? $leaf_x : $leaf_y}]
  set far [expr {abs([lindex $low 0 $axis] - $leaf_position) > abs([lindex $high end $axis] - $leaf_position) ? $low : $high}]
  set moved {}
  set x 0
  set y 0
  foreach load $far {
    lappend moved [lindex $load 0]
    incr x [lindex $load 1]
    incr y [lindex $load 2]
  }
  set count [llength $far]
  clock_buffer [$leaf getName]_twin [[$leaf findITerm A] getNet] $moved [microns [expr {$x / $count}]] \
    [microns [expr {$y / $count}]] [[$leaf getMaster] getName]
  puts "eco: [$leaf getName] split, [llength $moved] of [llength $loads] registers to [$leaf getName]_twin"
}

# fanout over the library's limit
# a twin of the first round adds a load to its leaf's driver (r13: two drivers of the factor SRAM's
# gated tree at 9), so the second round splits any tree buffer over eight loads as the tree stage does
if {$eco_round == 2} {
  split_fanout 8
}

# weak clock drivers
# A tree buffer whose edge is over 0.15 ns at slow goes up in size, to buf_16 at most, before the
# tree is balanced: in r13 a leaf sized down to a buf_8 on placement estimates drove 0.186 pF of
# routed wire with a 0.194 ns edge, 0.86 ns late, and trimming its branch for it made the rest of the
# branch 0.7 ns early.
foreach inst [$block getInsts] {
  if {$closing || ![regexp {^(clock_|clkbuf_)} [$inst getName]]} {
    continue
  }
  set slew [get_property [get_pins [$inst getName]/X] slew_max]
  set master [[$inst getMaster] getName]
  while {$slew > 0.15 && [dict exists {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16} $master]} {
    set master [dict get {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16} $master]
    $inst swapMaster [[ord::get_db] findMaster $master]
    puts "eco: [$inst getName] at [format %.3f $slew] ns becomes a [string range $master 7 end]"
    set slew [get_property [get_pins [$inst getName]/X] slew_max]
  }
}

# clock balance
# The tree stage balanced the leaves on placement estimates. Here late branches lose pad buffers, to
# 0.15 ns under the 2.7 ns limit, and only leaves more than 0.35 ns ahead of the latest one get pads,
# which holds the skew to about 0.45 ns against the limit of 0.6 ns. An edit of the tree leaves its
# nets without parasitics until the round's extraction, so the second round balances what the first
# one's wires show.
set clock_limit 2.55
if {!$closing} {
  trim_branches $clock_limit [expr {$clock_limit - 0.45}]
  balance_leaves {} $clock_limit 0 0.35
}

# SRAM clocks
# The SRAMs' clocks are set on the first round's extraction, once the leaves have settled: each waits
# for its earliest register, but no later than 0.5 ns ahead of the latest sink (r13's first round:
# the snapshot buffer's SRAM at 1.735 ns against 2.451 ns)
if {$eco_round == 2} {
  set latest 0.0
  dict for {pin arrival} [sink_arrivals] {
    set latest [expr {max($latest, $arrival)}]
  }
  balance_srams [expr {max($clock_limit - 0.35, $latest - 0.5)}]
}

# SRAM inputs near their limit
# A pin whose slow edge is over 0.5 ns, against its own limit of 0.595 ns, gets a buf_4 in its pin
# mouth, so that the long wire ends at a cell input.
# the second round's buffers take names of their own, since the first round's stay in the database
set buffered 0
set sram_prefix [expr {$eco_round == 1 ? "eco_sram_in" : "eco_${eco_round}_sram_in"}]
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
      place_buffer ${sram_prefix}_[incr buffered] $net [list $iterm] [microns $x] [sram_edge $sram] sg13g2_buf_4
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
if {$closing} {
  repair_timing -setup -setup_margin 0.05 -max_passes 20 -repair_tns 100 -skip_buffering \
    -skip_buffer_removal -skip_gate_cloning
} else {
  repair_design
  repair_timing -setup -setup_margin 0.05 -repair_tns 0 -max_passes 20
}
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
if {[dict size $edits] == 0} {
  # nothing changed, so the database stays as routed, with its fill put back
  global_route -end_incremental
  place_fill
} else {
  global_route -end_incremental -congestion_report_file $flow_out/${tag}_congestion.rpt
  write_stage ${tag}_placed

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
    route_with_retries $::flow_out/${::tag}_drc.rpt
  }
  route_changed

  # antennas on the new wires, diodes for up to three rounds
  for {set round 1} {1} {incr round} {
    set violations [check_antennas -report_file $flow_out/${tag}_antenna_$round.rpt]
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
    write_stage ${tag}_open
    error "open nets after the eco route"
  }
  place_fill
}

write_stage $eco_output
write_def $flow_out/$eco_output.def
write_sdc -no_timestamp $flow_out/$eco_output.sdc

# each corner's extraction
extract_corners $eco_output
report_figures $tag
report_checks -corner slow -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end > $flow_out/${tag}_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 30 -endpoint_path_count 1 -format end >> $flow_out/${tag}_paths.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $flow_out/${tag}_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_out/${tag}_electrical.rpt
