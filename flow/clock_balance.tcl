proc um {value} { return [ord::microns_to_dbu $value] }
proc microns {value} { return [ord::dbu_to_microns $value] }

# clock buffers
# one row above the given point
proc clock_buffer {name net loads x y {cell sg13g2_buf_16}} {
  set output [[[place_buffer $name $net $loads $x $y $cell 1] findITerm X] getNet]
  $output setSigType CLOCK
  return $output
}

# sink latency
proc sink_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock ck_core -clock_pins] {
    dict set arrivals [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
  }
  foreach pin [get_pins */A_CLK] {
    dict set arrivals [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc sinks_below {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {_(buf|lgcp|slgcp)_} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc branch_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_(.*)_0$} [$inst getName]] && ![regexp {^clock_(trunk|gated|sram)_} [$inst getName]]
        && ![string match *_pad_* [$inst getName]]} {
      lappend names [regsub {^clock_(.*)_0$} [$inst getName] {\1}]
    }
  }
  return $names
}

proc branch_latency {} {
  set block [ord::get_db_block]
  set arrivals [sink_arrivals]
  set latency {}
  foreach name [branch_names] {
    set values {}
    foreach sink [sinks_below [[[$block findInst clock_${name}_0] findITerm X] getNet]] {
      if {[dict exists $arrivals $sink]} {
        lappend values [dict get $arrivals $sink]
      }
    }
    dict set latency $name [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
  }
  return $latency
}

# padding
# the early branches get buffers ahead of their tap, so that every branch ends near the latest one
# but not past the limit; a buffer of the pad chain adds about 0.1 ns at the slow corner
set pad_step 0.1
proc balance_branches {estimate {limit 100.0}} {
  global pad_step
  set block [ord::get_db_block]
  for {set round 0} {$round < 3} {incr round} {
    set latency [branch_latency]
    set latest 0.0
    dict for {name figures} $latency {
      set latest [expr {max($latest, [lindex $figures 1])}]
    }
    set latest [expr {min($latest, $limit)}]
    set padded 0
    dict for {name figures} $latency {
      lassign $figures early late count
      set count [expr {max(0, int(floor(($latest - $late) / $pad_step)))}]
      puts [format "branch %-10s %5d sinks  %.3f to %.3f ns  %d pad buffers" $name [lindex $figures 2] $early $late $count]
      set tap [$block findInst clock_${name}_0]
      lassign [$tap getLocation] x y
      for {set i 0} {$i < $count} {incr i} {
        set input [$tap findITerm A]
        set index [llength [get_cells -quiet clock_${name}_pad_*]]
        clock_buffer clock_${name}_pad_$index [$input getNet] [list $input] [microns $x] [microns $y] sg13g2_buf_2
        incr padded
      }
    }
    if {$padded == 0} {
      break
    }
    {*}$estimate
  }
}

# late branches
# a branch whose latest sink is past the limit loses pad buffers from the end of its pad chain,
# nearest its tap, as long as its earliest sink stays after the floor; the loads move to the previous
# net, whose wires are routed again
proc remove_clock_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  if {[$input getWire] ne "NULL"} {
    odb::dbWire_destroy [$input getWire]
  }
}

proc trim_branches {limit {floor 0.0}} {
  global pad_step
  set block [ord::get_db_block]
  dict for {name figures} [branch_latency] {
    lassign $figures early late
    # the first pad hangs on the trunk net, which is never rerouted, so it stays; no branch's earliest
    # sink is brought ahead of the floor
    set pads [llength [get_cells -quiet clock_${name}_pad_*]]
    set count [expr {min($pads - 1, max(0, int(ceil(($late - $limit) / $pad_step))))}]
    set count [expr {min($count, max(0, int(floor(($early - $floor) / $pad_step))))}]
    if {$count <= 0} {
      continue
    }
    puts [format "branch %-10s %.3f to %.3f ns, %d of %d pad buffers removed" $name $early $late $count $pads]
    for {set i [expr {$pads - 1}]} {$i >= $pads - $count} {incr i -1} {
      remove_clock_buffer [$block findInst clock_${name}_pad_$i]
    }
  }
}

