# clocks
# ck_core runs at the tester's 25 MHz in shift mode
if {$bethel_mode eq "shift"} {
  set core_period 40.0
} else {
  set core_period 6.944
}
set ring_period 40.0

create_clock -name ck_core -period $core_period [get_ports ck_core]
create_clock -name ck_ring -period $ring_period [get_ports ck_ring]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# mode
set scan_value [expr {$bethel_mode eq "shift" ? 1 : 0}]
# scan_mode is static in each mode: low in func, high in shift, where it hands the resets to the tester
set_case_analysis $scan_value [get_ports scan_mode]
# scan_en is static in each mode: low in func, high in shift, where every flop takes its scan input
set_case_analysis $scan_value [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {rpt_data[*] rpt_valid}]

# port budgets
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival ck_core]
set ring_clock [at_mean_arrival ck_ring]

if {$bethel_mode eq "shift"} {
  set stream_budget [expr {$core_period / 2}]
  set ring_budget [expr {$ring_period / 2}]
  set report_budget [expr {$core_period / 2}]
} else {
  set stream_budget 3.5
  set ring_budget 20.0
  set report_budget 3.8
}

# stream
# a minimum of -0.1 ns leaves each side of an abutted hop 0.1 ns for the skew between neighbours
set stream_inputs [get_ports {strm_in_data[*] strm_in_valid strm_in_sop}]
set stream_outputs [get_ports {strm_out_data[*] strm_out_valid strm_out_sop}]
set_input_delay {*}$core_clock -max $stream_budget $stream_inputs
set_input_delay {*}$core_clock -min -0.1 $stream_inputs
set_output_delay {*}$core_clock -max $stream_budget $stream_outputs
set_output_delay {*}$core_clock -min -0.1 $stream_outputs

# ring
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_input_delay {*}$ring_clock -max $ring_budget $ring_inputs
set_input_delay {*}$ring_clock -min -0.1 $ring_inputs
set_output_delay {*}$ring_clock -max $ring_budget $ring_outputs
set_output_delay {*}$ring_clock -min -0.1 $ring_outputs

# report
set_input_delay {*}$core_clock -max $report_budget [get_ports rpt_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports rpt_ready]
set_output_delay {*}$core_clock -max $report_budget [get_ports {rpt_data[*] rpt_valid}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {rpt_data[*] rpt_valid}]

# scan
# chains 0 to 6 shift on ck_core and chain 7 on ck_ring
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set core_half [expr {$core_period / 2}]
set ring_half [expr {$ring_period / 2}]
set_input_delay {*}$core_clock -max $core_half $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max $core_half $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$ring_clock -max $ring_half [get_ports {scan_in[7]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_clock -max $ring_half [get_ports {scan_out[7]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[7]}]

# scan_en and scan_mode also reach ck_ring flops, where the ck_core to ck_ring bound below covers them
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_clock -max $core_half $scan_controls
set_input_delay {*}$core_clock -min 0.0 $scan_controls

# resets
if {$bethel_mode eq "shift"} {
  set_input_delay {*}$core_clock -max $core_half [get_ports rst_core_n]
  set_input_delay {*}$core_clock -min 0.0 [get_ports rst_core_n]
  set_input_delay {*}$ring_clock -max $ring_half [get_ports rst_ring_n]
  set_input_delay {*}$ring_clock -min 0.0 [get_ports rst_ring_n]
} else {
  # rst_core_n and rst_ring_n are asynchronous and reach only their two-stage synchronizers, whose
  # release is timed inside each domain, so the pins are only bounded to one ck_core period
  set_max_delay 6.944 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
  # an asynchronous reset pin has no removal check against either clock
  set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]
}

# crossings
# ck_core and ck_ring are asynchronous. Every crossing is a synchronized request or acknowledge, or
# data held for two capture cycles behind one, so each path is bounded to one ck_core period
set_max_delay 6.944 -ignore_clock_latency -from [get_clocks ck_core] -to [get_clocks ck_ring]
# held data and synchronizer inputs between asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks ck_core] -to [get_clocks ck_ring]
# the same bound for the ring to core direction: table requests, addresses and data, status acknowledge
set_max_delay 6.944 -ignore_clock_latency -from [get_clocks ck_ring] -to [get_clocks ck_core]
# held data and synchronizer inputs between asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks ck_ring] -to [get_clocks ck_core]
