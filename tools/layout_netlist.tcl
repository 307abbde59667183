# the netlist of a placed or routed database as written, then the copy that is proved
read_db $::env(STAGE_ODB)
write_verilog $::env(STAGE_VERILOG)

# the scan outputs are taken off the copy but their nets stay, because the repair has tied
# register inputs to the same constant net
set block [ord::get_db_block]
foreach port $::env(REMOVE_PORTS) {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $port || [string match "$port\\\[*" $name]} { odb::dbBTerm_destroy $bterm }
  }
}
write_verilog $::env(PROVED_VERILOG)
