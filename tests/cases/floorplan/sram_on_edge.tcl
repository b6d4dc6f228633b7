# The working factor is flipped to face south and pushed against the west edge, where its side
# metal would meet the neighbouring instance, and one stream output is moved off its input's offset.
# check_floorplan.py must fail on the database that this writes.
read_db $::env(FLOW_OUT)/placed.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match *64x64* [[$inst getMaster] getName]] && [string match u_qr.* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation 0 [lindex [$inst getLocation] 1]
    $inst setPlacementStatus FIRM
  }
}

set pin [lindex [[$block findBTerm {strm_out_data[5]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set shift [ord::microns_to_dbu 2.52]
set corners [list [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer {*}$corners

write_db $::env(FLOW_OUT)/floorplan_case.odb
