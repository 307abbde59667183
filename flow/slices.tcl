# lane pipeline registers: gen_lane[N].u_lane.sNN_<name>[<bits>], with or without _reg and escapes
proc slice_registers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^gen_lane\[([0-9]+)\]\.u_lane\.s([0-9][0-9])_([A-Za-z0-9_]+?)(?:_reg)?((?:\[[0-9]+\])*)(?:\$\S*)?$} \
          $name -> lane stage field bits]} continue
    set index [lmap bit [regexp -all -inline {[0-9]+} $bits] { format %05d $bit }]
    dict lappend found [list [scan $lane %d] [scan $stage %d]] [list "$field [join $index .]" $inst]
  }
  return $found
}

# slice of lane p, stage s: the lane's row band and the stage's sixteenth of the core's width, in microns
proc slice_box {lane stage} {
  lassign [plan::core] x0 y0 x1 y1
  set pitch [expr {($x1 - $x0) / $plan::stages}]
  lassign [plan::lane_band $lane] bx0 by0 bx1 by1
  return [list [expr {$x0 + $stage * $pitch}] $by0 [expr {$x0 + ($stage + 1) * $pitch}] $by1]
}
