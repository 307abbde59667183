# logic cells mapped onto free spare cells by weighted wire length, positions in um
#
# A net is one of three forms:
#   new WEIGHT ENDS          half perimeter of its ends, each {cell NAME} or {point X Y}
#   join WEIGHT CELL POINTS  a new load on a net as it stands, from the nearest of its pins
#   bit WEIGHT CELL SLOT     a detector input on the count bit that the slot holds
namespace eval spare_map {
  variable spares {}
  variable kind_spares {}
  variable cells {}
  variable assign {}
  variable taken {}
  variable nets {}
  variable touching {}
  variable slot_bits {}
  variable slot_nets {}
  variable bit_points {}
}

proc spare_map::add_spare {name kind x y} {
  variable spares
  variable kind_spares
  dict set spares $name [list $kind $x $y]
  dict lappend kind_spares $kind $name
}

proc spare_map::add_cell {name kind} {
  variable cells
  variable touching
  dict set cells $name $kind
  dict set touching $name {}
}

proc spare_map::add_net {form weight args} {
  variable nets
  variable touching
  variable slot_nets
  set index [llength $nets]
  lappend nets [list $form $weight {*}$args]
  switch $form {
    new {
      foreach end [lindex $args 0] {
        if {[lindex $end 0] eq "cell"} { dict lappend touching [lindex $end 1] $index }
      }
    }
    join {
      dict lappend touching [lindex $args 0] $index
    }
    bit {
      dict lappend touching [lindex $args 0] $index
      dict set slot_nets [lindex $args 1] $index
    }
  }
  return $index
}

proc spare_map::set_bit {slot bit points} {
  variable slot_bits
  variable bit_points
  dict set slot_bits $slot $bit
  dict set bit_points $bit $points
}

proc spare_map::spot {cell} {
  variable assign
  variable spares
  return [lrange [dict get $spares [dict get $assign $cell]] 1 2]
}

proc spare_map::nearest {x y points} {
  set best Inf
  foreach point $points {
    lassign $point px py
    set best [expr {min($best, abs($x - $px) + abs($y - $py))}]
  }
  return $best
}

proc spare_map::net_cost {index} {
  variable nets
  variable slot_bits
  variable bit_points
  set net [lindex $nets $index]
  lassign $net form weight first second
  switch $form {
    new {
      set xs {}
      set ys {}
      foreach end $first {
        if {[lindex $end 0] eq "cell"} {
          lassign [spot [lindex $end 1]] x y
        } else {
          lassign [lrange $end 1 2] x y
        }
        lappend xs $x
        lappend ys $y
      }
      return [expr {$weight * ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    }
    join {
      return [expr {$weight * [nearest {*}[spot $first] $second]}]
    }
    bit {
      set points [dict get $bit_points [dict get $slot_bits $second]]
      return [expr {$weight * [nearest {*}[spot $first] $points]}]
    }
  }
}

proc spare_map::cost {indices} {
  set total 0.0
  foreach index $indices { set total [expr {$total + [net_cost $index]}] }
  return $total
}

proc spare_map::total {} {
  variable nets
  set indices {}
  for {set i 0} {$i < [llength $nets]} {incr i} { lappend indices $i }
  return [cost $indices]
}

proc spare_map::place {cell spare} {
  variable assign
  variable taken
  if {[dict exists $assign $cell]} { dict unset taken [dict get $assign $cell] }
  dict set assign $cell $spare
  dict set taken $spare $cell
}

# first pass: each cell in order takes the free spare of its kind nearest to its aim point
proc spare_map::seed {cell x y} {
  variable cells
  variable kind_spares
  variable spares
  variable taken
  set best ""
  foreach spare [dict get $kind_spares [dict get $cells $cell]] {
    if {[dict exists $taken $spare]} continue
    lassign [lrange [dict get $spares $spare] 1 2] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $spare] }
  }
  if {$best eq ""} { return 0 }
  place $cell [lindex $best 1]
  return 1
}

# moves a cell onto a spare of its kind, in exchange with the cell there if there is one, and gives the change of
# cost; a second move back undoes it
proc spare_map::move {cell spare} {
  variable assign
  variable taken
  variable touching
  set start [dict get $assign $cell]
  set other [expr {[dict exists $taken $spare] ? [dict get $taken $spare] : ""}]
  set indices [dict get $touching $cell]
  if {$other ne ""} { set indices [lsort -unique -integer [concat $indices [dict get $touching $other]]] }
  set base [cost $indices]
  dict set assign $cell $spare
  dict set taken $spare $cell
  if {$other ne ""} {
    dict set assign $other $start
    dict set taken $start $other
  } else {
    dict unset taken $start
  }
  return [expr {[cost $indices] - $base}]
}

