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

# rebuffer chains
# setup repair can string dozens of rebuffer cells along one side path and then fail on it, so
# every such chain is taken out and the paths repaired again without new buffers
set chains {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
    lappend chains [$inst getName] [[$driver getInst] getName]
  }
}
set chains [lsort -unique $chains]
puts "rebuffer chains: [llength $chains] cells"
# remove_buffers without names strips every buffer, the clock tree too
if {[llength $chains] > 0} {
  remove_buffers {*}$chains
}
repair_timing -setup -setup_margin 0.05 -skip_buffering
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_figures cts
write_stage cts
