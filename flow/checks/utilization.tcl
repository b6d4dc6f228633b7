read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

set die [$block getDieArea]
set core [$block getCoreArea]
puts "OUTLINE [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]"

# fill and decap are left out, as in the specification's budget
set cell_area 0.0
set macro_area 0.0
set cells 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "CORE_SPACER" || [string match *fill* $name] || [string match *decap* $name]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts "AREA $cells $unplaced $cell_area $macro_area"
