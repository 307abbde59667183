source $::env(CFA_FLOW_DIR)/plan.tcl
source $::env(CFA_FLOW_DIR)/slices.tcl

set registers [slice_registers]
if {![dict size $registers]} { error "slice placement: no lane pipeline registers found" }

# counts by lane and stage
puts -nonewline [format "%-6s" lane]
for {set stage 0} {$stage < $plan::stages} {incr stage} { puts -nonewline [format "%5s" s[format %02d $stage]] }
puts [format "%7s" total]
for {set lane 0} {$lane < [plan::lanes]} {incr lane} {
  puts -nonewline [format "%-6s" $lane]
  set total 0
  for {set stage 0} {$stage < $plan::stages} {incr stage} {
    set count [expr {[dict exists $registers [list $lane $stage]] ? [llength [dict get $registers [list $lane $stage]]] : 0}]
    puts -nonewline [format "%5d" $count]
    incr total $count
  }
  puts [format "%7d" $total]
}

# one column group per stage, spread west to east in pipeline order. Each field takes a column of its own, bit k
# in the k-th row from the top; where a stage's fields don't fit its pitch that way, they are packed in order.
# One row stays free at each edge of a band for the logic between bands. Under the north-east corner, lane 0's
# columns stand at the foot of its band instead: stacked at the top, they drew their logic into the corner and
# crowded the corner's vertical routes to the lanes.
proc field_slots {members rows packed} {
  set slots {}
  set slot 0
  set last ""
  foreach member [lsort -dictionary -index 0 $members] {
    set field "[lindex $member 0 0] [lrange [split [lindex $member 0 1] .] 0 end-1]"
    if {!$packed && $field ne $last && $slot % $rows} { set slot [expr {($slot / $rows + 1) * $rows}] }
    set last $field
    lappend slots [list $slot [lindex $member 1]]
    incr slot
  }
  return $slots
}

lassign [plan::core] core_x0 core_y0 core_x1 core_y1
set dbu [plan::dbu]
set pitch [expr {($core_x1 - $core_x0) / $plan::stages}]
set fixed 0
dict for {key members} $registers {
  lassign $key lane stage
  lassign [plan::lane_band $lane] x0 y0 x1 y1
  set rows [expr {int(round(($y1 - $y0) / $plan::row_height)) - 2}]
  set width 0.0
  foreach member $members {
    set width [expr {max($width, [[[lindex $member 1] getMaster] getWidth] / double($dbu))}]
  }
  set slots [field_slots $members $rows 0]
  set columns [expr {[lindex $slots end 0] / $rows + 1}]
  if {$columns * $width > $pitch} {
    set slots [field_slots $members $rows 1]
    set columns [expr {[lindex $slots end 0] / $rows + 1}]
  }
  if {$columns * $width > $pitch} { error "slice placement: lane $lane stage $stage needs $columns columns, over its pitch" }
  set left [plan::snap [expr {$core_x0 + ($stage + 0.5) * $pitch - 0.5 * $columns * $width}] $plan::site_width]
  set foot [expr {$lane == 0 && $core_x0 + ($stage + 1) * $pitch > [lindex [plan::northeast] 0]}]
  foreach pair $slots {
    lassign $pair slot inst
    set x [expr {$left + ($slot / $rows) * $width}]
    if {$foot} {
      set y [expr {$y0 + (($slot % $rows) + 1) * $plan::row_height}]
    } else {
      set y [expr {$y1 - (($slot % $rows) + 2) * $plan::row_height}]
    }
    $inst setOrient [plan::row_orientation $y]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
puts "slice placement: $fixed lane registers fixed in [dict size $registers] column groups"
