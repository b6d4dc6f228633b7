source flow/kit.tcl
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

# parasitics of the corner
source flow/extract.tcl
extract_nominal $views/bethel_doa_nominal_$corner.spef
scale_spef $views/bethel_doa_nominal_$corner.spef $views/bethel_doa_$corner.spef $corner
file delete $views/bethel_doa_nominal_$corner.spef

# constraints
set ::clock_tree_built 1
read_sdc constraints/func.sdc
# derates are applied again where the model is used
unset_timing_derate

# port drivers and loads
# the model takes neither the drivers' delays nor the output loads, because both are applied again
# where the model is placed, but keeps each driver's slew, which sets the delay of the first cell
set_load 0 [all_outputs]
# a load set after the parasitics is timed wrongly, so they are read last
read_spef $views/bethel_doa_$corner.spef
set input_slews {}
foreach port [all_inputs] {
  foreach min_max {min max} {
    foreach edge {rise fall} {
      lappend input_slews $port $min_max $edge [get_property $port slew_${min_max}_$edge]
    }
  }
}
# opensta has no unset_driving_cell, and a driver without a cell falls back to set_input_transition
foreach port [all_inputs] {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall min_max
}
foreach {port min_max edge slew} $input_slews {
  set_input_transition -$min_max -$edge $slew $port
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_timing_model -library_name bethel_doa_$corner -cell_name bethel_doa $views/bethel_doa_$corner.lib

# corner-free views, once
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $views/bethel_doa.lef
  # the abstract's pins get the antenna figures of the cells and wires behind them
  source flow/pin_antenna.tcl
  set cell_lefs [list $platform/lef/sg13g2_stdcell.lef]
  foreach macro $sram_macros {
    lappend cell_lefs $sram_views/lef/$macro.lef
  }
  add_pin_antennas $views/bethel_doa.lef $cell_lefs
  write_verilog $views/bethel_doa.v
}
