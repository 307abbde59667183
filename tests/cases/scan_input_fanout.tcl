# scan_in[0] made to feed the scan input of a second flop as well, after which the constraints must stop
source $::env(CFA_FLOW_DIR)/load_stage.tcl
set block [ord::get_db_block]

set input [[$block findBTerm {scan_in[0]}] getNet]
set buffer [[lindex [$input getITerms] 0] getInst]
foreach pin [$buffer getITerms] {
  if {[$pin isOutputSignal]} { set chain_start [$pin getNet] }
}

foreach inst [$block getInsts] {
  set scan_pin [$inst findITerm SCD]
  if {$scan_pin eq "NULL" || [$scan_pin getNet] eq $chain_start} continue
  $scan_pin disconnect
  $scan_pin connect $chain_start
  puts "planted: [$inst getName] takes its scan input from [$chain_start getName]"
  break
}

read_sdc $::env(CFA_SDC)
