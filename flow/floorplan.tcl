source flow/load.tcl
read_stage ""
read_constraints

# synthesis buffers
remove_buffers
repair_tie_fanout -separation 10 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 10 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

# outline
# flops count at their scan twins' area, since they are swapped before placement
set block [ord::get_db_block]
set db [ord::get_db]
set sram_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# the factor 1.18 leaves room for the clock tree, repair and hold buffers at 54% utilization
set core_area [expr {($sram_area + 1.18 * $cell_area) / 0.54}]
puts [format "outline formula: sram %.0f um2, cells %.0f um2, core %.0f um2" $sram_area $cell_area $core_area]

# frozen outline
# computed by the formula above from the netlist of the RTL freeze; the tree and repair then grew the cells by 1.15
set margin_x 4.8
set margin_y 3.78
set die_width 1531.68
set die_height 2298.24
puts [format "outline: die %.2f x %.2f um" $die_width $die_height]

# kept in the database for the utilization check
odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# tracks
# on the cells' own grid of 0.48 um across and 0.42 um up, which the platform's tracks miss
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

write_stage floorplan
