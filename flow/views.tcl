set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_macros {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}
set flow_out $::env(FLOW_OUT)
set views $flow_out/views
file mkdir $views

# one corner a session
# with several corners loaded, the fast model takes the slow clock-to-output
set corner $::env(VIEW_CORNER)
set cell_corner [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $sram_macros {
  read_liberty $sram_views/lib/${macro}_$sram_corner.lib
}
read_db $flow_out/final.odb

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/bethel_doa_$corner.spef
read_spef $views/bethel_doa_$corner.spef

# constraints
# the model takes no driver on the clock ports and no derates, since the chip's own
# clock tree and derates are applied where the model is used
set clock_ports {ck_core ck_ring}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  global clock_ports
  set ports [lindex $args end]
  set data_ports {}
  foreach port $ports {
    if {[lsearch -exact $clock_ports [get_full_name $port]] < 0} {
      lappend data_ports $port
    }
  }
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $data_ports
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_timing_derate
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_timing_model -library_name bethel_doa_$corner -cell_name bethel_doa $views/bethel_doa_$corner.lib

# corner-free views, once
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $views/bethel_doa.lef
  write_verilog $views/bethel_doa.v
  file copy -force $flow_out/final.sdc $views/bethel_doa.sdc
}