# exchanges the count bits of two detector inputs and gives the change of cost
proc spare_map::swap_bits {one other} {
  variable slot_bits
  variable slot_nets
  set indices [list [dict get $slot_nets $one] [dict get $slot_nets $other]]
  set base [cost $indices]
  set first [dict get $slot_bits $one]
  dict set slot_bits $one [dict get $slot_bits $other]
  dict set slot_bits $other $first
  return [expr {[cost $indices] - $base}]
}

# Annealing over these moves, from a fixed seed so that a run repeats. Moves that gain nothing alone, such as
# taking a whole subtree to another cluster, get through at the start; the best mapping seen is kept.
proc spare_map::anneal {moves seed start_temperature} {
  variable cells
  variable kind_spares
  variable assign
  variable slot_bits
  expr {srand($seed)}
  set names [dict keys $cells]
  set slots [dict keys $slot_bits]
  set current [total]
  set best [list $current $assign $slot_bits]
  for {set step 0} {$step < $moves} {incr step} {
    set temperature [expr {$start_temperature * pow(0.001, double($step) / $moves)}]
    if {rand() < 0.8} {
      set cell [lindex $names [expr {int(rand() * [llength $names])}]]
      set choices [dict get $kind_spares [dict get $cells $cell]]
      set spare [lindex $choices [expr {int(rand() * [llength $choices])}]]
      set start [dict get $assign $cell]
      if {$spare eq $start} continue
      set delta [move $cell $spare]
      set undo [list move $cell $start]
    } else {
      set one [lindex $slots [expr {int(rand() * [llength $slots])}]]
      set other [lindex $slots [expr {int(rand() * [llength $slots])}]]
      if {[lindex $one 0] ne [lindex $other 0] || [lindex $one 1] eq [lindex $other 1]} continue
      set delta [swap_bits $one $other]
      set undo [list swap_bits $one $other]
    }
    if {$delta > 0 && rand() >= exp(-$delta / $temperature)} {
      {*}$undo
      continue
    }
    set current [expr {$current + $delta}]
    if {$current < [lindex $best 0] - 1e-6} { set best [list $current $assign $slot_bits] }
  }
  variable taken
  lassign $best current assign slot_bits
  set taken {}
  dict for {cell spare} $assign { dict set taken $spare $cell }
  return $current
}

# moves to free spares, exchanges of like cells and of count bits between detector inputs, while any gains
proc spare_map::improve {{rounds 40}} {
  variable cells
  variable kind_spares
  variable assign
  variable taken
  variable slot_bits
  set names [dict keys $cells]
  set slots [dict keys $slot_bits]
  for {set round 0} {$round < $rounds} {incr round} {
    set gain 0.0
    foreach cell $names {
      set start [dict get $assign $cell]
      set best [list 0.0 $start]
      foreach spare [dict get $kind_spares [dict get $cells $cell]] {
        if {[dict exists $taken $spare]} continue
        set delta [move $cell $spare]
        move $cell $start
        if {$delta < [lindex $best 0] - 1e-6} { set best [list $delta $spare] }
      }
      if {[lindex $best 1] ne $start} {
        move $cell [lindex $best 1]
        set gain [expr {$gain - [lindex $best 0]}]
      }
    }
    for {set i 0} {$i < [llength $names]} {incr i} {
      set one [lindex $names $i]
      foreach other [lrange $names [expr {$i + 1}] end] {
        if {[dict get $cells $one] ne [dict get $cells $other]} continue
        set start [dict get $assign $one]
        set delta [move $one [dict get $assign $other]]
        if {$delta < -1e-6} {
          set gain [expr {$gain - $delta}]
        } else {
          move $one $start
        }
      }
    }
    for {set i 0} {$i < [llength $slots]} {incr i} {
      set one [lindex $slots $i]
      foreach other [lrange $slots [expr {$i + 1}] end] {
        if {[lindex $one 0] ne [lindex $other 0] || [lindex $one 1] eq [lindex $other 1]} continue
        set delta [swap_bits $one $other]
        if {$delta < -1e-6} {
          set gain [expr {$gain - $delta}]
        } else {
          swap_bits $one $other
        }
      }
    }
    if {$gain < 1e-3} break
  }
  return $round
}
