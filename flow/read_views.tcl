set design $::env(DESIGN)
set views $::env(VIEWS_DIR)
set out $::env(READBACK_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)
set failures 0
set_thread_count 1

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc finish {} {
  if {$::failures} {
    puts "FAIL view read-back in $::mode mode at the $::corner corner: $::failures failed"
    exit 1
  }
  puts "PASS view read-back in $::mode mode at the $::corner corner"
  exit 0
}
proc base {port} { regsub {\[[0-9]+\]$} $port {} }
proc matches {patterns port} {
  foreach pattern $patterns {
    if {[string match $pattern [base $port]]} { return 1 }
  }
  return 0
}

# every view present and readable
set missing 0
set heads [list $design.gds "\x00\x06\x00\x02" $design.lef VERSION $design.v module $design.spef *SPEF $design.sdc create_clock]
foreach view_mode {func shift} {
  foreach view_corner {slow fast} { lappend heads ${design}_${view_mode}_$view_corner.lib library }
}
foreach {view head} $heads {
  set file $views/$view
  if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} {
    fail "view $file: missing, empty or unreadable"
    incr missing
    continue
  }
  set handle [open $file rb]
  set start [read $handle 65536]
  close $handle
  if {[string first $head $start] < 0} {
    fail "view $file: no '[string trim $head "\x00\x02\x06"]' in its first 64 kB"
    incr missing
  }
}
if {$missing} finish
puts "PASS views: GDS, LEF, Liberty of both modes at the slow and fast corners, netlist, SPEF and SDC in $views"

# technology and the block's abstract
if {[catch {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $views/$design.lef
} message]} {
  fail "view $views/$design.lef: $message"
  finish
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail "view $views/$design.lef: no macro $design"
  finish
}

# pins as the LEF has them, before the Liberty can set their directions
set lef_ports {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  dict set lef_ports [$term getName] [string tolower [$term getIoType]]
}

# the block's model of this mode and corner, with the cells' library for the drivers
set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set library ${design}_${mode}_$corner
set model $views/$library.lib
set model_name "$mode $corner Liberty"
if {[catch {
  read_liberty $platform/lib/sg13g2_stdcell_$corner_name.lib
  read_liberty $model
} message]} {
  fail "view $model: $message"
  finish
}
set model_cell [get_lib_cells -quiet $library/$design]
if {![llength $model_cell]} {
  fail "view $model: no cell $design in library $library"
  finish
}

# pins of the LEF against the Liberty: names, directions and bus widths
set lib_ports {}
foreach pin [get_lib_pins -of_objects $model_cell] {
  dict set lib_ports [get_full_name $pin] [get_property $pin direction]
}
set disagree 0
foreach {name direction} $lef_ports {
  if {![dict exists $lib_ports $name]} {
    fail "port $name: $direction in the LEF, not in the $model_name"
    incr disagree
  } elseif {[dict get $lib_ports $name] ne $direction} {
    fail "port $name: $direction in the LEF, [dict get $lib_ports $name] in the $model_name"
    incr disagree
  }
}
foreach name [dict keys $lib_ports] {
  if {![dict exists $lef_ports $name]} {
    fail "port $name: in the $model_name, not in the LEF"
    incr disagree
  }
}
foreach view {lef lib} {
  set widths($view) {}
  foreach name [dict keys [set ${view}_ports]] { dict incr widths($view) [base $name] }
}
dict for {name width} $widths(lef) {
  if {[dict exists $widths(lib) $name] && [dict get $widths(lib) $name] != $width} {
    fail "port $name: $width bits wide in the LEF, [dict get $widths(lib) $name] in the $model_name"
    incr disagree
  }
}
if {$disagree} finish
puts "PASS ports: [dict size $lef_ports] pins in [dict size $widths(lef)] ports agree between the LEF and the $model_name\
  in name, direction and width"

# wrapper with the block placed once, its ports those of the LEF
set wrapper $out/${design}_chip.v
set handle [open $wrapper w]
puts $handle "module ${design}_chip ([join [dict keys $widths(lef)] {, }]);"
dict for {name width} $widths(lef) {
  if {[dict exists $lef_ports $name]} {
    puts $handle "  [dict get $lef_ports $name] $name;"
  } else {
    puts $handle "  [dict get $lef_ports $name\[0\]] \[[expr {$width - 1}]:0\] $name;"
  }
}
puts $handle "  $design u_block ([join [lmap name [dict keys $widths(lef)] { string cat .$name ($name) }] {, }]);"
puts $handle "endmodule"
close $handle
if {[catch {
  read_verilog $wrapper
  link_design ${design}_chip
} message]} {
  fail "view $model does not link in $wrapper: $message"
  finish
}
set linked [get_property [get_cells u_block] liberty_cell]
if {$linked eq "" || [get_full_name $linked] ne "$library/$design"} {
  fail "view $model does not link: u_block has no Liberty cell $design"
  finish
}
puts "PASS link: u_block in ${design}_chip takes $design from $library"