# tree roots
# a root buffer left far from its loads gives the near and far leaves of its tree very different
# wire delays, so it moves to their centre; its nets are routed again with the other changed cells
proc center_roots {pattern distance} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set x 0
    set y 0
    set loads 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
        incr loads
      }
    }
    set x [expr {$x / $loads}]
    set y [expr {$y / $loads}]
    lassign [$inst getLocation] old_x old_y
    set offset [microns [expr {abs($x - $old_x) + abs($y - $old_y)}]]
    if {$offset > $distance} {
      puts [format "root %s moved by %.0f um to its %d loads" [$inst getName] $offset $loads]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
}

# sram clock pins
# each SRAM waits for the earliest register of its own tree, so that it never clocks later than its
# read registers and stays inside the skew of the tree; with a ceiling, it waits no later than that,
# which leaves its read paths the difference to their registers (r08's worst setup paths ran from
# table SRAMs clocked 0.09 ns after their read registers)
proc balance_srams {{ceiling 100.0}} {
  global pad_step
  set block [ord::get_db_block]
  set arrivals [sink_arrivals]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set clock_pin [$inst findITerm A_CLK]
    set net [$clock_pin getNet]
    set driver [[$net getFirstOutput] getInst]
    while {![regexp {^clock_gated_} [$driver getName]]} {
      set driver [[[$driver findITerm A] getNet] getFirstOutput]
      set driver [$driver getInst]
    }
    set registers {}
    foreach sink [sinks_below [[$driver findITerm X] getNet]] {
      if {![[[$sink getInst] getMaster] isBlock] && [dict exists $arrivals $sink]} {
        lappend registers [dict get $arrivals $sink]
      }
    }
    set earliest [tcl::mathfunc::min {*}$registers]
    set arrival [dict get $arrivals $clock_pin]
    set count [expr {max(0, int(floor((min($earliest - 0.05, $ceiling) - $arrival) / $pad_step)))}]
    puts [format "sram %-32s clock %.3f ns, registers from %.3f ns, %d pad buffers" [$inst getName] $arrival $earliest $count]
    lassign [$clock_pin getAvgXY] found x y
    for {set i 0} {$i < $count} {incr i} {
      set index [llength [get_cells -quiet clock_sram_[$inst getId]_*]]
      clock_buffer clock_sram_[$inst getId]_$index [$clock_pin getNet] [list $clock_pin] [microns $x] [microns $y] sg13g2_buf_2
    }
  }
}

# tree buffers and their loads
proc tree_buffers {} {
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {_buf_} [[$inst getMaster] getName]] || ![regexp {^(clkbuf|clock_)} [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} {
      lappend buffers [list $inst $output]
    }
  }
  return $buffers
}

# a buffer, inverter or clock gate that drives a net, which a dummy load of the tree builder does not
proc tree_cell {inst} {
  if {![regexp {_(buf|inv|lgcp|slgcp)_} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# whether a buffer drives other tree cells, and its registers with their arrivals
proc buffer_loads {output arrivals} {
  set registers {}
  set late {}
  set inner 0
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[tree_cell [$iterm getInst]]} {
      set inner 1
    } elseif {[dict exists $arrivals $iterm] && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend registers $iterm
      lappend late [dict get $arrivals $iterm]
    }
  }
  return [list $inner $registers $late]
}

# leaf padding
# branch padding leaves the spread inside a large gated tree, where a far cluster can arrive 0.8 ns
# after the near ones; each early leaf buffer gets pad buffers ahead of it, up to the latest leaf
proc leaf_arrivals {} {
  set arrivals [sink_arrivals]
  set leaves {}
  foreach entry [tree_buffers] {
    lassign $entry inst output
    # a routed trunk net is never rerouted, since the incremental router left such nets open
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [$input getNonDefaultRule] ne "NULL"} {
      continue
    }
    # a buffer that also drives buffers is no leaf, since its padding would add to theirs
    lassign [buffer_loads $output $arrivals] inner registers late
    if {!$inner && [llength $late] > 0} {
      dict set leaves $inst [tcl::mathfunc::max {*}$late]
    }
  }
  return $leaves
}

