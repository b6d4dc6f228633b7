source flow/load.tcl
source flow/figures.tcl
read_stage route
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]

# extracted parasitics
read_spef -corner slow $flow_out/route.spef
read_spef -corner fast $flow_out/route.spef
report_figures eco_before
report_checks -corner slow -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end > $flow_out/eco_paths_before.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $flow_out/eco_paths_before.rpt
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
  dict set before [$inst getName] [cell_state $inst]
}

remove_fillers
global_route -start_incremental

# clock balance
# late branches lose pad buffers and early leaves get them on their own input nets; nets with the
# trunk rule stay as routed, since the incremental router left three of them open in an earlier round
# the limit is 0.15 ns under the 2.7 ns target, the growth from here to sign-off in r08
source flow/clock_balance.tcl
set clock_limit 2.55

# displaced pads
# a leaf pad goes in beside its leaf buffer, but where the rows there are full, legalization put it
# up to 90 um away, and its wire back to the leaf then ran round an SRAM: in r09 one such buf_2 drove
# 0.25 pF and its leaf came 1.1 ns after the rest of its tree. Every pad that stands more than 25 um
# from its load leaves the tree, before the leaves are balanced again.
proc remove_displaced_pads {distance} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_leaf_pad_* [$inst getName]]} {
      continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    lassign [$inst getLocation] x y
    lassign [[[lindex $loads 0] getInst] getLocation] load_x load_y
    set offset [microns [expr {abs($x - $load_x) + abs($y - $load_y)}]]
    if {$offset > $distance} {
      puts [format "displaced pad %s, %.0f um from %s" [$inst getName] $offset [[[lindex $loads 0] getInst] getName]]
      remove_clock_buffer $inst
      incr removed
    }
  }
  puts "eco: $removed displaced pads removed"
}
remove_displaced_pads 25.0

trim_branches $clock_limit
balance_leaves {} $clock_limit 1
# the SRAMs clock ahead of their registers, but no more than 0.5 ns ahead of the latest sink, so that
# the skew stays inside 0.6 ns
set latest 0.0
dict for {pin arrival} [sink_arrivals] {
  set latest [expr {max($latest, $arrival)}]
}
puts [format "eco: latest sink %.3f ns" $latest]
balance_srams [expr {max($clock_limit - 0.35, $latest - 0.5)}]
split_fanout 8

# repair
# to the tighter transition limit of the route stage; the tree stays as balanced, since a sized
# clock buffer would reroute nets with the trunk rule
set tree_cells [get_cells -quiet {clock_* clkbuf_* clkload*}]
set tree_nets [get_nets -quiet {clock_* clknet_* ck_core ck_ring}]
set_dont_touch $tree_cells
set_dont_touch $tree_nets
set_max_transition 0.75 [current_design]
repair_design
# the margins cover the difference to sign-off's extraction and derates: r08 ended here at -0.253 ns
# of setup and signed off at -0.353 ns, and its last hold miss of 3 ps passed the flow's 0.03 ns margin
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.06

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

# factor sram input
# antenna repair stopped with GRT-0183 on the net from a hold buffer north of the SRAM into A_DIN[10]
# on its south edge, so that buffer moves below the pin and both its nets lose wires and guides
set din [[$block findInst u_fit.u_factor_sram.u_macro] findITerm {A_DIN[10]}]
set driver [[[$din getNet] getFirstOutput] getInst]
set sram_box [[$block findInst u_fit.u_factor_sram.u_macro] getBBox]
puts "eco: A_DIN\[10\] driven by [$driver getName] ([[$driver getMaster] getName])"
if {![[$driver getMaster] isSequential] && [lindex [$driver getLocation] 1] > [$sram_box yMax]} {
  lassign [$din getAvgXY] found x y
  set sram_bottom [$sram_box yMin]
  $driver setLocation $x [expr {$sram_bottom - [ord::microns_to_dbu 7.56]}]
  $driver setPlacementStatus PLACED
  foreach iterm [$driver getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      $net clearGuides
    }
  }
}

# legalization
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq [lrange [cell_state $inst] 0 2]} {
    lappend unchanged $inst
  }
}
legalize_edits $unchanged
# new pads that legalization moved away from their loads leave again: an early leaf costs less than a detour
remove_displaced_pads 25.0

# wires of every net whose pins changed
# the detailed router keeps existing wires, so the changed nets lose theirs and are routed again;
# a cell that moved or changed size loses the wires of all its nets, any other cell only those of
# the pins that changed net, so that a register behind a new clock pad keeps its data wires
set nets {}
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
set changed 0
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
}
puts "eco: $changed nets to route again"
global_route -end_incremental -congestion_report_file $flow_out/eco_congestion.rpt
write_stage eco_placed

source flow/eco_route.tcl
