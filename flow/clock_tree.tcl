source flow/clock_balance.tcl
set block [ord::get_db_block]

proc pin_xy {pin} {
  set location [[[sta::sta_to_db_pin $pin] getInst] getLocation]
  return [list [microns [lindex $location 0]] [microns [lindex $location 1]]]
}

proc centroid {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [pin_xy $pin] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

# trunk line
# the ck_core pin sits at the foot of the south-east corridor, which is free of SRAMs up to the north band
set port [$block findBTerm ck_core]
set pin_box [$port getBBox]
set trunk_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set core [$block getCoreArea]
set trunk_bottom [expr {[microns [$core yMin]] + 4.0}]
set trunk_step 500.0
set repeater_step 500.0

# clock gates
# each gate moves to the middle of its own registers, so that its tree starts where the loads are
set gates {}
set free_sinks {}
foreach pin [get_pins -of_objects [get_nets ck_core] -filter "direction == input"] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match *lgcp* $cell]} {
    lappend gates [get_cells -of_objects $pin]
  } else {
    lappend free_sinks $pin
  }
}
set gate_drivers {}
foreach gate $gates {
  set gated [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
  set loads [get_pins -of_objects $gated -filter "direction == input"]
  lassign [centroid $loads] x y
  set inst [sta::sta_to_db_inst $gate]
  $inst setLocation [um [expr {round($x / 0.48) * 0.48}]] [um [expr {round($y / 3.78) * 3.78}]]
  $inst setPlacementStatus PLACED
  lappend gate_drivers [list $inst $loads $x $y]
}

# branch from the trunk
# a tap buffer beside the trunk and repeaters at most 500 um apart carry the clock across to the
# loads; with at_end, the last repeater stands at the loads and drives the net that the tree builder gets
set taps {}
proc branch {name loads x y at_end} {
  global trunk_x repeater_step taps block
  set distance [expr {abs($x - $trunk_x)}]
  set steps [expr {max(1, int(ceil($distance / $repeater_step)))}]
  set count [expr {$at_end ? $steps + 1 : $steps}]
  set net [$block findNet ck_core]
  for {set i 0} {$i < $count} {incr i} {
    set bx [expr {$trunk_x + ($x - $trunk_x) * $i / $steps}]
    if {$i == 0} {
      set bx [expr {$x < $trunk_x ? $trunk_x - 6.0 : $trunk_x + 6.0}]
    }
    set net [clock_buffer clock_${name}_$i $net $loads $bx $y]
  }
  lappend taps [list [[$block findInst clock_${name}_0] findITerm A] $y]
  return [$net getName]
}

# gate drivers
# the gate's own output is weak, so a strong buffer beside it drives the tree
set gated_nets {}
set index 0
foreach driver $gate_drivers {
  lassign $driver inst pins x y
  set loads {}
  foreach pin $pins {
    lappend loads [sta::sta_to_db_pin $pin]
  }
  set net [clock_buffer clock_gated_$index [[$inst findITerm GCLK] getNet] $loads [expr {$x + 4.8}] $y]
  lappend gated_nets [$net getName]
  incr index
}

# gate branches
set branch_nets {}
foreach gate $gates {
  lassign [pin_xy [get_pins -of_objects $gate -filter "direction == input && name == CLK"]] x y
  set name gate_[llength $branch_nets]
  branch $name [list [sta::sta_to_db_pin [get_pins -of_objects $gate -filter "name == CLK"]]] $x $y 0
  lappend branch_nets $name
}

# ungated registers
# grouped by side of the trunk and by 400 um band, each group with its own tap and tree
set groups {}
foreach pin $free_sinks {
  lassign [pin_xy $pin] x y
  set side [expr {$x < $trunk_x ? "west" : "east"}]
  set band [expr {int($y / 400.0)}]
  dict lappend groups ${side}_$band $pin
}
set tap_nets {}
dict for {group pins} $groups {
  lassign [centroid $pins] x y
  set loads {}
  foreach pin $pins {
    lappend loads [sta::sta_to_db_pin $pin]
  }
  lappend tap_nets [branch $group $loads $x $y 1]
}

# trunk buffers
# every trunk segment feeds the taps that lie between its buffer and the next one
set top 0.0
foreach tap $taps {
  set top [expr {max($top, [lindex $tap 1])}]
}
set levels [expr {int(floor(($top - $trunk_bottom) / $trunk_step)) + 1}]
set net [$block findNet ck_core]
for {set level 0} {$level < $levels} {incr level} {
  set y [expr {$trunk_bottom + $level * $trunk_step}]
  set loads {}
  foreach tap $taps {
    if {[lindex $tap 1] >= $y - 0.01 || $level == 0} {
      lappend loads [lindex $tap 0]
    }
  }
  set net [clock_buffer clock_trunk_$level $net $loads $trunk_x $y]
}
puts "clock trunk: $levels buffers, [llength $taps] taps, [llength $gates] gates, [dict size $groups] register groups"

# trunk rule
# double width and spacing on the trunk and branches, which carry the whole ck_core load
create_ndr -name clock_trunk -spacing {Metal2:Metal5 *2} -width {Metal2:Metal5 *2}
foreach net [get_nets clock_*] {
  set name [get_full_name $net]
  if {[lsearch -exact $tap_nets $name] < 0} {
    assign_ndr -ndr clock_trunk -net $name
  }
}

# clock wires
# the clock nets are routed on Metal3 to Metal5, so their estimates take Metal3 and Metal4 in place of
# the platform's figure, which is close to Metal2's
clock_wire_rc {Metal3 Metal4}

# trees below the taps and gates
# the IHP fanout limit of 8 holds for clock nets too, hence the cluster size
# no dummy loads: r11 had 790 of them on its leaves, 274 of them buf_8 and buf_16, which drew clock
# power only to even out the builder's own leaves, and the flow balances the leaves itself
clock_tree_synthesis -clk_nets [join [concat $tap_nets $gated_nets ck_ring] " "] \
  -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 400 -apply_ndr none -repair_clock_nets -dont_use_dummy_load

# gates beside their drivers
# the tree builder moves each gate's driver to the middle of its registers, so the gate follows it
foreach driver $gate_drivers {
  set inst [lindex $driver 0]
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
    }
  }
  $inst setLocation [expr {$x - [um 9.6]}] $y
}

# fanout over the library's limit
split_fanout 8

# long wires, every register on a leaf, and leaves sized for their loads
repeat_long_wires 500.0
hang_inner_registers
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
size_leaves {estimate_parasitics -placement}

# balance
# Early branches get pad buffers ahead of their tap and early leaves ahead of the leaf, up to 2.45 ns,
# which leaves the ECO stage 0.25 ns to the 2.7 ns limit. Each SRAM takes a tap of its tree that
# clocks it ahead of its earliest register but by 2.1 ns at the latest, 0.35 ns ahead of the padded
# leaves, which is the read paths' share of the 0.6 ns skew limit; an SRAM with no such tap in reach
# waits behind pad buffers.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set ::clock_limit 2.45
balance_branches {estimate_parasitics -placement} $::clock_limit
balance_leaves {estimate_parasitics -placement} $::clock_limit
tap_srams [expr {$::clock_limit - 0.35}]
estimate_parasitics -placement
balance_srams [expr {$::clock_limit - 0.35}]
estimate_parasitics -placement
