source flow/kit.tcl
set corner $::env(INSERTION_CORNER)
set views $flow_out/views

# one corner a session
set cell_corner [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $sram_macros {
  read_liberty $sram_views/lib/${macro}_$sram_corner.lib
}
read_db $flow_out/final.odb

set ::clock_tree_built 1
read_sdc constraints/func.sdc
# the chip applies its own derates to these figures
unset_timing_derate

read_spef $views/bethel_doa_$corner.spef

# delays from the pin
# the driver of each clock pin gives its slew into the pin's wire but not its own delay, as in the Liberty models
foreach port [get_ports {ck_core ck_ring}] {
  foreach edge {rise fall} {
    set slew($edge) [get_property $port slew_max_$edge]
  }
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall min_max
  foreach edge {rise fall} {
    set_input_transition -$edge $slew($edge) $port
  }
}

# sinks: register and SRAM clock pins, clock gates left out
# the kit's SRAM models are registers to the timer, so all_registers holds their clock pins
set report [open $flow_out/clock_insertion_$corner.rpt w]
foreach clock {ck_core ck_ring} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend arrivals [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
    }
  }
  set sinks [expr {[llength $arrivals] / 2}]
  set sum 0.0
  foreach {early late} $arrivals {
    set sum [expr {$sum + ($early + $late) / 2}]
  }
  set line [format "INSERTION %s %s %d %.3f %.3f %.3f" $corner $clock $sinks \
    [tcl::mathfunc::min {*}$arrivals] [expr {$sum / $sinks}] [tcl::mathfunc::max {*}$arrivals]]
  puts $line
  puts $report $line
}
close $report
