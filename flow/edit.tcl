# buffers made in the database
# their names are exactly the ones given; the output net takes a suffix, since a net named like an
# instance reads as that instance's pin in SPEF
proc place_buffer {name net loads x y cell {rows_up 0}} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $inst setLocation [ord::microns_to_dbu [expr {round($x / 0.48) * 0.48}]] \
    [ord::microns_to_dbu [expr {floor($y / 3.78) * 3.78 + $rows_up * 3.78}]]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  return $inst
}

# supplies
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
}

# plain fill cells only, since the kit's decap cells break M1.b beside routed wires
proc place_fill {} {
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  connect_supplies
  check_placement -verbose
}

# legalization of edited cells
# the cells given stay where they are, so that only new, resized and moved cells move
proc legalize_edits {unchanged} {
  set locked {}
  foreach inst $unchanged {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# detailed route with retries
# a pin beside a new cell can lose its access points (DRT-1231) while its net keeps its old wires,
# so the nets of the pins that the router names lose their wires and the route runs again
proc clear_access {text} {
  set cleared 0
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    set split [string last / $pin]
    set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$split - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
}

proc route_with_retries {drc_report} {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set cleared [clear_access $output]
    if {$attempt == 3 || $cleared == 0} {
      error $message
    }
    puts "route: attempt $attempt stopped, $cleared nets cleared"
  }
}

# rebuffer chains
# setup repair can string dozens of rebuffer cells along one side path and then fail on it, so
# every such chain is taken out and the paths are repaired again without new buffers
proc remove_rebuffer_chains {} {
  set chains {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
      lappend chains [$inst getName] [[$driver getInst] getName]
    }
  }
  set chains [lsort -unique $chains]
  puts "rebuffer chains: [llength $chains] cells"
  # remove_buffers without names strips every buffer, the clock tree too
  if {[llength $chains] > 0} {
    remove_buffers {*}$chains
  }
  return [llength $chains]
}

# hold buffers beside their loads
# hold repair puts its delay cells at the driver, and a long wire after them then reaches the pin with
# a slow edge (SRAM data pins, whose own limit is 0.595 ns at slow); each one moves to its load, or
# the centre of its loads, before legalization
proc move_hold_buffers {} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    set x 0
    set y 0
    set loads 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        # an SRAM load counts by its pin, since its origin is a corner of the macro
        if {[[[$iterm getInst] getMaster] isBlock]} {
          lassign [$iterm getAvgXY] found load_x load_y
        } else {
          lassign [[$iterm getInst] getLocation] load_x load_y
        }
        incr x $load_x
        incr y $load_y
        incr loads
      }
    }
    if {$loads == 0} {
      continue
    }
    set x [expr {$x / $loads}]
    set y [expr {$y / $loads}]
    lassign [$inst getLocation] old_x old_y
    if {abs($x - $old_x) + abs($y - $old_y) > [ord::microns_to_dbu 10.0]} {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  puts "hold buffers: $moved moved to their loads"
  return $moved
}