# registers that the tree builder hung on an inner buffer, next to the leaf buffers it drives,
# grouped by that buffer with the latest arrival of the group; the last pad of a group is a buf_8,
# since a buf_4 gave r08 clock-pin slews of 245.7 ps on six such registers
proc inner_sinks {} {
  set arrivals [sink_arrivals]
  set groups {}
  foreach entry [tree_buffers] {
    lassign $entry inst output
    if {[$output getNonDefaultRule] ne "NULL"} {
      continue
    }
    lassign [buffer_loads $output $arrivals] inner registers late
    if {$inner && [llength $registers] > 0} {
      lappend groups [list $output $registers [tcl::mathfunc::max {*}$late]]
    }
  }
  return $groups
}

proc balance_leaves {estimate limit {inner 0} {spread 0.0}} {
  global pad_step
  set added 0
  for {set round 0} {$round < 3} {incr round} {
    set leaves [leaf_arrivals]
    set latest 0.0
    dict for {inst late} $leaves {
      set latest [expr {max($latest, $late)}]
    }
    set target [expr {min($latest, $limit) - $spread}]
    set padded 0
    # the registers of an inner buffer move behind one pad chain, whose last buffer drives them
    foreach group [expr {$inner ? [inner_sinks] : {}}] {
      lassign $group net registers late
      set count [expr {max(0, int(floor(($target - $late) / $pad_step)))}]
      if {$count == 0} {
        continue
      }
      lassign [[[lindex $registers 0] getInst] getLocation] x y
      set last [clock_buffer clock_leaf_pad_[incr ::leaf_pads] $net $registers [microns $x] [microns $y] sg13g2_buf_8]
      set driver [[$last getFirstOutput] getInst]
      for {set i 1} {$i < $count} {incr i} {
        set input [$driver findITerm A]
        clock_buffer clock_leaf_pad_[incr ::leaf_pads] $net [list $input] [microns $x] [microns $y] sg13g2_buf_2
        set driver [[[$input getNet] getFirstOutput] getInst]
      }
      incr padded $count
    }
    dict for {inst late} $leaves {
      set count [expr {max(0, int(floor(($target - $late) / $pad_step)))}]
      if {$round > 0} {
        set count [expr {min($count, 1)}]
      }
      lassign [$inst getLocation] x y
      for {set i 0} {$i < $count} {incr i} {
        set input [$inst findITerm A]
        clock_buffer clock_leaf_pad_[incr ::leaf_pads] [$input getNet] [list $input] [microns $x] [microns $y] sg13g2_buf_2
        incr padded
      }
    }
    puts [format "leaf padding round %d: %d leaves up to %.3f ns, target %.3f ns, %d pad buffers" \
      $round [dict size $leaves] $latest $target $padded]
    incr added $padded
    if {$padded == 0} {
      break
    }
    {*}$estimate
  }
  return $added
}
set ::leaf_pads [llength [get_cells -quiet clock_leaf_pad_*]]

# fanout
# the tree builder's upper levels drove 16 buffers each (13 such buffers in r08), over the library's
# fanout limit of 8; each such buffer gets a twin beside it on the same input net, which takes the
# eastern half of its loads
proc split_fanout {limit} {
  set block [ord::get_db_block]
  set split 0
  set index [llength [get_cells -quiet clkbuf_split_*]]
  foreach inst [$block getInsts] {
    if {![regexp {_buf_} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list $iterm [lindex [[$iterm getInst] getLocation] 0]]
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    set loads [lsort -integer -index 1 $loads]
    set moved {}
    foreach entry [lrange $loads [expr {[llength $loads] / 2}] end] {
      lappend moved [lindex $entry 0]
    }
    incr split
    incr index
    set twin [odb::dbInst_create $block [$inst getMaster] clkbuf_split_$index]
    lassign [$inst getLocation] x y
    $twin setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
    $twin setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_split_$index]
    $net setSigType CLOCK
    foreach load $moved {
      $load disconnect
      $load connect $net
    }
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm X] connect $net
    puts [format "fanout: %s drove %d loads, %d moved to %s" [$inst getName] [llength $loads] [llength $moved] [$twin getName]]
  }
  return $split
}

