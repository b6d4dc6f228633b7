read_db $::env(CHECK_ODB)
foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
# insertion and skew are properties of the tree, so they are measured without the sign-off derates
unset_timing_derate

if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

set clock $::env(CHECK_CLOCK)

# sinks: register and SRAM clock pins, clock gates left out
foreach pin [all_registers -clock $clock -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match *lgcp* $cell]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  puts "SINK [get_full_name $pin] $cell $arrival"
}
foreach pin [get_pins */CLK] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match RM_IHPSG13* $cell]} {
    puts "SINK [get_full_name $pin] $cell [get_property $pin arrival_max_rise]"
  }
}

# buffers and gates between the port and the sinks
set block [ord::get_db_block]
set seen {}
set pending [list [[$block findBTerm $clock] getNet]]
set buffers 0
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {![regexp {_(buf|inv|lgcp|slgcp)_} $name] || [dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    incr buffers
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
puts "TREE $buffers"
