# deliberate test bugs for the ECO stage's own checks, sourced in place of its hold repair and run after it: a start
# cell given a wider master where another start cell abuts it, and the setup uncertainty and slew limit tightened
# after the stage has taken its first figures
source $::env(ECO_PLANTED_HOLD)

set places {}
foreach inst [$block getInsts] {
  if {[dict exists $cells [$inst getName]]} { dict set places [[$inst getBBox] yMin],[[$inst getBBox] xMin] $inst }
}
set widened ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name] || [lindex [dict get $cells $name] 0] ne "sg13g2_inv_1" ||
    [[$inst getMaster] getName] ne "sg13g2_inv_1"} continue
  set box [$inst getBBox]
  if {[dict exists $places [$box yMin],[$box xMax]]} {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_inv_4]
    set widened $name
    break
  }
}
if {$widened eq ""} { error "plant: no sg13g2_inv_1 with an abutting start cell" }
puts "plant: $widened given sg13g2_inv_4"

foreach mode $modes {
  set_mode $mode
  set_clock_uncertainty -setup 0.625 [get_clocks core_clk]
  set_max_transition 0.05 [current_design]
}
