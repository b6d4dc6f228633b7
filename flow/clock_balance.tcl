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
# nearest its tap; the loads move to the previous net, whose wires are routed again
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

proc trim_branches {limit} {
  global pad_step
  set block [ord::get_db_block]
  dict for {name figures} [branch_latency] {
    lassign $figures early late
    # the first pad hangs on the trunk net, which is never rerouted, so it stays
    set pads [llength [get_cells -quiet clock_${name}_pad_*]]
    set count [expr {min($pads - 1, max(0, int(ceil(($late - $limit) / $pad_step))))}]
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

# whether a buffer drives other tree cells, and its registers with their arrivals
proc buffer_loads {output arrivals} {
  set registers {}
  set late {}
  set inner 0
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[regexp {_(buf|inv|lgcp|slgcp)_} [[[$iterm getInst] getMaster] getName]]} {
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

proc balance_leaves {estimate limit {inner 0}} {
  global pad_step
  set added 0
  for {set round 0} {$round < 3} {incr round} {
    set leaves [leaf_arrivals]
    set latest 0.0
    dict for {inst late} $leaves {
      set latest [expr {max($latest, $late)}]
    }
    set target [expr {min($latest, $limit)}]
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
