source flow/load.tcl
read_stage macros

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# stream and ring
# each west input and its east output share one offset on Metal3, so that abutted instances meet
set north_band [ord::dbu_to_microns [$die yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] == [[$block getCoreArea] yMax]} {
    set north_band [expr {min($north_band, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
  }
}
set pitch 2.52
set y [expr {floor(($north_band - 40.0) / 0.42) * 0.42}]
set hops {ring_in_frame ring_out_frame strm_in_sop strm_out_sop strm_in_valid strm_out_valid}
for {set bit 7} {$bit >= 0} {incr bit -1} {
  lappend hops "ring_in_data\[$bit\]" "ring_out_data\[$bit\]"
}
for {set bit 95} {$bit >= 0} {incr bit -1} {
  lappend hops "strm_in_data\[$bit\]" "strm_out_data\[$bit\]"
}
foreach {west east} $hops {
  place_pin -pin_name $west -layer Metal3 -location [list 0 $y] -pin_size {1.0 0.3} -force_to_die_boundary
  place_pin -pin_name $east -layer Metal3 -location [list $die_width $y] -pin_size {1.0 0.3} -force_to_die_boundary
  set y [expr {$y - $pitch}]
}

# south edge
# east of the west column, with ck_core at the foot of the clock corridor and the report beside it
set south {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend south "scan_in\[$bit\]" "scan_out\[$bit\]"
}
lappend south scan_en scan_mode rst_ring_n ck_ring rst_core_n ck_core rpt_valid rpt_ready
for {set bit 0} {$bit < 64} {incr bit} {
  lappend south "rpt_data\[$bit\]"
}
set column_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] < [[$block getDieArea] dy] / 2} {
    set column_east [expr {max($column_east, [ord::dbu_to_microns [[$inst getBBox] xMax]])}]
  }
}
set first [expr {$column_east + 20.0}]
set last [expr {$die_width - 20.0}]
set step [expr {floor(($last - $first) / ([llength $south] - 1) / 0.48) * 0.48}]
set x [expr {ceil($first / 0.48) * 0.48}]
foreach name $south {
  place_pin -pin_name $name -layer Metal4 -location [list $x 0] -pin_size {0.3 1.0} -force_to_die_boundary
  set x [expr {$x + $step}]
}

write_stage pins
