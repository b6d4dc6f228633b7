source flow/kit.tcl
source flow/edit.tcl

# libraries
# the PDK's SRAM Liberty has no -40 C view, so the fast corner takes its -55 C one
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $sram_macros {
  read_liberty -corner slow $sram_views/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_views/lib/${macro}_fast_1p32V_m55C.lib
}

proc read_stage {name} {
  global platform sram_views sram_macros flow_out
  if {$name eq ""} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro $sram_macros {
      read_lef $sram_views/lef/$macro.lef
    }
    read_verilog $flow_out/synth.v
    link_design bethel_doa
  } else {
    read_db $flow_out/$name.odb
  }
  corner_rc
}

# wire parasitics of each corner
# The placement and global-route estimates take the platform's layer and wire figures with each
# corner's capacitance scaled as sign-off scales its extraction, so that repair before routing sees
# the slow corner's wires as sign-off does.
proc corner_rc {} {
  global platform corner_scale wire_rc
  source $platform/setRC.tcl
  set file [open $platform/setRC.tcl]
  set lines [split [read $file] "\n"]
  close $file
  set layers 0
  foreach line $lines {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$} $line -> layer ohms farads]} {
      dict set wire_rc $layer [list $ohms $farads]
      incr layers
    } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)$} $line -> kind ohms farads]} {
      dict set wire_rc $kind [list $ohms $farads]
    }
  }
  if {$layers != 5 || ![dict exists $wire_rc signal] || ![dict exists $wire_rc clock]} {
    error "load: unexpected wire figures in $platform/setRC.tcl"
  }
  foreach corner {slow fast} {
    set scale [dict get $corner_scale $corner]
    dict for {name figures} $wire_rc {
      lassign $figures ohms farads
      set farads [expr {$farads * $scale}]
      if {$name in {signal clock}} {
        set_wire_rc -corner $corner -$name -resistance $ohms -capacitance $farads
      } else {
        set_layer_rc -corner $corner -layer $name -resistance $ohms -capacitance $farads
      }
    }
  }
}

# the platform's nominal figures at every corner
proc nominal_rc {} {
  global platform
  source $platform/setRC.tcl
}

# clock wire estimates from the mean of the given layers, each corner scaled
proc clock_wire_rc {layers} {
  global corner_scale wire_rc
  set ohms 0.0
  set farads 0.0
  foreach layer $layers {
    lassign [dict get $wire_rc $layer] layer_ohms layer_farads
    set ohms [expr {$ohms + $layer_ohms / [llength $layers]}]
    set farads [expr {$farads + $layer_farads / [llength $layers]}]
  }
  foreach corner {slow fast} {
    set_wire_rc -corner $corner -clock -resistance $ohms -capacitance [expr {$farads * [dict get $corner_scale $corner]}]
  }
}

proc write_stage {name} {
  global flow_out
  write_db $flow_out/$name.odb
}

proc read_constraints {} {
  read_sdc constraints/func.sdc
  # scan_en stays free in the flow, so that shift paths get setup and hold repair at the func period
  unset_case_analysis [get_ports scan_en]
  # scan_en is static in every signed-off mode, so its own fanout is not timed
  set_false_path -from [get_ports scan_en]
}

# scan twins of the flops that synthesis maps to
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
