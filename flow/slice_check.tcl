# slice check: every lane pipeline register of a layout lies within its slice, the lane's row band and its
# stage's sixteenth of the core's width.
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $::env(SLICE_DEF)
source $::env(CFA_FLOW_DIR)/plan.tcl
source $::env(CFA_FLOW_DIR)/slices.tcl

set dbu [plan::dbu]
set registers [slice_registers]
set expected [expr {[plan::lanes] * $plan::stages}]
if {[dict size $registers] != $expected} {
  puts "FAIL slice check: registers found in [dict size $registers] lane stages, $expected planned"
  exit 1
}

set checked 0
set outside 0
dict for {key members} $registers {
  lassign $key lane stage
  lassign [slice_box $lane $stage] x0 y0 x1 y1
  foreach member $members {
    set inst [lindex $member 1]
    if {![$inst isPlaced]} {
      puts "outside: [string map {\\ {}} [$inst getName]] is not placed"
      incr outside
      continue
    }
    set box [$inst getBBox]
    set bx0 [expr {[$box xMin] / double($dbu)}]
    set by0 [expr {[$box yMin] / double($dbu)}]
    set bx1 [expr {[$box xMax] / double($dbu)}]
    set by1 [expr {[$box yMax] / double($dbu)}]
    incr checked
    if {$bx0 < $x0 - 1e-3 || $bx1 > $x1 + 1e-3 || $by0 < $y0 - 1e-3 || $by1 > $y1 + 1e-3} {
      incr outside
      if {$outside <= 20} {
        puts [format "outside: %s at (%.2f %.2f %.2f %.2f), slice of lane %d stage %d is (%.2f %.2f %.2f %.2f)" \
          [string map {\\ {}} [$inst getName]] $bx0 $by0 $bx1 $by1 $lane $stage $x0 $y0 $x1 $y1]
      }
    }
  }
}
if {$outside} {
  puts "FAIL slice check: $outside of $checked lane pipeline registers outside their slices"
  exit 1
}
puts "PASS slice check: $checked lane pipeline registers in [dict size $registers] slices, none outside"
