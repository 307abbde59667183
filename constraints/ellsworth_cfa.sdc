# sign-off names the mode in SIGNOFF_MODE; the flow and synthesis take the functional mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {$mode ni {func shift}} { error "ellsworth_cfa.sdc: unknown mode $mode" }

# clocks
if {$mode eq "func"} {
  create_clock -name core_clk -period 7.501 [get_ports core_clk]
  create_clock -name pclk -period 20.0 [get_ports pclk]
} else {
  # pclk comes from the tester's source of core_clk, so the two clocks are timed together in shift
  create_clock -name core_clk -period 40.0 [get_ports core_clk]
  create_clock -name pclk -period 40.0 [get_ports pclk]
}
set_clock_uncertainty -setup 0.225 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# modes
if {$mode eq "func"} {
  # functional mode: scan shift off and the reset synchronizers in use
  set_case_analysis 0 [get_ports scan_en]
  # functional mode: no test bypass of resets and clock gates
  set_case_analysis 0 [get_ports test_mode]
} else {
  # shift mode: every scan flop takes its scan input and every clock gate is open
  set_case_analysis 1 [get_ports scan_en]
  # shift mode: the tester drives both resets straight past their synchronizers
  set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set apb_edge [at_mean_arrival pclk]
set core_period [get_property [get_clocks core_clk] period]
set apb_period [get_property [get_clocks pclk] period]

# pixel input, west edge
set pixel_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}]
if {$mode eq "func"} {
  set_input_delay {*}$core_edge -max 3.0 $pixel_in
} else {
  set_input_delay {*}$core_edge -max [expr {0.25 * $core_period}] $pixel_in
}
set_input_delay {*}$core_edge -min 0.0 $pixel_in

# field drives and table, east edge
set field_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast tbl_duration[*] tbl_order[*] tbl_valid}]
if {$mode eq "func"} {
  set_output_delay {*}$core_edge -max 3.75 $field_out
} else {
  set_output_delay {*}$core_edge -max [expr {0.25 * $core_period}] $field_out
}
set_output_delay {*}$core_edge -min 0.0 $field_out

# APB, south edge
set apb_in [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_out [get_ports {prdata[*] pready pslverr}]
if {$mode eq "func"} {
  set_input_delay {*}$apb_edge -max 9.0 $apb_in
  set_output_delay {*}$apb_edge -max 9.0 $apb_out
} else {
  set_input_delay {*}$apb_edge -max [expr {0.25 * $apb_period}] $apb_in
  set_output_delay {*}$apb_edge -max [expr {0.25 * $apb_period}] $apb_out
}
set_input_delay {*}$apb_edge -min 0.0 $apb_in
set_output_delay {*}$apb_edge -min 0.0 $apb_out

# test ports
set scan_en_ports [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -max [expr {0.25 * $core_period}] $scan_en_ports
set_input_delay {*}$core_edge -min 0.0 $scan_en_ports

# scan ports, each on the clock of its chain's flop at the port
proc register_clock {pin} {
  set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]
  if {[llength $clock_pin] != 1} { return {} }
  set clock [get_property $clock_pin clocks]
  if {[llength $clock] != 1} { return {} }
  return [get_full_name $clock]
}

# the clock of the flop that ends a scan chain, which drives the chain's output through one buffer; core_clk
# where none does yet, as before the chains are stitched
proc chain_end_clock {port} {
  set driver [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]] -filter "direction == output"]
  if {[llength $driver] != 1} { return core_clk }
  set input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  if {[llength $input] != 1} { return core_clk }
  set source [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"]
  if {[llength $source] != 1} { return core_clk }
  set clock [register_clock $source]
  if {$clock eq ""} { return core_clk }
  return $clock
}

