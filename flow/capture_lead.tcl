# read-capture clock lead
# The capture flops of each memory must be clocked at least 0.4 ns after its A_CLK pin on the routed layout, since
# the read path has no slack without it. The tree builder does not aim at this, so where the built tree gives less
# than the aim, delay cells go on the capture flops' leaf nets, one for each 0.35 ns short. The aim is 70 ps over the
# limit, because routing took up to 60 ps from the lead that is estimated here (run 038).
set lead 0.47
set step 0.35
set delay_cell sg13g2_dlygate4sd1_1
estimate_parasitics -placement

set inserted 0
set rebuffered 0
foreach macro [get_cells -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"] {
  set memory_clock ""
  set clocks {}
  foreach pin [get_pins -of_objects $macro] {
    set name [get_property $pin lib_pin_name]
    if {$name eq "A_CLK"} { set memory_clock [get_property $pin arrival_max_rise] }
    if {![string match A_DOUT* $name]} continue
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      lappend clocks [get_pins -of_objects [get_cells -of_objects $load] -filter "is_register_clock == 1"]
    }
  }
  set earliest [tcl::mathfunc::min {*}[lmap clock $clocks { get_property $clock arrival_max_rise }]]
  set short [expr {$lead - ($earliest - $memory_clock)}]
  puts [format "capture lead: %s %.3f ns" [get_full_name $macro] [expr {$earliest - $memory_clock}]]
  if {$short <= 0} continue

  set leaves [lsort -unique [lmap clock $clocks { get_full_name [get_nets -of_objects $clock] }]]
  set leaf_buffers [lmap leaf $leaves {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets $leaf] -filter "direction == output"]]
    set buffer [get_property $driver ref_name]
    expr {[string match sg13g2_buf_* $buffer] ? $buffer : "sg13g2_buf_4"}
  }]
  for {set k 0} {$k < ceil($short / $step)} {incr k} {
    foreach leaf $leaves {
      insert_buffer -net $leaf -buffer_cell $delay_cell
      incr inserted
    }
  }

  # a delay cell is too weak to drive a leaf of flops (0.18 ns clock slew at the typical corner), so the
  # leaf's own buffer type comes after the delay cells and drives the flops
  foreach leaf $leaves leaf_buffer $leaf_buffers {
    insert_buffer -net $leaf -buffer_cell $leaf_buffer
    incr rebuffered
  }
}
puts "capture lead: $inserted delay cells inserted, $rebuffered leaves driven by their own buffer type after them"
if {$inserted} { estimate_parasitics -placement }
