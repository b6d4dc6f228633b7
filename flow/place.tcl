source flow/load.tcl
read_stage pdn
read_constraints
set_routing_layers -signal Metal2-Metal5
# the platform's exclusions: clock gates come only from the RTL
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# global placement
# The placer weights its nets by timing on the platform's nominal figures: on each corner's scaled
# ones it drew the fit's table read data north round the SRAM stack, and global routing then
# overflowed there (r13). Repair from here on times each corner as sign-off does.
nominal_rc
global_placement -timing_driven -density 0.60
corner_rc
write_stage global

source flow/scan_chains.tcl
write_stage chains

# SRAM pins
source flow/sram_pins.tcl
buffer_sram_pins

# electrical repair
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# setup repair
# with a margin, since the legalization that follows costs slack on long paths
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.1
if {[remove_rebuffer_chains] > 0} {
  repair_timing -setup -setup_margin 0.1 -skip_buffering
}
detailed_placement
optimize_mirroring
check_placement -verbose

# the buffers of the SRAM pins and of the repairs join the supplies, which the floorplan check counts
connect_supplies

write_stage placed
write_def $flow_out/placed.def
