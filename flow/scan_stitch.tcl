# scan chains, stitched by location on the global placement
source $::env(CFA_FLOW_DIR)/buffer_tree.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

proc clock_port {net} {
  foreach bterm [$net getBTerms] { return [$bterm getName] }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} { return [clock_port [[$inst findITerm A] getNet]] }
    if {[string match sg13g2_*lgcp_* $master]} { return [clock_port [[$inst findITerm CLK] getNet]] }
  }
  error "scan stitch: no clock port found behind net [$net getName]"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# at the core's point nearest to a port
proc place_by_port {inst bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set pin [$bterm getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc place_beside {inst neighbour} {
  set box [$neighbour getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# a net left without loads goes, with the buffers, inverters and tie cells that drive nothing else
proc prune {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    if {![regexp {^sg13g2_(buf|inv|tielo|tiehi)} [[[$iterm getInst] getMaster] getName]]} return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs { prune $input }
}

# scan flops and their clocks
# A synchronizer's first stage is stitched just ahead of its second stage. It then feeds that stage alone, takes
# its scan data from a flop of its own clock and never ends a chain, as the sign-off's crossing check requires.
set second_stages {}
set first_stages {}
set clock_of {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  dict set clock_of $inst [clock_port [[$inst findITerm CLK] getNet]]
  if {![regexp {^(.*_sync\.)stage([12])_q((?:\\\[[0-9]+\\\])?)} [$inst getName] -> prefix stage bit]} continue
  if {$stage == 1} {
    dict set first_stages "$prefix$bit" $inst
  } else {
    dict set second_stages "$prefix$bit" $inst
  }
}
set flops [dict keys $clock_of]
set total [llength $flops]

set units {}
dict for {inst clock} $clock_of {
  if {$inst in [dict values $first_stages]} continue
  set members [list $inst]
  dict for {key second} $second_stages {
    if {$second ne $inst} continue
    if {![dict exists $first_stages $key]} { error "scan stitch: no first stage for [$inst getName]" }
    set members [list [dict get $first_stages $key] $inst]
  }
  dict lappend units $clock [list $clock $members {*}[centre $inst]]
}
if {[dict size $first_stages] != [dict size $second_stages]} {
  error "scan stitch: [dict size $first_stages] synchronizer first stages for [dict size $second_stages] second stages"
}

# Each clock's flops are ordered up and down columns from west to east, the larger clock first, so that only
# one chain changes clock. Columns of 20 um gave the shortest chains of the widths tried on this placement.
set column 20.0
set core_x0 [lindex [plan::core] 0]
set queue {}
set sizes [lmap clock [dict keys $units] { list $clock [llength [dict get $units $clock]] }]
foreach clock [lmap entry [lsort -integer -decreasing -index 1 $sizes] { lindex $entry 0 }] {
  set keyed {}
  foreach unit [dict get $units $clock] {
    lassign $unit - - x y
    set strip [expr {int(($x - $core_x0) / $column)}]
    lappend keyed [list $strip [expr {$strip % 2 ? -$y : $y}] $unit]
  }
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lappend queue [lindex $entry 2] }
}

# chains of equal length within one flop; a synchronizer that can't go whole behind a flop of its clock waits
set chains {}
set waiting {}
for {set k 0} {$k < $chain_count} {incr k} {
  set length [expr {$total / $chain_count + ($k < $total % $chain_count)}]
  set chain {}
  while {[llength $chain] < $length} {
    set room [expr {$length - [llength $chain]}]
    set last [expr {[llength $chain] ? [dict get $clock_of [lindex $chain end]] : ""}]
    set index [lsearch -exact -index 0 $waiting $last]
    if {$index >= 0 && $room >= 2} {
      set unit [lindex $waiting $index]
      set waiting [lreplace $waiting $index $index]
    } else {
      if {![llength $queue]} { error "scan stitch: flops ran out in chain $k" }
      set queue [lassign $queue unit]
      lassign $unit clock members
      if {[llength $members] == 2 && ($room < 2 || $clock ne $last)} {
        lappend waiting $unit
        continue
      }
    }
    lappend chain {*}[lindex $unit 1]
  }
  lappend chains $chain
}
if {[llength $waiting] || [llength $queue]} { error "scan stitch: [llength $waiting] synchronizers found no place" }

# scan outputs
# The RTL ties them low, and placement has merged them with other constant inputs onto one net. The constant
# keeps that net and its driver, and each port gets a net of its own.
set tied {}
for {set k 0} {$k < $chain_count} {incr k} {
  set port [$block findBTerm "scan_out\[$k\]"]
  if {[$port getNet] ni $tied} { lappend tied [$port getNet] }
  $port disconnect
}
foreach net $tied {
  if {[string match {scan_out\[*} [$net getName]]} { $net rename "scan_out_tie_[lsearch $tied $net]" }
  prune $net
}
for {set k 0} {$k < $chain_count} {incr k} {
  [$block findBTerm "scan_out\[$k\]"] connect [odb::dbNet_create $block "scan_out\[$k\]"]
}

# stitching
# Where a chain changes clock, a latch open while the launching clock is low holds the bit for the capturing
# flop, so that skew between the two trees can't break hold in shift.
set tie_high ""
set lockups 0
set k 0
foreach chain $chains {
  # every port has a buffer of its own: the scan input's stands by its pin
  set port [$block findBTerm "scan_in\[$k\]"]
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] scan_in_$k]
  place_by_port $buffer $port
  [$buffer findITerm A] connect [$port getNet]
  set data [odb::dbNet_create $block scan_in_buffered_$k]
  [$buffer findITerm X] connect $data
  set previous ""
  set wire 0.0
  set latches 0
  foreach flop $chain {
    if {$previous ne "" && [dict get $clock_of $previous] ne [dict get $clock_of $flop]} {
      if {$tie_high eq ""} {
        set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie]
        place_beside $tie $previous
        set tie_high [odb::dbNet_create $block scan_lockup_high]
        [$tie findITerm L_HI] connect $tie_high
      }
      set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] scan_lockup_$lockups]
      place_beside $latch $previous
      [$latch findITerm D] connect $data
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect $tie_high
      set data [odb::dbNet_create $block scan_lockup_out_$lockups]
      [$latch findITerm Q] connect $data
      incr lockups
      incr latches
    }
    if {$previous ne ""} {
      lassign [centre $previous] x0 y0
      lassign [centre $flop] x1 y1
      set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set input [$flop findITerm SCD]
    $input disconnect
    $input connect $data
    set data [[$flop findITerm Q] getNet]
    set previous $flop
  }

  set output [[$block findBTerm "scan_out\[$k\]"] getNet]
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] scan_out_$k]
  place_beside $buffer $previous
  [$buffer findITerm A] connect $data
  [$buffer findITerm X] connect $output

  puts [format "scan chain %2d: %d flops, %d lockup latches, %.0f um between flops, first %s, last %s" $k \
    [llength $chain] $latches $wire [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr k
}
set lengths [lmap chain $chains { llength $chain }]
puts "scan chains: $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops,\
  $total flops, $lockups lockup latches"

# scan enable tree
# Its loads must all hang on the port's own net. The enable's case analysis is lifted while the tree is
# sized, since a constant net has no edges to size for.
set port [$block findBTerm scan_en]
set apart [lsearch -all -inline -not -exact [lmap flop $flops { [[$flop findITerm SCE] getNet] getName }] scan_en]
if {[llength $apart]} { error "scan enable: [llength $apart] of $total scan flops are not on the port's own net" }
set enable [get_nets -of_objects [get_ports scan_en]]
set loads [llength [get_pins -of_objects $enable -filter "direction == input"]]
unset_dont_touch $enable
unset_case_analysis [get_ports scan_en]
# Edges of 0.5 ns are ample for the 40 ns shift clock and keep the buffers small.
set buffers [tree::build $enable [centre $port] scan_enable 0.5]
set_case_analysis 0 [get_ports scan_en]
puts "scan enable tree: [llength $buffers] buffers for $loads loads"
