foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
if {$::env(CHECK_VIEW) eq "model"} {
  read_liberty $::env(CHECK_MODEL)
  read_verilog $::env(CHECK_NETLIST)
  link_design $::env(CHECK_TOP)_model_top
} else {
  read_verilog $::env(CHECK_NETLIST)
  link_design $::env(CHECK_TOP)
}

# the port budgets count from the clock pins in both views, since the model has no registers to
# take a mean arrival from
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
# both views are compared without derates: an integrator derates the model again
unset_timing_derate

if {$::env(CHECK_VIEW) eq "flat"} {
  if {$::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
  } else {
    puts "NOTE no parasitics: wires are ideal"
  }
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[lsearch -exact $clock_ports $name] >= 0} {
    continue
  }
  puts "PORT $name [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]"
}
