source flow/load.tcl
source flow/figures.tcl
read_stage final
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_thread_count 6
set block [ord::get_db_block]

# extracted parasitics
# the views' SPEF when it is there, else a fresh extraction of the routed database
define_process_corner -ext_model_index 0 X
set views $flow_out/views
if {[file exists $views/bethel_doa_slow.spef] && [file exists $views/bethel_doa_fast.spef]} {
  read_spef -corner slow $views/bethel_doa_slow.spef
  read_spef -corner fast $views/bethel_doa_fast.spef
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $flow_out/eco_before.spef
  read_spef -corner slow $flow_out/eco_before.spef
  read_spef -corner fast $flow_out/eco_before.spef
}
report_figures eco_before

# cells as routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# repair
# only new and resized cells move: every other cell is locked around legalization
remove_fillers
global_route -start_incremental

# clock balance
# the branches and SRAM clock pins are padded again on extracted parasitics, up to 2.8 ns with the
# 5% derate, which is the insertion limit of 2.7 ns without it
source flow/clock_balance.tcl
balance_branches {} 2.8
balance_srams

repair_design
repair_timing -setup -setup_margin 0.02
repair_timing -hold -hold_margin 0.03
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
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

# wires of every net whose pins changed
# the detailed router keeps existing wires, so the changed nets lose theirs and are routed again
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr changed
    }
  }
}
puts "eco: $changed nets to route again"
global_route -end_incremental -congestion_report_file $flow_out/eco_congestion.rpt

# antennas and detailed route
repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
detailed_route -output_drc $flow_out/eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $flow_out/eco_antenna.rpt

# fill
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
check_placement -verbose

write_stage eco
write_def $flow_out/eco.def
write_sdc -no_timestamp $flow_out/eco.sdc

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_out/eco.spef
read_spef -corner slow $flow_out/eco.spef
read_spef -corner fast $flow_out/eco.spef
report_figures eco
