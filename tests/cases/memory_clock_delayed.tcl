# deliberate test bug: the clock tree leaf that drives the first statistics memory swapped for a delay cell and
# its two nets routed again, so that the memory's clock comes late and the read-capture lead is lost. The wider
# cell is legalized with every other cell held, so that the extraction finds no short to refuse.
read_db $::env(STAGE_ODB)
set block [ord::get_db_block]
set memory [$block findInst {u_stats.gen_field\[0\].u_ram.u_macro}]
if {$memory eq "NULL"} { error "plant: no memory u_stats.gen_field\[0\].u_ram.u_macro" }

set driver NULL
foreach pin [[[$memory findITerm A_CLK] getNet] getITerms] {
  if {[$pin isOutputSignal]} { set driver [$pin getInst] }
}
if {$driver eq "NULL"} { error "plant: the memory's clock net has no driver" }
set was [[$driver getMaster] getName]
if {![$driver swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]]} {
  error "plant: [$driver getName] can't take sg13g2_dlygate4sd3_1"
}

set_thread_count 4
remove_fillers
global_route -start_incremental
set held {}
foreach inst [$block getInsts] {
  if {$inst ne $driver && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
foreach pin {A X} { odb::dbWire_destroy [[[$driver findITerm $pin] getNet] getWire] }
global_route -end_incremental
detailed_route
if {![design_is_routed]} { error "plant: the changed nets did not route" }
write_db $::env(STAGE_ODB)
puts "plant: [$driver getName] swapped from $was to sg13g2_dlygate4sd3_1 and routed again"