# the specification's clocks, drivers, loads and budgets
proc spec_clock {name period hold setup optional} {
  if {![llength [get_ports -quiet $name]]} {
    if {!$optional} { fail "limits: no port for clock $name" }
    return
  }
  create_clock -name $name -period $period [get_ports $name]
  set_clock_uncertainty -hold $hold [get_clocks $name]
  set_clock_uncertainty -setup $setup [get_clocks $name]
}
proc spec_drive {patterns driver load} {
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![matches $patterns $name]} continue
    if {$driver ne "" && ![info exists ::driver($name)]} { set ::driver($name) $driver }
    if {$load ne "" && ![info exists ::load($name)]} { set ::load($name) $load }
  }
}
proc spec_budget {direction patterns unit low high optional} {
  set found 0
  foreach port [get_ports -quiet -filter "direction == $direction" *] {
    set name [get_full_name $port]
    if {![matches $patterns $name]} continue
    incr found
    if {![info exists ::budget($direction,$name)]} { set ::budget($direction,$name) [list $unit $low $high] }
  }
  if {!$found && !$optional} { fail "limits: the $direction budget of {$patterns} names no port" }
}
source $out/limits_$mode.tcl
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[info exists driver($name)]} { set_driving_cell -lib_cell $driver($name) $port }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {[info exists load($name)]} { set_load [expr {$load($name) / 1000.0}] $port }
}
set_propagated_clock [all_clocks]

# on-chip variation, as at the block's own sign-off
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# latency that the chip's tree must balance: the Liberty's clock tree paths, seen from the wrapper's clock ports
proc rising_latency {clock args} {
  sta::redirect_string_begin
  report_clock_latency -clock $clock -digits 4 {*}$args
  set text [sta::redirect_string_end]
  if {![regexp {rise -> rise\s.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency\n} $text -> low high]} {
    fail "clock $clock: report_clock_latency not parsed"
    return {}
  }
  return [list $low $high]
}
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set inside [rising_latency $name -include_internal_latency]
  set outside [rising_latency $name]
  if {![llength $inside] || ![llength $outside]} continue
  if {[lindex $inside 1] <= [lindex $outside 1]} {
    fail "clock $name: the $model_name carries no clock tree path on $name"
    continue
  }
  set latency($name) $inside
}
if {$failures} finish

# interfaces, and the clock on which the chip launches each input. Test ports, resets and outputs take the clocks
# that their model arcs relate them to, since each scan chain starts and ends on the clock of its own flops.
set interfaces {
  s_axis_        input  {s_axis_*}                          core_clk
  {m_axis_ tbl_} output {m_axis_* tbl_*}                    {}
  APB            input  {paddr psel penable pwrite pwdata}  pclk
  APB            output {prdata pready pslverr}             {}
  test           input  {scan_in scan_en test_mode}         {}
  test           output {scan_out}                          {}
}
# in shift mode the tester drives the resets straight past their synchronizers
if {$mode eq "shift"} { lappend interfaces resets input {core_rst_n presetn} {} }
proc budget {direction name clock} {
  lassign $::budget($direction,$name) unit low high
  if {$unit eq "pct"} {
    set period [get_property [get_clocks $clock] period]
    set low [expr {$low * $period / 100.0}]
    set high [expr {$high * $period / 100.0}]
  }
  return [list $low $high]
}
set untimed {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {[llength [get_clocks -quiet $name]]} continue
  set clocks {}
  foreach {label group_direction patterns clock} $interfaces {
    if {$group_direction eq $direction && [matches $patterns $name]} {
      set group($name) $label
      lappend members($label,$direction) $name
      set clocks $clock
    }
  }
  if {![llength $clocks]} {
    foreach clock [array names latency] {
      if {[llength [get_timing_edges -from u_block/$clock -to u_block/$name]]} { lappend clocks $clock }
    }
  }
  if {![info exists group($name)] || ![llength $clocks] || ![info exists budget($direction,$name)]} {
    lappend untimed $name
    continue
  }
  # Port budgets count from the chip's registers, which the chip's tree clocks with the block's latest register,
  # so every budget is moved by the Liberty's longest clock tree path.
  foreach clock $clocks {
    lassign [budget $direction $name $clock] low high
    set shift [lindex $latency($clock) 1]
    if {$direction eq "input"} {
      set_input_delay -clock $clock -add_delay -max [expr {$high + $shift}] $port
      set_input_delay -clock $clock -add_delay -min [expr {$low + $shift}] $port
    } else {
      set_output_delay -clock $clock -add_delay -max [expr {$high - $shift}] $port
      set_output_delay -clock $clock -add_delay -min [expr {$low - $shift}] $port
    }
  }
}
puts "INFO not timed at the boundary: [join [lsort -dictionary $untimed] { }]"

