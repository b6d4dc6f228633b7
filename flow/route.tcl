source flow/load.tcl
source flow/figures.tcl
source flow/extract.tcl
read_stage cts
set ::clock_tree_built 1
read_constraints

# layers
# signals stay on Metal2 to Metal5, since TopMetal1 carries the supply pins, and clocks keep off
# the resistive Metal2
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
# crowding Metal2 slows the detailed router most, so it gets the largest reduction
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# global route
# no -allow_congestion: an overflow stops the stage with the congestion report written
global_route -congestion_iterations 50 -congestion_report_file $flow_out/congestion.rpt -verbose
write_stage groute

# timing at global route
estimate_parasitics -global_routing
report_figures groute

# repair with global-route parasitics
# setup repair here is limited to the worst endpoint of each group, since a full pass over every
# violating endpoint made no progress within eight minutes at this size
global_route -start_incremental
# the library's transition limits allow size-1 drivers on 0.25 pF routed nets with 1.5 ns edges,
# which cost up to 2 ns on the fit's select paths, so repair works to a tighter limit
set_max_transition 0.75 [current_design]
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 0 -max_passes 20
repair_timing -hold -hold_margin 0.03
move_hold_buffers
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $flow_out/congestion_repair.rpt
estimate_parasitics -global_routing
report_figures repaired

# antennas
# an earlier run stopped here with GRT-0183 (heap underflow) on a hold buffer's net into an SRAM pin;
# the stage then goes on without diodes and the routed design is checked again after detailed routing
if {[catch {repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20} message]} {
  puts "antenna repair stopped: $message"
}
write_stage antennas

# detailed route
detailed_route -output_drc $flow_out/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $flow_out/antenna.rpt
write_stage routed
if {[report_unrouted] > 0} {
  error "open nets after detailed routing"
}

# fill
place_fill

write_stage route
write_sdc -no_timestamp $flow_out/route.sdc

# timing on each corner's extraction
extract_corners route
report_figures route
report_checks -corner slow -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end > $flow_out/route_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 30 -endpoint_path_count 1 -format end >> $flow_out/route_paths.rpt
