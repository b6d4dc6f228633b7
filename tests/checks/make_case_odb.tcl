# places a small hand-written netlist, for the checks' bad-input cases
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_verilog $::env(CASE_NETLIST)
link_design $::env(CASE_TOP)

set die $::env(CASE_DIE)
lassign $die x0 y0 x1 y1
initialize_floorplan -die_area $die -core_area [list [expr {$x0 + 5}] [expr {$y0 + 5}] [expr {$x1 - 5}] [expr {$y1 - 5}]] -site CoreSite
make_tracks
place_pins -hor_layers Metal3 -ver_layers Metal2
global_placement -density 0.5
detailed_placement
write_db $::env(CASE_OUT)