# The clock of the flop that starts a scan chain, found through the buffers and inverters that repair may put
# between the port and the flop, past antenna diodes, or core_clk while the port drives nothing, as before the
# chains are stitched.
# A stitched input that reaches anything but one clocked register stops the constraints, since a guessed clock
# would leave its chain untimed.
proc chain_start_clock {port} {
  set name [get_full_name $port]
  set loads [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"]
  if {![llength $loads]} { return core_clk }
  set ends {}
  while {[llength $loads]} {
    set next {}
    foreach pin $loads {
      set cell [get_cells -of_objects $pin]
      set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
      # antenna diodes
      if {![llength $output]} continue
      set model [get_property $cell liberty_cell]
      if {$model eq "" || !([get_property $model is_buffer] || [get_property $model is_inverter])} {
        lappend ends $pin
        continue
      }
      lappend next {*}[get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction == input"]
    }
    set loads $next
  }
  set names [lmap pin $ends { get_full_name $pin }]
  if {[llength $ends] != 1} { error "scan input $name reaches [llength $ends] pins past its buffers: $names" }
  set clock [register_clock [lindex $ends 0]]
  if {$clock eq ""} { error "scan input $name reaches $names, which is not a register on one clock" }
  return $clock
}

set test_edge [dict create core_clk $core_edge pclk $apb_edge]
foreach {command ports find_clock} {set_input_delay scan_in[*] chain_start_clock set_output_delay scan_out[*] chain_end_clock} {
  foreach port [get_ports $ports] {
    set clock [$find_clock $port]
    set budget [expr {0.25 * [get_property [get_clocks $clock] period]}]
    $command {*}[dict get $test_edge $clock] -max $budget $port
    $command {*}[dict get $test_edge $clock] -min 0.0 $port
  }
}

# resets
if {$mode eq "func"} {
  # core_rst_n is asserted at any time and released through its synchronizer: bound its wire, no hold check
  set_max_delay 7.5 -ignore_clock_latency -from [get_ports core_rst_n]
  # core_rst_n has no clock: its release is taken up by the synchronizer
  set_false_path -hold -from [get_ports core_rst_n]
  # presetn is asserted at any time and released through its synchronizer: bound its wire, no hold check
  set_max_delay 7.5 -ignore_clock_latency -from [get_ports presetn]
  # presetn has no clock: its release is taken up by the synchronizer
  set_false_path -hold -from [get_ports presetn]
} else {
  set_input_delay {*}$core_edge -max [expr {0.25 * $core_period}] [get_ports core_rst_n]
  set_input_delay {*}$core_edge -min 0.0 [get_ports core_rst_n]
  set_input_delay {*}$apb_edge -max [expr {0.25 * $apb_period}] [get_ports presetn]
  set_input_delay {*}$apb_edge -min 0.0 [get_ports presetn]
}

# configuration and status handshake between pclk and core_clk
proc crossing_ends {prefix clock} {
  set ends {}
  foreach pin [all_registers -clock $clock -data_pins] {
    if {[string match $prefix* [get_full_name $pin]]} { lappend ends $pin }
  }
  return $ends
}
if {$mode eq "func"} {
  set to_core [crossing_ends u_config_sync. core_clk]
  set to_apb [crossing_ends u_config_sync. pclk]
  # request, held data and acknowledge cross by a 4-phase handshake: bound the wire within one core period
  set_max_delay 7.5 -ignore_clock_latency -from [get_clocks pclk] -to $to_core
  # the core samples pclk data only once the handshake holds it still
  set_false_path -hold -from [get_clocks pclk] -to $to_core
  # acknowledge and status cross back by the same handshake: bound the wire within one core period
  set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to $to_apb
  # the pclk side samples core data only once the handshake holds it still
  set_false_path -hold -from [get_clocks core_clk] -to $to_apb
}

# scan chains between pclk and core_clk
if {$mode eq "func"} {
  # Scan data crosses between the clocks where a chain changes clock behind its lockup latch, and scan_en holds it
  # off in functional mode: bound the wire within one core period. Hold on these paths is judged in shift mode,
  # where both clocks come from one source.
  foreach {from to} {core_clk pclk pclk core_clk} {
    set scan_ends [crossing_ends */SCD $to]
    if {![llength $scan_ends]} continue
    set_max_delay 7.5 -ignore_clock_latency -from [get_clocks $from] -to $scan_ends
    set_false_path -hold -from [get_clocks $from] -to $scan_ends
  }
}

# functional crossings in shift mode
if {$mode eq "shift"} {
  # Shift mode only shifts: scan_en selects every flop's scan input, so the functional inputs of the handshake's
  # capture flops take nothing from the other clock. Their scan inputs, and every chain, stay timed.
  proc functional_ends {prefix clock} {
    set ends {}
    foreach pin [crossing_ends $prefix $clock] {
      if {[get_property $pin lib_pin_name] eq "D"} { lappend ends $pin }
    }
    return $ends
  }
  set_false_path -hold -from [get_clocks pclk] -to [functional_ends u_config_sync. core_clk]
  # the same holds for the status flops on the pclk side
  set_false_path -hold -from [get_clocks core_clk] -to [functional_ends u_config_sync. pclk]
}
