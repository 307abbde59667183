source $::env(CFA_FLOW_DIR)/plan.tcl

# seven memories in one band along the north edge, in facing pairs
set macros [plan::macros]
if {[llength $macros] != 7} { error "macro placement: [llength $macros] instances of $plan::macro_master, 7 planned" }
foreach inst $macros slot [plan::macro_slots [llength $macros]] {
  lassign $slot x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts "macro [$inst getName] at $x $y $orientation"
}