# worst boundary slack of each interface in the wrapper
set sides {input -from output -to}
set readback {}
foreach {label direction patterns clock} $interfaces {
  foreach {check delay} {setup max hold min} {
    set paths {}
    if {[info exists members($label,$direction)]} {
      set paths [find_timing_paths [dict get $sides $direction] [get_ports $members($label,$direction)] -path_delay $delay \
        -group_path_count 1 -sort_by_slack]
    }
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : ""}]
    if {![string is double -strict $slack]} {
      fail "read-back: no timed $check path [dict get $sides $direction] the $label ${direction}s"
      continue
    }
    set path [lindex $paths 0]
    set end [get_property $path [expr {$direction eq "input" ? "startpoint" : "endpoint"}]]
    dict set readback $label,$direction,$check [list $slack [get_full_name $end]]
  }
}

# the block's own figures in this mode and corner from the sign-off: endpoint slack, register clock arrivals and
# the mean arrival that its port budgets count from. Recovery and removal at a reset input stand beside the
# model's setup and hold.
set facts $::env(SIGNOFF_TIMING)/$mode/$corner_name/sta.tsv
if {[catch { open $facts } handle]} {
  fail "sign-off: $facts unreadable"
  finish
}
set block {}
set block_timed {}
set ports {}
foreach port [get_ports *] { dict set ports [get_full_name $port] 1 }
set line_number 0
while {[gets $handle line] >= 0} {
  incr line_number
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    slack {
      lassign $fields - - type - slack end start
      switch -- $type {
        setup - hold { set name $start; set direction input; set check $type }
        recovery - removal { set name $start; set direction input; set check [dict get {recovery setup removal hold} $type] }
        "output setup" - "output hold" { set name $end; set direction output; set check [lindex $type 1] }
        default continue
      }
      if {[dict exists $ports $name]} { dict set block_timed $name 1 }
      if {![info exists group($name)]} continue
      if {![string is double -strict $slack]} {
        fail "sign-off: $facts line $line_number not parsed"
        continue
      }
      set key $group($name),$direction,$check
      if {![dict exists $block $key] || $slack < [lindex [dict get $block $key] 0]} { dict set block $key [list $slack $name] }
    }
    sink - reference {
      lassign $fields kind clock - arrival
      if {![string is double -strict $arrival]} {
        fail "sign-off: $facts line $line_number not parsed"
        continue
      }
      if {$kind eq "sink"} { lappend arrivals($clock) $arrival } else { set mean($clock) $arrival }
    }
  }
}
close $handle

# table of both
set mode_name [dict get {func functional shift shift} $mode]
set rows [list "corner $corner ($corner_name), $mode_name mode, worst boundary slack in ns" \
  "block: the sign-off's worst endpoint whose path starts or ends at a port of the interface"]
set layout "%-14s %-6s  %-30s %-30s  %-30s %-30s"
lappend rows [string trimright [format $layout interface ports "read-back setup" "block setup" "read-back hold" "block hold"]]
foreach {label direction patterns clock} $interfaces {
  set row [list $label [expr {$direction eq "input" ? "in" : "out"}]]
  foreach check {setup hold} {
    foreach source {readback block} {
      set key $label,$direction,$check
      if {![dict exists [set $source] $key]} {
        if {$source eq "block"} { fail "sign-off: no $check slack of the $label ${direction}s in $facts" }
        lappend row -
        continue
      }
      lassign [dict get [set $source] $key] slack name
      lappend row [format "%7.3f at %s" $slack $name]
    }
  }
  lappend rows [string trimright [format $layout {*}$row]]
}
lappend rows "" "clock latency in ns: the Liberty's clock tree paths at the block's clock pin, and the block's register clock arrivals"
set layout "%-10s %-22s %-22s %s"
lappend rows [format $layout clock "read-back min to max" "block min to max" "block mean"]
foreach name [lsort [array names latency]] {
  if {![info exists arrivals($name)] || ![info exists mean($name)]} {
    fail "sign-off: no register clock arrivals of $name in $facts"
    continue
  }
  set block_range [list [tcl::mathfunc::min {*}$arrivals($name)] [tcl::mathfunc::max {*}$arrivals($name)]]
  lappend rows [format $layout $name [format "%.3f to %.3f" {*}$latency($name)] [format "%.3f to %.3f" {*}$block_range] \
    [format %.3f $mean($name)]]
}
set uncompared [lsort -dictionary [lmap name $untimed { expr {[dict exists $block_timed $name] ? $name : [continue]} }]]
if {[llength $uncompared]} {
  lappend rows "" "not compared, timed by the block but not at the read-back's boundary: [join $uncompared { }]"
}
set table [open $out/${mode}_$corner.txt w]
puts $table [join $rows \n]
close $table
if {!$failures} { puts "PASS sign-off: boundary slack and clock arrivals of every interface read from $facts" }
puts [join $rows \n]
finish
