source flow/load.tcl
source flow/figures.tcl
read_stage placed
read_constraints
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
# the platform's exclusions: clock gates come only from the RTL
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# clock tree
source flow/clock_tree.tcl
detailed_placement
estimate_parasitics -placement
report_figures clock
write_stage clock

# repair after the tree
# the port budgets follow the tree, so the constraints are read again with it built
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.05

remove_rebuffer_chains
repair_timing -setup -setup_margin 0.05 -skip_buffering
repair_timing -hold -hold_margin 0.05
move_hold_buffers
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_figures cts
write_stage cts
