source $::env(CFA_FLOW_DIR)/plan.tcl

# ports by interface, each bus in bit order
proc pin_bits {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![regexp "^($pattern)(\\\[(\[0-9\]+)\\\])?\$" $name -> base -> bit]} continue
    if {$bit eq ""} { set bit 0 }
    lappend found [list $base $bit $name]
  }
  return [lmap entry [lsort -index 1 -integer [lsort -index 0 $found]] { lindex $entry 2 }]
}

# spreads pins evenly over a stretch of one edge, alternating between two layers
proc place_stretch {names edge from to layers} {
  set box [[ord::get_db_block] getDieArea]
  set dbu [plan::dbu]
  set count [llength $names]
  if {!$count} { error "pins: nothing to place on $edge between $from and $to" }
  set step [expr {($to - $from) / double($count)}]
  set k 0
  foreach name $names {
    set along [expr {$from + ($k + 0.5) * $step}]
    switch $edge {
      west { set location [list [expr {[$box xMin] / double($dbu)}] $along] }
      east { set location [list [expr {[$box xMax] / double($dbu)}] $along] }
      south { set location [list $along [expr {[$box yMin] / double($dbu)}]] }
    }
    place_pin -pin_name $name -layer [lindex $layers [expr {$k % 2}]] -location $location -force_to_die_boundary
    incr k
  }
  return $count
}

lassign [plan::core] core_x0 core_y0 core_x1 core_y1
set width [expr {$core_x1 - $core_x0}]
set placed 0

# pixel input on the west edge and field drives on the east edge, lane by lane, lane 0 at the north
set lane_data [pin_bits s_axis_tdata]
set lane_drives [pin_bits m_axis_tdata]
set data_width [expr {[llength $lane_data] / [plan::lanes]}]
set drive_width [expr {[llength $lane_drives] / [plan::lanes]}]
for {set lane 0} {$lane < [plan::lanes]} {incr lane} {
  lassign [plan::lane_band $lane] x0 y0 x1 y1
  set margin [expr {0.05 * ($y1 - $y0)}]
  set bits [lrange $lane_data [expr {$lane * $data_width}] [expr {($lane + 1) * $data_width - 1}]]
  incr placed [place_stretch [lreverse $bits] west [expr {$y0 + $margin}] [expr {$y1 - $margin}] {Metal3 Metal5}]
  set bits [lrange $lane_drives [expr {$lane * $drive_width}] [expr {($lane + 1) * $drive_width - 1}]]
  incr placed [place_stretch [lreverse $bits] east [expr {$y0 + $margin}] [expr {$y1 - $margin}] {Metal3 Metal5}]
}

# stream controls on the north edge of lane band lanes/2, within a band of every lane: between lanes 1 and 2 at four
# lanes, between lanes 0 and 1 at three
set middle [lindex [plan::lane_band [expr {[plan::lanes] / 2}]] 3]
incr placed [place_stretch [pin_bits {s_axis_tvalid|s_axis_tuser|s_axis_tlast}] west [expr {$middle - 6}] [expr {$middle + 6}] {Metal3 Metal5}]
incr placed [place_stretch [pin_bits {m_axis_tvalid|m_axis_tuser|m_axis_tlast}] east [expr {$middle - 6}] [expr {$middle + 6}] {Metal3 Metal5}]

# table on the east edge beside the north-east corner
lassign [plan::northeast] x0 y0 x1 y1
set table [concat [pin_bits tbl_valid] [pin_bits tbl_order] [pin_bits tbl_duration]]
incr placed [place_stretch $table east [expr {$y0 + 20}] [expr {$y1 - 20}] {Metal3 Metal5}]

# south edge, west to east: scan inputs, test controls, core clock and reset at the middle, APB, scan outputs
set south [expr {$core_x0 + 0.10 * $width}]
incr placed [place_stretch [pin_bits scan_in] south $south [expr {$core_x0 + 0.20 * $width}] {Metal2 Metal4}]
incr placed [place_stretch [pin_bits {scan_en|test_mode}] south [expr {$core_x0 + 0.30 * $width}] [expr {$core_x0 + 0.31 * $width}] {Metal2 Metal4}]
incr placed [place_stretch [pin_bits {core_rst_n|core_clk}] south [expr {$core_x0 + 0.495 * $width}] [expr {$core_x0 + 0.505 * $width}] {Metal4 Metal2}]
set apb [concat [pin_bits {pclk|presetn|psel|penable|pwrite}] [pin_bits paddr] [pin_bits pwdata] [pin_bits prdata] [pin_bits {pready|pslverr}]]
incr placed [place_stretch $apb south [expr {$core_x0 + 0.60 * $width}] [expr {$core_x0 + 0.80 * $width}] {Metal2 Metal4}]
incr placed [place_stretch [pin_bits scan_out] south [expr {$core_x0 + 0.85 * $width}] [expr {$core_x0 + 0.95 * $width}] {Metal2 Metal4}]

# every signal port has its place
set ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} { incr ports }
}
if {$placed != $ports} { error "pins: $placed of $ports ports placed" }
puts "pins: $placed ports placed"
