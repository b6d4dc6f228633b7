source flow/load.tcl
read_stage scan

# supply nets
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# no ring: the vertical TopMetal1 straps are the macro's supply pins, for the chip's TopMetal2 to land on
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# no Metal5 straps across the core
# Metal5 runs parallel to the Metal1 rails, so straps there would only join the TopMetal1 straps,
# and a connection from the rails to Metal5 finds no crossing (PDN-0179). With a strap of each net
# every 75.6 um, global routing of the same placement left 467 gcells over capacity instead of 216,
# at the channels of the SRAM stack (r13), while the drop without them is 0.11% of the supply (r11).

# sram grid
# the SRAMs' supply pins run upright on Metal4, so Metal5 straps cross each of them; a pitch of
# 15 um puts a strap of each net over both the periphery's VDD! and the array's VDDARRAY!
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
define_pdn_grid -name sram -macro -instances $srams -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 1.8 -pitch 15.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_stage pdn
