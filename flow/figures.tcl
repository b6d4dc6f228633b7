proc report_figures {stage} {
  global flow_out
  set setup [sta::worst_slack -corner slow -max]
  set hold [sta::worst_slack -corner fast -min]
  set setup_total [sta::total_negative_slack -corner slow -max]
  set hold_total [sta::total_negative_slack -corner fast -min]
  set cells 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set line [format "%s: setup slow %.3f ns (total %.3f), hold fast %.3f ns (total %.3f), %d cells, %.0f um2" \
    $stage $setup $setup_total $hold $hold_total $cells $area]
  puts $line
  set file [open $flow_out/${stage}_figures.txt w]
  puts $file $line
  close $file
}

# opens
# a net with two or more pins and no wire after detailed routing is an open, which the router does
# not report; the stage fails on it after the database is written
proc report_unrouted {} {
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend open [$net getName]
    }
  }
  puts "unrouted nets: [llength $open] [lrange $open 0 9]"
  return [llength $open]
}
