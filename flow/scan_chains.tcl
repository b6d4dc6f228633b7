# chains, stitched by placement after global placement
set block [ord::get_db_block]
set scan_masters [dict values $scan_twins]

# the port that clocks a pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    set net [$input getNet]
  }
  error "no clock port found for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  switch $clock {
    ck_core { lappend core_flops [list $inst $x $y] }
    ck_ring { lappend ring_flops [list $inst $x $y] }
    default { error "[$inst getName] is clocked from $clock" }
  }
}

# order by rows of 20 um, west to east and back, so that each chain stays in one band of the die
proc serpentine {flops} {
  set row_height [ord::microns_to_dbu 20.0]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $row_height}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend ordered $item
  }
  return [lmap item [lsort -integer -index 0 $ordered] {lindex $item 2}]
}

# chains 0 to 6 share the ck_core flops evenly, chain 7 takes every ck_ring flop
set core_order [serpentine $core_flops]
set chains {}
set count [llength $core_order]
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $count / 7}]
  set last [expr {($chain + 1) * $count / 7 - 1}]
  lappend chains [lrange $core_order $first $last]
}
lappend chains [serpentine $ring_flops]

# a chain must not end on a flop that already drives a port, or the two ports would share a net
set chains [lmap flops $chains {
  set end [expr {[llength $flops] - 1}]
  while {[[[lindex $flops $end] findITerm Q] getNet] ne "NULL" &&
         [llength [[[[lindex $flops $end] findITerm Q] getNet] getBTerms]] > 0} {
    incr end -1
  }
  set flops [concat [lreplace $flops $end $end] [list [lindex $flops $end]]]
}]

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set report [open $flow_out/chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
  set flops [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set previous [output_net [$inst findITerm Q]]
  }

  # the tie that held scan_out low goes, and the port joins the last flop's output
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $previous

  set clock [expr {$chain < 7 ? "ck_core" : "ck_ring"}]
  puts $report "chain $chain $clock [llength $flops]"
  foreach inst $flops {
    puts $report "  [$inst getName]"
  }
  puts "chain $chain on $clock: [llength $flops] flops"
}
close $report
