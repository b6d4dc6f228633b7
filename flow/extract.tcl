# extraction for each corner, as the sign-off timing reads the layout
# The kit's pattern rules give nominal parasitics. The slow corner takes maximum RC and the fast corner
# minimum RC, about 11% from nominal on this kit ('signoff help timing', corners and parasitics); the
# flow writes them as one extraction with the capacitance unit scaled by 1.12 and 0.88. Each cut
# layer's resistance is the kit technology LEF's RESISTANCE; the database's own values are put back
# after the extraction, so that the database written later is unchanged by it.
# Design review W13: with nominal extraction at both corners the flow read setup about 0.18 ns better
# than sign-off at slow.

# RESISTANCE of each cut layer in a technology LEF, as a dict
proc lef_cut_resistances {lef} {
  set file [open $lef]
  set layer ""
  set cut 0
  set values {}
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {[regexp {^LAYER\s+(\S+)$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {[regexp {^END\s+(\S+)$} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$cut && $layer ne "" && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set values $layer $ohms
    }
  }
  close $file
  if {[dict size $values] == 0} {
    error "extract: no cut resistance in $lef"
  }
  return $values
}

# nominal extraction into SPEF
proc extract_nominal {spef} {
  set lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
  set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  set tech [ord::get_db_tech]
  set saved {}
  dict for {layer_name ohms} [lef_cut_resistances $lef] {
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "extract: cut layer $layer_name of the kit's LEF is not in the database"
    }
    dict set saved $layer_name [$layer getResistance]
    $layer setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  dict for {layer_name ohms} $saved {
    [$tech findLayer $layer_name] setResistance $ohms
  }
}

# copy of a nominal SPEF for one corner
proc scale_spef {input_spef output_spef corner} {
  global corner_scale
  set scale [dict get $corner_scale $corner]
  set input [open $input_spef]
  set output [open $output_spef w]
  set scaled 0
  # the unit lines stand in the header, ahead of the name map
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+1\s+PF$} $line]} {
      set line "*C_UNIT $scale PF"
      set scaled 1
    }
    puts $output $line
    if {$scaled} {
      break
    }
  }
  fcopy $input $output
  close $input
  close $output
  if {!$scaled} {
    error "extract: no '*C_UNIT 1 PF' line in $input_spef"
  }
}

# NAME_slow.spef and NAME_fast.spef in FLOW_OUT, each read at its corner
proc extract_corners {name} {
  global flow_out
  set nominal $flow_out/${name}_nominal.spef
  extract_nominal $nominal
  foreach corner {slow fast} {
    scale_spef $nominal $flow_out/${name}_$corner.spef $corner
    read_spef -corner $corner $flow_out/${name}_$corner.spef
  }
  file delete $nominal
}
