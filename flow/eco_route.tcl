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
# a pin beside new cells can lose its access points (DRT-1231) while its net keeps its old wires, so
# the nets of the pins that the router names lose their wires too and the route runs again;
# ECO_ACCESS_LOG names the log of an earlier attempt whose pins are cleared first
proc clear_access {text} {
  set cleared 0
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    set split [string last / $pin]
    set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$split - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
}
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
if {[info exists ::env(ECO_ACCESS_LOG)]} {
  set file [open $::env(ECO_ACCESS_LOG)]
  puts "eco: [clear_access [read $file]] nets cleared from $::env(ECO_ACCESS_LOG)"
  close $file
}
proc route_with_retries {} {
  global flow_out
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $flow_out/eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set cleared [clear_access $output]
    if {$attempt == 3 || $cleared == 0} {
      error $message
    }
    puts "eco: detailed route attempt $attempt stopped, $cleared nets cleared"
  }
}
route_with_retries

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
  route_with_retries
}
check_antennas -report_file $flow_out/eco_antenna.rpt
if {[report_unrouted] > 0} {
  write_stage eco_open
  error "open nets after the eco route"
}

# fill
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
check_placement -verbose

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
