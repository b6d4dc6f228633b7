read_db $::env(CHECK_ODB)
foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
# drivers and loads as in the constraints
# no clock is defined, since a clock's own activity would override the simulated one on every clock
# pin, gated or not
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
foreach port [all_outputs] {
  if {[string match rpt_* [get_full_name $port]]} {
    set_load 0.020 $port
  }
}

if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

read_saif -scope $::env(CHECK_SCOPE) $::env(CHECK_SAIF)
report_activity_annotation

# cell outputs whose activity comes from the simulation, not from propagation
set drivers 0
set simulated 0
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
  incr drivers
  if {[lindex [get_property $pin activity] 2] eq "saif"} {
    incr simulated
  }
}
puts "DRIVERS $drivers $simulated"

report_power -digits 6
