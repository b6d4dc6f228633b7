source flow/load.tcl
read_stage pins
read_constraints

set block [ord::get_db_block]

# synchronizer first stages
# they stay plain flops and off the chains, since a chain must not end on a metastable stage
set first_stages {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]] && [regexp {\.stage1\$} [$inst getName]]} {
    lappend first_stages [$inst getName]
  }
}
puts "synchronizer first stages: [llength $first_stages]"

# swap
# scan_replace crashes on IHP once the power grid is built, so it runs here
set_dont_touch [get_cells $first_stages]
scan_replace
unset_dont_touch [get_cells $first_stages]

# scan enable
set scan_enable [$block findNet scan_en]
set scan_flops 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {[lsearch -exact [dict values $scan_twins] [[$inst getMaster] getName]] >= 0} {
    $enable connect $scan_enable
    incr scan_flops
  }
}
puts "scan flops: $scan_flops"

write_stage scan
