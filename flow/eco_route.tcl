# antennas, detailed route and outputs of the eco stage
# run alone, it starts from the legalized and globally routed eco database
if {[[ord::get_db] getChip] eq "NULL"} {
  source flow/load.tcl
  source flow/figures.tcl
  read_stage eco_placed
  set ::clock_tree_built 1
  read_constraints
  set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5

}
set block [ord::get_db_block]

# antennas
# diodes only, since jumpers would rework routed nets; the nets that get one are routed again
# ECO_ANTENNAS=0 leaves them out: with the diodes, the detailed router stopped twice with DRT-1231 on a
# pin of an untouched cell on a rerouted net (_270983_/A1), and without them it ran on
if {[expr {[info exists ::env(ECO_ANTENNAS)] ? $::env(ECO_ANTENNAS) : 1}]} {
  repair_antennas sg13g2_antennanp -diode_only -iterations 1 -ratio_margin 20
  set diodes 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp" || [[[$inst findITerm A] getNet] getWire] eq "NULL"} {
      continue
    }
    incr diodes
    odb::dbWire_destroy [[[$inst findITerm A] getNet] getWire]
  }
  puts "eco: $diodes diodes"
}

# detailed route
# routed incrementally, r08 stopped three times with DRT-1231 on output pins of untouched clock
# buffers, whose access points the router had not computed; every net is therefore routed again on
# its guides from global routing
set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $rerouted nets to route on their guides"
route_with_retries $flow_out/eco_drc.rpt

# antennas on the routed wires
# r08's diodes from global-route guides left 10 nets over the ratio at sign-off (up to 668.8); the
# routed nets are checked and get diodes, and their nets are routed again, for up to two rounds
for {set round 1} {$round <= 2} {incr round} {
  set violations [check_antennas -report_file $flow_out/eco_antenna_$round.rpt]
  if {![string is integer -strict $violations]} {
    error "check_antennas gave no count: $violations"
  }
  puts "eco: antenna round $round, $violations nets over the ratio"
  if {$violations == 0} {
    break
  }
  repair_antennas sg13g2_antennanp -diode_only -iterations 1 -ratio_margin 20
  route_with_retries $flow_out/eco_drc.rpt
}
check_antennas -report_file $flow_out/eco_antenna.rpt
if {[report_unrouted] > 0} {
  write_stage eco_open
  error "open nets after the eco route"
}

# fill
place_fill

write_stage final
write_def $flow_out/final.def
write_sdc -no_timestamp $flow_out/final.sdc

# extracted timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_out/final.spef
read_spef -corner slow $flow_out/final.spef
read_spef -corner fast $flow_out/final.spef
report_figures final
report_checks -corner slow -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end > $flow_out/eco_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 30 -endpoint_path_count 1 -format end >> $flow_out/eco_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_out/eco_electrical.rpt
