source flow/load.tcl
read_stage floorplan

set block [ord::get_db_block]
proc um {value} { return [ord::microns_to_dbu $value] }
proc find_macro {master_pattern name_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] && [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one SRAM of $master_pattern named $name_pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

set buffer [find_macro *256x48* *]
set beam_matrix [find_macro *256x32* *]
set working_factor [find_macro *64x64* *u_qr*]
set published_factor [find_macro *64x64* *u_fit*]
set table_a [find_macro *256x64* *u_fit*table_a*]
set table_b [find_macro *256x64* *u_fit*table_b*]

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die dx]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
proc height {inst} { return [ord::dbu_to_microns [[$inst getMaster] getHeight]] }
proc width {inst} { return [ord::dbu_to_microns [[$inst getMaster] getWidth]] }

# keep-outs
# every SRAM stays 20 um inside the west and east edges, where its side metal would meet the neighbour's
set edge_gap 20.16
set halo 20.16
set back_gap 7.56
set pin_mouth 20.16

# north band, flush with the north edge, pins facing south
set north_y [expr {$core_top - [height $buffer]}]
place_macro -macro_name [$buffer getName] -location [list $edge_gap $north_y] -orientation R0 -exact
set beam_x [expr {$die_width - $edge_gap - [width $beam_matrix]}]
set beam_x [expr {floor($beam_x / 0.48) * 0.48}]
place_macro -macro_name [$beam_matrix getName] -location [list $beam_x [expr {$core_top - [height $beam_matrix]}]] -orientation R0 -exact

# west column, from the south edge up
# table A faces the register band along the south edge, table B the fit channel above it
set register_band 45.36
set fit_channel 151.2
set y [expr {$core_bottom + $register_band + $halo + $pin_mouth}]
place_macro -macro_name [$table_a getName] -location [list $edge_gap $y] -orientation R0 -exact
set y [expr {$y + [height $table_a] + $back_gap}]
place_macro -macro_name [$table_b getName] -location [list $edge_gap $y] -orientation MX -exact
set y [expr {$y + [height $table_b] + $fit_channel}]
place_macro -macro_name [$published_factor getName] -location [list $edge_gap $y] -orientation R0 -exact
set y [expr {$y + [height $published_factor] + $back_gap}]
place_macro -macro_name [$working_factor getName] -location [list $edge_gap $y] -orientation MX -exact

foreach inst [list $buffer $beam_matrix $working_factor $published_factor $table_a $table_b] {
  $inst setPlacementStatus FIRM
}

# halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# pin mouths
# soft blockages keep the global placer out of the strip in front of each pin edge, so that the
# SRAM's nets can fan out, while repair and legalization may still use it
foreach inst [list $buffer $beam_matrix $working_factor $published_factor $table_a $table_b] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set y1 [expr {[$box yMax] + [um $halo]}]
  } else {
    set y1 [expr {[$box yMin] - [um $halo] - [um $pin_mouth]}]
  }
  set mouth [odb::dbBlockage_create $block [$box xMin] $y1 [$box xMax] [expr {$y1 + [um $pin_mouth]}]]
  $mouth setSoft
}

foreach inst [list $buffer $beam_matrix $working_factor $published_factor $table_a $table_b] {
  set box [$inst getBBox]
  puts [format "%-40s %s %8.2f %8.2f %8.2f %8.2f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

write_stage macros
