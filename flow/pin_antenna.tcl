# antenna figures of the macro's signal pins, for the abstract LEF
#
# write_abstract_lef writes no antenna figures, so a chip router that checks antennas would see no gate
# behind an input pin and no diffusion behind an output pin. Each signal pin gets the figures that the
# kit's own LEFs give their pins (LEF/DEF Reference, antenna statements of a macro pin):
#   ANTENNAPARTIALMETALAREA  the pin net's wire area inside the macro, a line for each routing layer
#   ANTENNADIFFAREA          diffusion on the net: the driver's output and any antenna diode
#   ANTENNAGATEAREA          gate area on the net, under ANTENNAMODEL OXIDE1
# Gate and diffusion areas are the kit's figures for each cell pin, summed over the net's cell pins.

# a figure of a nested dictionary, 0 where it has none
proc antenna_figure {table args} {
  if {[dict exists $table {*}$args]} {
    return [dict get $table {*}$args]
  }
  return 0.0
}

# gate and diffusion area of each MACRO/PIN in the given LEF files
proc read_pin_antennas {files} {
  set table [dict create]
  foreach file $files {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set macro ""
    set pin ""
    foreach line [split $text "\n"] {
      set words [regexp -all -inline {\S+} $line]
      switch -- [lindex $words 0] {
        MACRO { set macro [lindex $words 1]; set pin "" }
        PIN { set pin [lindex $words 1] }
        ANTENNAGATEAREA - ANTENNADIFFAREA {
          if {$macro eq "" || $pin eq ""} {
            error "antenna figure outside a macro pin in $file: $line"
          }
          set key [expr {[lindex $words 0] eq "ANTENNAGATEAREA" ? "gate" : "diff"}]
          set value [lindex $words 1]
          if {![string is double -strict $value]} {
            error "unparsed antenna figure in $file: $line"
          }
          # a pin with a figure for each layer keeps the largest
          dict set table $macro/$pin $key [expr {max([antenna_figure $table $macro/$pin $key], $value)}]
        }
      }
    }
  }
  return $table
}

# wire area of a net on each routing layer, in um2, from its routed shapes
proc net_metal_areas {net} {
  set areas [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $areas
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      set area [expr {double([$shape getDX]) * [$shape getDY] / ($dbu * $dbu)}]
      dict set areas $layer [expr {[antenna_figure $areas $layer] + $area}]
    }
  }
  return $areas
}

# the antenna lines of every signal pin of the block, by pin name
proc pin_antenna_lines {cell_lefs} {
  set figures [read_pin_antennas $cell_lefs]
  set block [ord::get_db_block]
  set lines [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$bterm getNet]
    set gate 0.0
    set diff 0.0
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      set key [[$mterm getMaster] getName]/[$mterm getName]
      set gate [expr {$gate + [antenna_figure $figures $key gate]}]
      set diff [expr {$diff + [antenna_figure $figures $key diff]}]
    }
    set text {}
    set areas [net_metal_areas $net]
    foreach layer [lsort [dict keys $areas]] {
      lappend text [format "    ANTENNAPARTIALMETALAREA %.4f LAYER %s ;" [dict get $areas $layer] $layer]
    }
    if {$diff > 0} {
      lappend text [format "    ANTENNADIFFAREA %.4f ;" $diff]
    }
    if {$gate > 0} {
      lappend text "    ANTENNAMODEL OXIDE1 ;"
      lappend text [format "      ANTENNAGATEAREA %.4f ;" $gate]
    }
    if {[$bterm getIoType] eq "INPUT" && $gate == 0} {
      error "input pin [$bterm getName] reaches no gate"
    }
    if {[$bterm getIoType] eq "OUTPUT" && $diff == 0} {
      error "output pin [$bterm getName] has no driver with a diffusion area"
    }
    dict set lines [$bterm getName] $text
  }
  return $lines
}

# adds the antenna lines to each signal pin of a LEF that write_abstract_lef wrote
proc add_pin_antennas {lef cell_lefs} {
  set lines [pin_antenna_lines $cell_lefs]
  set handle [open $lef]
  set text [read $handle]
  close $handle
  set out {}
  set pin ""
  set done 0
  foreach line [split $text "\n"] {
    lappend out $line
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "PIN"} {
      set pin [lindex $words 1]
    } elseif {[lindex $words 0] eq "USE" && $pin ne "" && [dict exists $lines $pin]} {
      lappend out {*}[dict get $lines $pin]
      dict unset lines $pin
      incr done
    } elseif {[lindex $words 0] eq "END"} {
      set pin ""
    }
  }
  if {[dict size $lines] > 0} {
    error "no USE line in the LEF for the pins [dict keys $lines]"
  }
  set handle [open $lef w]
  puts -nonewline $handle [join $out "\n"]
  close $handle
  puts "antenna figures written for $done signal pins"
}
