# the row just outside the SRAM edge that carries its signal pins
proc sram_edge {sram} {
  set box [$sram getBBox]
  set ys {}
  foreach iterm [$sram getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend ys $y
      }
    }
  }
  set y [tcl::mathfunc::min {*}$ys]
  if {$y - [$box yMin] < [$box yMax] - $y} {
    return [expr {[ord::dbu_to_microns [$box yMin]] - 24.0}]
  }
  return [expr {[ord::dbu_to_microns [$box yMax]] + 22.0}]
}

# buffers at the SRAM pins
# r08 signed off with its worst setup paths on the angle tables' read data: a size-1 repair buffer
# drove 87 fF of wire from A_DOUT, and each SRAM output pin drove its own wire to the first buffer
# (82.6 fF on the factor SRAM against the pin's 64 fF limit); the tables' write data came from one
# size-1 buffer across both tables (3.3 ns of slew). Each SRAM output therefore gets a buffer at
# its pin, and each net into pins of more than one SRAM a buffer at each of them, before repair
# sizes them.
proc buffer_sram_pins {} {
  set block [ord::get_db_block]
  set outputs 0
  set inputs 0
  set shared {}
  foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} {
      continue
    }
    set edge [sram_edge $sram]
    foreach iterm [$sram getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set x [ord::dbu_to_microns $x]
      if {[$iterm isOutputSignal]} {
        # every load of the pin moves behind the buffer, which stands just below the pin
        set loads {}
        foreach load [$net getITerms] {
          if {$load ne $iterm} {
            lappend loads $load
          }
        }
        if {[llength $loads] == 0} {
          continue
        }
        place_buffer sram_out_[$sram getId]_[incr outputs] $net $loads $x $edge sg13g2_buf_4
      } elseif {[$iterm isInputSignal]} {
        dict lappend shared [$net getName] [list $sram $iterm $x]
      }
    }
  }
  # nets into pins of several SRAMs: one buffer at each SRAM, driving that SRAM's pins of the net
  dict for {name pins} $shared {
    set srams {}
    foreach entry $pins {
      lassign $entry sram iterm x
      dict lappend srams [$sram getName] [list $iterm $x]
    }
    if {[dict size $srams] < 2} {
      continue
    }
    set net [$block findNet $name]
    dict for {sram_name entries} $srams {
      set sram [$block findInst $sram_name]
      set loads {}
      set x 0.0
      foreach entry $entries {
        lappend loads [lindex $entry 0]
        set x [expr {$x + [lindex $entry 1]}]
      }
      place_buffer sram_in_[$sram getId]_[incr inputs] $net $loads [expr {$x / [llength $entries]}] \
        [sram_edge $sram] sg13g2_buf_4
    }
  }
  puts "sram pins: $outputs output buffers, $inputs input buffers on shared nets"
}
