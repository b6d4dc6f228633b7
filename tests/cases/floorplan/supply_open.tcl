# One standard cell loses its VDD pin's net and one SRAM its VDDARRAY! pin's net, as a cell or SRAM
# whose supply pin matches none of the global connection patterns would be left.
# check_floorplan.py must fail on the database that this writes.
read_db $::env(FLOW_OUT)/placed.odb
set block [ord::get_db_block]

set cell_done 0
set sram_done 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {!$cell_done && ![$master isBlock] && [string match sg13g2_nand2* [$master getName]]} {
    [$inst findITerm VDD] disconnect
    puts "disconnected [$inst getName]/VDD"
    set cell_done 1
  }
  if {!$sram_done && [$master isBlock]} {
    [$inst findITerm VDDARRAY!] disconnect
    puts "disconnected [$inst getName]/VDDARRAY!"
    set sram_done 1
  }
}

write_db $::env(FLOW_OUT)/supply_case.odb
