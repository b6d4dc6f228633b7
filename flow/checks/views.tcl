foreach library $::env(VIEW_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(VIEW_NETLIST)
link_design bethel_doa

read_sdc $::env(VIEW_SDC)
write_sdc -no_timestamp $::env(VIEW_OUT)
puts WRITTEN
