# synchronized resets, each rooted at the test multiplexer behind its synchronizer

proc output_pin {cell} { return [get_pins -of_objects $cell -filter "direction == output"] }

proc liberty_flag {cell flag} { return [get_property [get_property $cell liberty_cell] $flag] }

# loads of a net, looking through buffers
proc loads_past_buffers {net} {
  set found {}
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[liberty_flag $cell is_buffer]} {
      lappend found {*}[loads_past_buffers [get_nets -of_objects [output_pin $cell]]]
    } else {
      lappend found $load
    }
  }
  return $found
}

proc reset_roots {} {
  set roots {}
  foreach flop [get_cells *_reset_sync.stage2_q*] {
    foreach load [loads_past_buffers [get_nets -of_objects [output_pin $flop]]] {
      set cell [get_cells -of_objects $load]
      if {[liberty_flag $cell is_sequential]} continue
      lappend roots [output_pin $cell]
    }
  }
  if {[llength $roots] != 2} {
    error "reset nets: [llength $roots] roots found, one for each of the two synchronizers planned"
  }
  return $roots
}

# buffers and inverters under a root, and the pins that they feed, with the inversion on the way to each
proc reset_fanout {root} {
  set cells {}
  set sinks {}
  set stack [list [list [get_nets -of_objects $root] 0 0]]
  while {[llength $stack]} {
    set stack [lassign $stack top]
    lassign $top net inverted depth
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[liberty_flag $cell is_buffer] || [liberty_flag $cell is_inverter]} {
        lappend cells $cell
        lappend stack [list [get_nets -of_objects [output_pin $cell]] \
          [expr {$inverted ^ [liberty_flag $cell is_inverter]}] [expr {$depth + 1}]]
      } else {
        lappend sinks [list $load $inverted $depth]
      }
    }
  }
  return [list $cells $sinks]
}

# Buffers and inverter pairs that earlier repairs left under a root are taken out, and every sink goes back on
# the root net.
proc flatten_reset {root} {
  set net [get_nets -of_objects $root]
  lassign [reset_fanout $root] cells sinks
  foreach sink $sinks {
    lassign $sink pin inverted depth
    if {$inverted} { error "reset nets: [get_full_name $pin] is behind an odd number of inverters" }
    if {$depth == 0} continue
    disconnect_pin [get_nets -of_objects $pin] $pin
    connect_pin $net $pin
  }
  foreach cell $cells {
    set inner [get_nets -of_objects [get_pins -of_objects $cell]]
    delete_instance $cell
    foreach old $inner {
      if {$old ne $net && ![llength [get_pins -quiet -of_objects $old]]} { delete_net $old }
    }
  }
  return [llength $cells]
}

# depth and insertion of a reset tree, from the root's arrival to the latest and earliest sink
proc reset_tree_summary {root} {
  lassign [reset_fanout $root] cells sinks
  set start [get_property $root arrival_max_rise]
  set levels {}
  set delays {}
  foreach sink $sinks {
    lassign $sink pin inverted level
    lappend levels $level
    lappend delays [expr {[get_property $pin arrival_max_rise] - $start}]
  }
  return [format "%s: %d sinks, %d buffers, %d to %d levels, insertion %.3f to %.3f ns" \
    [get_full_name $root] [llength $sinks] [llength $cells] [tcl::mathfunc::min {*}$levels] \
    [tcl::mathfunc::max {*}$levels] [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays]]
}