# registers on inner buffers
# The tree builder hangs some registers directly on buffers that also drive the next level (3,010
# registers on 652 such buffers in r11), so they clock a leaf delay early and spread each gated tree
# by up to 0.6 ns. Those registers get leaf buffers of their own, in groups of at most eight split
# across their longer extent until each spans 100 um at most, each buffer at its group's centre.
proc split_group {members size {extent 100.0}} {
  set xs {}
  set ys {}
  foreach member $members {
    lappend xs [lindex $member 1]
    lappend ys [lindex $member 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $members] <= $size && [microns [expr {max($width, $height)}]] <= $extent} {
    return [list $members]
  }
  set members [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $members]
  set half [expr {[llength $members] / 2}]
  return [concat [split_group [lrange $members 0 [expr {$half - 1}]] $size $extent] \
    [split_group [lrange $members $half end] $size $extent]]
}

proc hang_inner_registers {{cell sg13g2_buf_8}} {
  set leaves 0
  set moved 0
  foreach entry [tree_buffers] {
    lassign $entry inst output
    if {[$output getNonDefaultRule] ne "NULL"} {
      continue
    }
    set inner 0
    set registers {}
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[tree_cell $load]} {
        set inner 1
      } elseif {![[$load getMaster] isBlock]} {
        lassign [$load getLocation] x y
        lappend registers [list $iterm $x $y]
      }
    }
    if {!$inner || [llength $registers] == 0} {
      continue
    }
    foreach group [split_group $registers 8] {
      set loads {}
      set x 0
      set y 0
      foreach member $group {
        lappend loads [lindex $member 0]
        incr x [lindex $member 1]
        incr y [lindex $member 2]
      }
      set count [llength $group]
      clock_buffer clock_group_[incr ::clock_groups]_leaf $output $loads \
        [microns [expr {$x / $count}]] [microns [expr {$y / $count}]] $cell
      incr leaves
      incr moved $count
    }
  }
  puts "inner registers: $moved registers moved to $leaves leaf buffers"
  return $leaves
}
set ::clock_groups [llength [get_cells -quiet clock_group_*_leaf]]

# sram clock taps
# Each SRAM takes its clock from the buffer of its own gated tree whose output comes latest before
# the SRAM's target, within reach of its clock pin, instead of pad buffers ahead of the pin: it then
# clocks ahead of its earliest read register but within the skew of the tree. The target is 0.05 ns
# before that register, and never later than the ceiling. Where a buffer drives the SRAM alone, that
# buffer takes the new tap, so the estimate allows for its delay.
proc tap_srams {ceiling {reach 400.0}} {
  set block [ord::get_db_block]
  set arrivals [sink_arrivals]
  foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} {
      continue
    }
    set clock_pin [$sram findITerm A_CLK]
    set old_net [$clock_pin getNet]
    set driver [[$old_net getFirstOutput] getInst]
    while {![regexp {^clock_gated_} [$driver getName]]} {
      set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
    }
    set registers {}
    foreach sink [sinks_below [[$driver findITerm X] getNet]] {
      if {![[[$sink getInst] getMaster] isBlock] && [dict exists $arrivals $sink]} {
        lappend registers [dict get $arrivals $sink]
      }
    }
    set target [expr {min([tcl::mathfunc::min {*}$registers] - 0.05, $ceiling)}]
    lassign [$clock_pin getAvgXY] found pin_x pin_y

    # buffers of the tree within reach, by output arrival
    set best ""
    set best_arrival 0.0
    set pending [list [[$driver findITerm X] getNet]]
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {_buf_} [[$load getMaster] getName]]} {
          continue
        }
        # dummy loads of the tree builder drive nothing
        set output [[$load findITerm X] getNet]
        if {$output eq "NULL"} {
          continue
        }
        lappend pending $output
        set arrival [get_property [get_pins [$load getName]/X] arrival_max_rise]
        lassign [$load getLocation] x y
        set distance [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        set fanout 0
        foreach other [$output getITerms] {
          if {[$other isInputSignal]} {
            incr fanout
          }
        }
        # about 0.3 ps a micron of clock wire at the slow corner
        set estimate [expr {$arrival + 0.0003 * $distance + 0.1}]
        if {$distance <= $reach && $fanout < 8 && $estimate <= $target && $estimate > $best_arrival} {
          set best $load
          set best_arrival $estimate
        }
      }
    }
    set old_arrival [dict get $arrivals $clock_pin]
    if {$best eq "" || [[$best findITerm X] getNet] eq $old_net} {
      puts [format "sram %-32s clock %.3f ns, target %.3f ns, tap kept" [$sram getName] $old_arrival $target]
      continue
    }
    # a driver of the SRAM alone moves with it, else the pin moves
    set old_driver [[$old_net getFirstOutput] getInst]
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 1 && [regexp {_buf_} [[$old_driver getMaster] getName]]} {
      set moved [$old_driver findITerm A]
    } else {
      set moved $clock_pin
    }
    $moved disconnect
    $moved connect [[$best findITerm X] getNet]
    puts [format "sram %-32s clock %.3f ns, target %.3f ns, %s tapped from %s, about %.3f ns" \
      [$sram getName] $old_arrival $target [[$moved getInst] getName] [$best getName] $best_arrival]
  }
}

