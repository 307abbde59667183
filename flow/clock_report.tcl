# clock trees of a routed stage at one corner, on the extracted wires: insertion delay and its spread over the
# register clock pins of each clock, the read-capture lead of each memory, and the fanout of every clock net.
# Fails where a memory's lead is under 0.4 ns at the slow corner, or a clock net drives more than the library's
# 8 pins. The lead is judged at the slow corner only, where the memory's read path needs it (design review,
# finding 2); at the fast corner the clock-to-output and the lead shrink together, and the lead is only reported.
source $::env(CFA_FLOW_DIR)/load_stage.tcl
if {![design_is_routed]} { error "clock report: $::env(STAGE_ODB) is not routed" }
source $::env(CFA_FLOW_DIR)/extract.tcl

set lead_limit 0.4
set fanout_limit 8
set failures 0
puts "corner $corner, extracted wires"

# insertion delay: the latest rising arrival at each register clock pin, flops, latches and memories apart
proc arrival {pin} { return [get_property $pin arrival_max_rise] }
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set groups {flops {} memories {}}
  foreach pin [all_registers -clock $name -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set group [expr {[get_property $cell ref_name] eq "RM_IHPSG13_2P_512x32_c2_bm_bist" ? "memories" : "flops"}]
    set value [arrival $pin]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} { error "clock report: no arrival at [get_full_name $pin]" }
    dict lappend groups $group $value
  }
  dict for {group values} $groups {
    if {![llength $values]} continue
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "clock %-8s %-8s pins %6d  insertion %.3f to %.3f ns  spread %.3f ns" $name $group [llength $values] \
      $low $high [expr {$high - $low}]]
  }
}

# read-capture lead: earliest capture flop clock after the memory's A_CLK
foreach macro [get_cells -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"] {
  set memory_clock ""
  set clocks {}
  foreach pin [get_pins -of_objects $macro] {
    set pin_name [get_property $pin lib_pin_name]
    if {$pin_name eq "A_CLK"} { set memory_clock [arrival $pin] }
    if {![string match A_DOUT* $pin_name]} continue
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      lappend clocks {*}[get_pins -of_objects [get_cells -of_objects $load] -filter "is_register_clock == 1"]
    }
  }
  if {$memory_clock eq "" || [llength $clocks] != 32} {
    puts "FAIL lead [get_full_name $macro]: A_CLK arrival '$memory_clock', [llength $clocks] capture flops of 32"
    incr failures
    continue
  }
  set earliest [tcl::mathfunc::min {*}[lmap pin $clocks { arrival $pin }]]
  set lead [expr {$earliest - $memory_clock}]
  set verdict [expr {$corner ne "slow" ? "INFO" : $lead >= $lead_limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr failures }
  puts [format "%s lead %s: A_CLK %.3f ns, first capture clock %.3f ns, lead %.3f ns (at least %.1f at the slow corner)" $verdict \
    [get_full_name $macro] $memory_clock $earliest $lead $lead_limit]
}

# fanout of the clock nets
set nets 0
set widest 0
set over 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  incr nets
  set loads 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} { incr loads } }
  set widest [expr {max($widest, $loads)}]
  if {$loads > $fanout_limit} {
    incr over
    if {$over <= 10} { puts "clock net [$net getName] drives $loads pins" }
  }
}
if {!$nets} { error "clock report: no clock nets in the database" }
set verdict [expr {$over ? "FAIL" : "PASS"}]
if {$over} { incr failures }
puts "$verdict fanout: $nets clock nets, at most $widest loads, $over over $fanout_limit"

set gates [llength [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp*"]]
puts "clock gates: $gates"
if {$failures} {
  puts "FAIL clock report at the $corner corner: $failures failures"
  exit 1
}
puts "PASS clock report at the $corner corner"
