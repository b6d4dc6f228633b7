# closing ECO on the routed database
# The ECO stage repairs on nominal parasitics, so its last misses show only with each corner's own
# extraction (design review W13). This stage reads the ECO stage's database as eco.odb in its own
# FLOW_OUT, extracts each corner as sign-off does, repairs what that shows, routes every net again
# on its guides and writes final.odb there.
source flow/load.tcl
source flow/figures.tcl
source flow/extract.tcl
read_stage eco
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]

# corner parasitics
extract_corners eco
report_figures closing_before
report_checks -corner slow -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end > $flow_out/closing_paths_before.rpt
report_checks -corner fast -path_delay min -group_path_count 30 -endpoint_path_count 1 -format end >> $flow_out/closing_paths_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_out/closing_electrical_before.rpt

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# SRAM input pins near their slew limit
# The SRAM Liberty allows 0.5952 ns at its inputs and its tables end there. A pin whose slow slew is
# over 0.5 ns gets a buf_4 in its pin mouth, so that the long wire ends at a cell input and the pin
# sees a short one.
source flow/sram_pins.tcl
set sram_pin_slew 0.5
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
    if {$slew > $sram_pin_slew} {
      lassign [$iterm getAvgXY] found x y
      place_buffer closing_sram_in_[incr buffered] $net [list $iterm] [ord::dbu_to_microns $x] [sram_edge $sram] sg13g2_buf_4
      puts "closing: [$sram getName]/[[$iterm getMTerm] getName] at [format %.3f $slew] ns buffered"
    }
  }
}

# clock leaves with a long wire
# Sign-off holds clock pins to 150 ps at typical, and the flow times slow and fast only. In r09 the
# slow slew of such a pin was 1.2 times the typical one (0.352 ns against 290.8 ps), so a leaf with
# a register clock pin over 0.15 ns at slow gets a twin on the same input net, which takes the
# farther half of its loads and stands at their centre.
source flow/clock_balance.tcl
set leaf_slew 0.15
set twins 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew <= $leaf_slew} {
    continue
  }
  set leaf [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$leaf eq "NULL"} {
    continue
  }
  set leaf_inst [$leaf getInst]
  if {[info exists split([$leaf_inst getName])]} {
    continue
  }
  if {[$leaf_inst findITerm A] eq "NULL"} {
    puts "closing: [get_full_name $pin] at [format %.3f $slew] ns, its driver [$leaf_inst getName] is no buffer"
    continue
  }
  set split([$leaf_inst getName]) $slew
  lassign [$leaf_inst getLocation] leaf_x leaf_y
  set loads {}
  foreach iterm [[$leaf getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}] $x $y]
    }
  }
  set far [lrange [lsort -integer -decreasing -index 1 $loads] 0 [expr {[llength $loads] / 2 - 1}]]
  if {[llength $far] == 0} {
    puts "closing: [get_full_name $pin] at [format %.3f $slew] ns, its leaf [$leaf_inst getName] has one load"
    continue
  }
  set moved {}
  set x 0
  set y 0
  foreach entry $far {
    lappend moved [lindex $entry 0]
    set x [expr {$x + [lindex $entry 2]}]
    set y [expr {$y + [lindex $entry 3]}]
  }
  set input [[$leaf_inst findITerm A] getNet]
  clock_buffer closing_leaf_[incr twins] $input $moved [microns [expr {$x / [llength $far]}]] \
    [microns [expr {$y / [llength $far]}]] [[$leaf_inst getMaster] getName]
  puts "closing: [$leaf_inst getName] at [format %.3f $slew] ns, [llength $moved] of [llength $loads] loads to closing_leaf_$twins"
}

# setup and hold
# with each corner's own parasitics the flow's slack is sign-off's before the edits; the margins
# cover the routing that follows them
set tree_cells [get_cells -quiet {clock_* clkbuf_* clkload* closing_leaf_*}]
set tree_nets [get_nets -quiet {clock_* clknet_* closing_leaf_* ck_core ck_ring}]
set_dont_touch $tree_cells
set_dont_touch $tree_nets
repair_timing -setup -setup_margin 0.1 -repair_tns 0 -max_passes 20
repair_timing -hold -hold_margin 0.05
unset_dont_touch $tree_cells
unset_dont_touch $tree_nets

# legalization
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    lappend unchanged $inst
  }
}
legalize_edits $unchanged
global_route -end_incremental -congestion_report_file $flow_out/closing_congestion.rpt
write_stage closing_placed

# antennas, routing of every net on its guides, fill and the ECO stage's reports on nominal parasitics
source flow/eco_route.tcl

# figures on each corner's parasitics
extract_corners final
report_figures closing
report_checks -corner slow -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end > $flow_out/closing_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 30 -endpoint_path_count 1 -format end >> $flow_out/closing_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_out/closing_electrical.rpt