# long tree wires
# The tree builder leaves some wires between its levels unbuffered (1,382 um in the snapshot
# buffer's gated tree in r11, 0.65 ns at slow), which makes that tree the latest and every other
# one wait for it. Each load farther than the limit from its driver gets repeaters along the way.
proc repeat_long_wires {limit} {
  set repeaters 0
  foreach entry [tree_buffers] {
    lassign $entry inst output
    if {[$output getNonDefaultRule] ne "NULL"} {
      continue
    }
    lassign [$inst getLocation] from_x from_y
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] to_x to_y
      set distance [microns [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]]
      set steps [expr {int(ceil($distance / $limit))}]
      if {$steps < 2} {
        continue
      }
      # repeaters from the load back to the driver, each driving the previous one
      set net $output
      set load $iterm
      for {set i [expr {$steps - 1}]} {$i >= 1} {incr i -1} {
        set x [expr {$from_x + ($to_x - $from_x) * $i / $steps}]
        set y [expr {$from_y + ($to_y - $from_y) * $i / $steps}]
        set repeater [clock_buffer clock_repeater_[incr ::clock_repeaters] $net [list $load] [microns $x] [microns $y]]
        set load [[[$repeater getFirstOutput] getInst] findITerm A]
        incr repeaters
      }
    }
  }
  puts "long tree wires: $repeaters repeaters"
  return $repeaters
}
set ::clock_repeaters [llength [get_cells -quiet clock_repeater_*]]

# leaf sizes
# The tree builder makes every buffer a buf_16 (1,912 in r11, 45.9 of the 69.3 mW of the clock
# network on the workload). A leaf drives at most eight registers within its cluster, so it becomes a
# buf_4, or a buf_8 where its loads spread over more than 80 um; a leaf whose edge is then over 0.12 ns
# at slow goes one size up.
proc size_leaves {estimate} {
  set resized {}
  foreach entry [tree_buffers] {
    lassign $entry inst output
    if {[$output getNonDefaultRule] ne "NULL" || [[$inst getMaster] getName] ne "sg13g2_buf_16"} {
      continue
    }
    set leaf 1
    set xs {}
    set ys {}
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[tree_cell [$iterm getInst]] || [[[$iterm getInst] getMaster] isBlock]} {
        set leaf 0
        break
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {!$leaf || [llength $xs] == 0 || [llength $xs] > 8} {
      continue
    }
    set span [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    $inst swapMaster [[ord::get_db] findMaster [expr {$span > 80.0 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]]
    lappend resized $inst
  }
  {*}$estimate
  set larger 0
  foreach inst $resized {
    if {[get_property [get_pins [$inst getName]/X] slew_max] > 0.12} {
      set next [dict get {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16} [[$inst getMaster] getName]]
      $inst swapMaster [[ord::get_db] findMaster $next]
      incr larger
    }
  }
  puts "leaf sizes: [llength $resized] leaves sized down, $larger of them one size up again"
}
