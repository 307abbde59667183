source $::env(CFA_FLOW_DIR)/plan.tcl

# distance from a memory output to the flop's data input, in microns
proc pin_distance {from to} {
  set a [$from getBBox]
  set b [$to getBBox]
  set dx [expr {abs(([$a xMin] + [$a xMax]) - ([$b xMin] + [$b xMax])) / 2.0}]
  set dy [expr {abs(([$a yMin] + [$a yMax]) - ([$b yMin] + [$b yMax])) / 2.0}]
  return [expr {($dx + $dy) / double([plan::dbu])}]
}

# the other orientation of the same row, mirrored about the cell's vertical axis
set mirrored {R0 MY MY R0 MX R180 R180 MX}

# Each A_DOUT pin drives the data input of one read-capture flop, which is placed just outside the macro's halo
# in the row level with the pin, data input nearest the pin. The read path has no slack for wire.
set dbu [plan::dbu]
lassign [plan::core] x0 y0 x1 y1
set fixed 0
set farthest 0.0
foreach macro [plan::macros] {
  set box [$macro getBBox]
  set east [expr {[$box xMax] / double($dbu)}]
  set west [expr {[$box xMin] / double($dbu)}]
  foreach out [$macro getITerms] {
    if {![string match A_DOUT* [[$out getMTerm] getName]]} continue
    set loads {}
    foreach iterm [[$out getNet] getITerms] {
      if {$iterm ne $out && [$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] eq "NULL" || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
      error "capture placement: [$macro getName]/[[$out getMTerm] getName] drives [llength $loads] pins, not one flop D pin"
    }
    set data [lindex $loads 0]
    set flop [$data getInst]
    set width [expr {[[$flop getMaster] getWidth] / double($dbu)}]

    set pin [$out getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
    set y [expr {$y0 + round(($pin_y - 0.5 * $plan::row_height - $y0) / $plan::row_height) * $plan::row_height}]
    if {abs($pin_x - $east) < abs($pin_x - $west)} {
      set x [expr {ceil(($east + $plan::halo) / $plan::site_width - 1e-6) * $plan::site_width}]
    } else {
      set x [plan::snap [expr {$west - $plan::halo - $width}] $plan::site_width]
    }

    set row [plan::row_orientation $y]
    set best ""
    foreach orient [list $row [dict get $mirrored $row]] {
      $flop setOrient $orient
      $flop setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      set distance [pin_distance $out $data]
      if {$best eq "" || $distance < [lindex $best 1]} { set best [list $orient $distance] }
    }
    lassign $best orient distance
    $flop setOrient $orient
    $flop setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $flop setPlacementStatus FIRM
    set farthest [expr {max($farthest, $distance)}]
    incr fixed
  }
}
if {$fixed != 7 * 32} { error "capture placement: $fixed read-capture flops, 224 planned" }
puts [format "capture placement: %d read-capture flops fixed, at most %.1f um from their memory pins" $fixed $farthest]
