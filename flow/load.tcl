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
  source $platform/setRC.tcl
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
