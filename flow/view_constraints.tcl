source flow/kit.tcl
set views $flow_out/views
set mode $::env(VIEW_MODE)

# every corner in one session
# the port delays then count from the register nearest the mean clock arrival at every corner
define_corners slow typical fast
foreach {corner cell_corner sram_corner} {
  slow slow_1p08V_125C slow_1p08V_125C
  typical typ_1p20V_25C typ_1p20V_25C
  fast fast_1p32V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_corner.lib
  foreach macro $sram_macros {
    read_liberty -corner $corner $sram_views/lib/${macro}_$sram_corner.lib
  }
}
read_db $flow_out/final.odb
foreach corner {slow typical fast} {
  read_spef -corner $corner $views/bethel_doa_$corner.spef
}

# the mode's constraints as the tools hold them
# write_sdc resolves the sourced procedures into plain commands, so the file stands alone
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp $views/bethel_doa_$mode.sdc
