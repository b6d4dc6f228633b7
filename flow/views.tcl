source flow/kit.tcl
set views $flow_out/views
file mkdir $views

# one corner and one mode a session
# with several corners loaded, the fast model takes the slow clock-to-output; the func session of a
# corner extracts its parasitics, and the shift session reads them
set corner $::env(VIEW_CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set model_name [expr {$mode eq "func" ? "bethel_doa_$corner" : "bethel_doa_${mode}_$corner"}]
set cell_corner [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $sram_macros {
  read_liberty $sram_views/lib/${macro}_$sram_corner.lib
}
read_db $flow_out/final.odb

# parasitics of the corner
if {$mode eq "func"} {
  source flow/extract.tcl
  extract_nominal $views/bethel_doa_nominal_$corner.spef
  scale_spef $views/bethel_doa_nominal_$corner.spef $views/bethel_doa_$corner.spef $corner
  file delete $views/bethel_doa_nominal_$corner.spef
}

# constraints
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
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

write_timing_model -library_name $model_name -cell_name bethel_doa $views/$model_name.lib

# reset pins in func mode
# They are bounded by a maximum delay that ignores clock latency (constraints/bethel_doa.sdc), but a
# model's arc counts from its clock pin, so the arc of the model above is short by the macro's own
# clock latency (r19 before this: rst_core_n 2.27 ns optimistic at slow). Their arcs are taken from a
# second model written with ideal clocks, whose arcs hold the delay to the synchronizers and their
# recovery time alone.
proc liberty_pin {text pin} {
  set start [string first "pin(\"$pin\") \{" $text]
  if {$start < 0} {
    error "views: no pin $pin in the model"
  }
  set depth 0
  for {set i [string first "\{" $text $start]} {$i < [string length $text]} {incr i} {
    set c [string index $text $i]
    if {$c eq "\{"} {
      incr depth
    } elseif {$c eq "\}"} {
      incr depth -1
      if {$depth == 0} {
        return [list $start $i]
      }
    }
  }
  error "views: pin $pin is not closed in the model"
}
if {$mode eq "func"} {
  unset_propagated_clock [all_clocks]
  set ideal_file $views/${model_name}_ideal.lib
  write_timing_model -library_name $model_name -cell_name bethel_doa $ideal_file
  set channel [open $views/$model_name.lib]
  set model [read $channel]
  close $channel
  set channel [open $ideal_file]
  set ideal [read $channel]
  close $channel
  file delete $ideal_file
  foreach pin {rst_core_n rst_ring_n} {
    lassign [liberty_pin $ideal $pin] from to
    set block [string range $ideal $from $to]
    lassign [liberty_pin $model $pin] from to
    set model [string replace $model $from $to $block]
    puts "views: $pin arcs from the ideal-clock model"
  }
  set channel [open $views/$model_name.lib w]
  puts -nonewline $channel $model
  close $channel
  set_propagated_clock [all_clocks]
}

# corner-free views, once
if {$mode eq "func" && $corner eq "typical"} {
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
