# closing ECO on the routed database of record
# r09 signed off with setup -0.065 ns on 2 endpoints, hold -0.009 ns on 2 scan inputs, slew on six SRAM
# data pins and clock-pin slew on five registers behind one leaf buffer (runs/r09_sram_pins.rst). This
# stage works on a copy of final.odb and final.spef in its own FLOW_OUT and writes the same outputs as
# the ECO stage there; it is not part of the make chain until its result is signed off.
source flow/load.tcl
source flow/figures.tcl
read_stage final
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]
read_spef -corner slow $flow_out/final.spef
read_spef -corner fast $flow_out/final.spef
report_figures fix_before

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# SRAM data pins over their own slew limit
# each gets a buf_4 in its pin mouth, so that the long wire ends at a cell input, whose limit is the
# library's, and the pin sees a short wire
source flow/sram_pins.tcl
set data_pins {
  u_fit.u_factor_sram.u_macro A_DIN[4]
  u_fit.u_factor_sram.u_macro A_DIN[8]
  u_fit.u_factor_sram.u_macro A_DIN[13]
  u_fit.u_factor_sram.u_macro A_DIN[32]
  u_qr.u_factor.u_sram.u_macro A_DIN[33]
  u_qr.u_factor.u_sram.u_macro A_DIN[34]
}
set index 0
foreach {sram_name pin_name} $data_pins {
  set sram [$block findInst $sram_name]
  set iterm [$sram findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  sram_buffer eco_sram_in_[incr index] [$iterm getNet] [list $iterm] [ord::dbu_to_microns $x] [sram_edge $sram] sg13g2_buf_4
}

# clock leaf with a long wire
# clkbuf_4_2__f_clock_gated_2_out_regs drives seven registers over 0.27 pF, and five of them saw
# 290.8 ps at typical; the four loads farthest from it move to a twin at their centre, on the same
# input net
source flow/clock_balance.tcl
set leaf [$block findInst clkbuf_4_2__f_clock_gated_2_out_regs]
lassign [$leaf getLocation] leaf_x leaf_y
set loads {}
foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $iterm [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}] $x $y]
  }
}
set far [lrange [lsort -integer -decreasing -index 1 $loads] 0 3]
set moved {}
set x 0
set y 0
foreach entry $far {
  lappend moved [lindex $entry 0]
  set x [expr {$x + [lindex $entry 2]}]
  set y [expr {$y + [lindex $entry 3]}]
}
clock_buffer clkbuf_fix_leaf [[$leaf findITerm A] getNet] $moved [microns [expr {$x / 4}]] [microns [expr {$y / 4}]]
puts "fix: [llength $loads] loads on [$leaf getName], [llength $moved] moved to clkbuf_fix_leaf"

# setup and hold
# the margins are sign-off's distance from the flow's own figures in r09: the ECO stage ended at
# +0.111 ns of setup, and sign-off read -0.065 ns
set tree_cells [get_cells -quiet {clock_* clkbuf_* clkload*}]
set tree_nets [get_nets -quiet {clock_* clknet_* ck_core ck_ring}]
set_dont_touch $tree_cells
set_dont_touch $tree_nets
repair_timing -setup -setup_margin 0.2 -repair_tns 0 -max_passes 20
repair_timing -hold -hold_margin 0.08
unset_dont_touch $tree_cells
unset_dont_touch $tree_nets

# legalization of new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $flow_out/fix_congestion.rpt
write_stage eco_placed

# antennas, routing of every net on its guides, fill, extraction and reports, as in the ECO stage
source flow/eco_route.tcl
