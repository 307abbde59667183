# buffer trees like a clock's, for the synchronized resets and the scan enable
# Every buffer drives at most the library's fanout limit of 8, stands at the middle of its loads and takes the
# smallest size that gives the edges asked for there.
source $::env(CFA_FLOW_DIR)/reset_nets.tcl
source $::env(CFA_FLOW_DIR)/plan.tcl

namespace eval tree {
  variable fanout 8
  # Crosstalk from neighbouring wires could glitch a tree's signal on a longer branch, even from the largest
  # buffer.
  variable reach 600.0
  variable sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
}

proc microns {value} { return [expr {$value / double([[[ord::get_db] getTech] getDbUnitsPerMicron])}] }

proc pin_place {pin} {
  set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# groups of at most size items {pin x y}, cut across the wider side in proportion to the groups on each side
proc clusters {items size} {
  set count [llength $items]
  if {$count <= $size} { return [list $items] }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set groups [expr {($count + $size - 1) / $size}]
  set cut [expr {$count * ($groups / 2) / $groups}]
  return [concat [clusters [lrange $sorted 0 [expr {$cut - 1}]] $size] [clusters [lrange $sorted $cut end] $size]]
}

# The centre of a group can fall on a memory. The buffer then goes just outside the memory's halo, on the
# nearest side, since the legalizer would otherwise carry it far off.
proc middle {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1] / [llength $items]}]
    set y [expr {$y + [lindex $item 2] / [llength $items]}]
  }
  set margin [expr {$plan::halo + 5.0}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[microns [$box xMin]] - $margin}]
    set y0 [expr {[microns [$box yMin]] - $margin}]
    set x1 [expr {[microns [$box xMax]] + $margin}]
    set y1 [expr {[microns [$box yMax]] + $margin}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set sides [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -real -index 0 $sides] 0] distance x y
  }
  return [list $x $y]
}

proc load_slew {buffer} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects [output_pin $buffer]] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# buffers under a net, the top first
proc tree_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {![liberty_flag $cell is_buffer]} continue
      lappend found $cell
      lappend nets [get_nets -of_objects [output_pin $cell]]
    }
  }
  return $found
}

# A tree for every load of a flat net, whose driver stands at source, sized for edges of slew ns at its loads.
# The tree and the net are held from then on, so that the repairs of later steps leave them as built.
proc tree::build {net source name slew} {
  variable fanout
  variable reach
  variable sizes

  # levels, from the loads up to a single buffer
  set loads [get_pins -of_objects $net -filter "direction == input"]
  while {1} {
    set level {}
    foreach group [clusters [lmap pin $loads { list $pin {*}[pin_place $pin] }] $fanout] {
      lappend level [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap item $group { lindex $item 0 }] \
        -location [middle $group] -buffer_name $name -net_name $name]
    }
    if {[llength $level] == 1} break
    set loads [lmap buffer $level { get_pins -of_objects $buffer -filter "direction == input" }]
  }

  # The driver can be too weak for the long way to the top of the tree, so a buffer beside it drives that wire.
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location $source -buffer_name $name -net_name $name

  # a buffer half way along each branch over the reach
  foreach buffer [tree_buffers $net] {
    lassign [pin_place [output_pin $buffer]] x y
    foreach load [get_pins -of_objects [get_nets -of_objects [output_pin $buffer]] -filter "direction == input"] {
      lassign [pin_place $load] load_x load_y
      if {abs($load_x - $x) + abs($load_y - $y) <= $reach} continue
      set half_way [middle [list [list {} $x $y] [list {} $load_x $load_y]]]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $load] -location $half_way -buffer_name $name \
        -net_name $name
    }
  }

  # sizes, the lowest level first
  estimate_parasitics -placement
  set buffers [tree_buffers $net]
  foreach buffer [lreverse $buffers] {
    foreach size $sizes {
      replace_cell $buffer $size
      if {[load_slew $buffer] <= $slew} break
    }
  }

  set_dont_touch [concat $net $buffers [lmap buffer $buffers { get_nets -of_objects [output_pin $buffer] }]]
  return $buffers
}
