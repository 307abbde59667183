# spare cells for metal-only ECOs, set in clusters where the placement leaves room and legalized with the rest
# They come after the scan swap and the stitching, so their flops stay plain and off the chains.
source $::env(CFA_FLOW_DIR)/plan.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [plan::dbu]

# one cluster: kind, cell, count
set cluster {
  inv   sg13g2_inv_2    2
  nand2 sg13g2_nand2_2  2
  nor2  sg13g2_nor2_2   2
  mux2  sg13g2_mux2_2   1
  buf   sg13g2_buf_4    1
  flop  sg13g2_dfrbpq_1 1
}
set tie [$db findMaster sg13g2_tielo]
set tie_fanout 8

proc master_area {master} {
  return [expr {[$master getWidth] * double([$master getHeight]) / ([plan::dbu] ** 2)}]
}

set cluster_area 0.0
set tied_pins 0
foreach {kind name count} $cluster {
  set master [$db findMaster $name]
  set cluster_area [expr {$cluster_area + $count * [master_area $master]}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getName] ne "CLK"} {
      incr tied_pins $count
    }
  }
}
set ties_per_cluster [expr {($tied_pins + $tie_fanout - 1) / $tie_fanout}]
set cluster_area [expr {$cluster_area + $ties_per_cluster * [master_area $tie]}]

# cell area of each region, and of tiles of about 40 um within it, by cell centre
set regions [plan::regions]
set tile_used {}
set tile 40.0
set cell_area 0.0
foreach entry $regions {
  lassign $entry tag label box
  lassign $box x0 y0 x1 y1
  dict set columns $tag [expr {max(1, int(round(($x1 - $x0) / $tile)))}]
  dict set rows $tag [expr {max(1, int(round(($y1 - $y0) / $tile)))}]
  dict set used $tag 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set rect [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  set cell_area [expr {$cell_area + [master_area $master]}]
  set x [expr {([lindex $rect 0] + [lindex $rect 2]) / 2}]
  set y [expr {([lindex $rect 1] + [lindex $rect 3]) / 2}]
  foreach entry $regions {
    lassign $entry tag label box
    set share [plan::overlap $rect $box]
    if {$share <= 0} continue
    dict set used $tag [expr {[dict get $used $tag] + $share}]
    lassign $box x0 y0 x1 y1
    if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
    set key [list $tag [expr {int(($x - $x0) / ($x1 - $x0) * [dict get $columns $tag])}] \
      [expr {int(($y - $y0) / ($y1 - $y0) * [dict get $rows $tag])}]]
    dict set tile_used $key [expr {([dict exists $tile_used $key] ? [dict get $tile_used $key] : 0.0) + [master_area $master]}]
  }
}

# share of the spares: each region's room under its limit, the lane bands' under the lane limit
set target [expr {$::env(SPARE_SHARE) / 100.0 * $cell_area}]
set rooms {}
foreach entry $regions {
  lassign $entry tag label box
  set limit [expr {[string match lane* $tag] ? $::env(SPARE_LANE_LIMIT) : $::env(SPARE_ROOM_LIMIT)}]
  dict set free $tag [plan::free_area $box]
  dict set rooms $tag [expr {max(0.0, $limit / 100.0 * [dict get $free $tag] - [dict get $used $tag])}]
}
set room [tcl::mathop::+ {*}[dict values $rooms]]
set scale [expr {$room > $target ? $target / $room : 1.0}]
if {$room < $target} {
  puts [format "spare cells: room for %.0f um2 under the limits, short of the %.0f um2 asked" $room $target]
}

# clusters at the centres of the emptiest tiles
proc place_row {inst x y} {
  set dbu [plan::dbu]
  $inst setOrient [plan::row_orientation $y]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return [expr {$x + [[$inst getMaster] getWidth] / double($dbu)}]
}

set clock [[$block findBTerm core_clk] getNet]
lassign [plan::core] core_x0 core_y0
set total 0.0
puts [format "%-12s %8s %10s %10s %8s %8s" region clusters "spare um2" "room um2" "use %" "after %"]
foreach entry $regions {
  lassign $entry tag label box
  lassign $box x0 y0 x1 y1
  set count [expr {int([dict get $rooms $tag] * $scale / $cluster_area)}]
  set width [expr {($x1 - $x0) / [dict get $columns $tag]}]
  set height [expr {($y1 - $y0) / [dict get $rows $tag]}]
  set tiles {}
  for {set i 0} {$i < [dict get $columns $tag]} {incr i} {
    for {set j 0} {$j < [dict get $rows $tag]} {incr j} {
      set key [list $tag $i $j]
      set rect [list [expr {$x0 + $i * $width}] [expr {$y0 + $j * $height}] [expr {$x0 + ($i + 1) * $width}] [expr {$y0 + ($j + 1) * $height}]]
      set tile_free [plan::free_area $rect]
      if {$tile_free < 0.5 * $width * $height} continue
      set tile_use [expr {([dict exists $tile_used $key] ? [dict get $tile_used $key] : 0.0) / $tile_free}]
      lappend tiles [list $tile_use $rect]
    }
  }
  set tiles [lrange [lsort -real -index 0 $tiles] 0 [expr {$count - 1}]]
  set count [llength $tiles]

  set numbers {}
  set ties 0
  foreach site $tiles {
    lassign [lindex $site 1] tx0 ty0 tx1 ty1
    set y [expr {$core_y0 + [plan::snap [expr {($ty0 + $ty1) / 2 - $core_y0}] $plan::row_height]}]
    set start [expr {$core_x0 + [plan::snap [expr {($tx0 + $tx1) / 2 - 12.0 - $core_x0}] $plan::site_width]}]
    set x $start
    set pins {}
    set made {}
    foreach {kind name number} $cluster {
      for {set k 0} {$k < $number} {incr k} {
        dict incr numbers $kind
        set inst [odb::dbInst_create $block [$db findMaster $name] [format "spare_%s_%s_%02d" $tag $kind [dict get $numbers $kind]]]
        lappend made $inst
        if {$x - $start > 24.0} {
          set x $start
          set y [expr {$y + $plan::row_height}]
        }
        set x [place_row $inst $x $y]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
          # The flop's clock is on core_clk, so the tree reaches it with balanced skew and a metal-only ECO
          # never hooks up a clock; a tied clock pin would also leave an unclocked register for timing.
          if {[$mterm getName] eq "CLK"} { $iterm connect $clock } else { lappend pins $iterm }
        }
      }
    }
    set y [expr {$y + $plan::row_height}]
    set x $start
    while {[llength $pins]} {
      incr ties
      set cell [odb::dbInst_create $block $tie [format "spare_%s_tie_%02d" $tag $ties]]
      set x [place_row $cell $x $y]
      # A net named as its tie cell stops the sign-off's netlist reader.
      set net [odb::dbNet_create $block [format "spare_%s_low_%02d" $tag $ties]]
      [$cell findITerm L_LO] connect $net
      foreach iterm [lrange $pins 0 [expr {$tie_fanout - 1}]] { $iterm connect $net }
      set pins [lrange $pins $tie_fanout end]
      lappend made $cell $net
    }

    # held from here on, so that repair neither removes nor resizes them
    foreach object $made { $object setDoNotTouch 1 }
  }

  set area [expr {$count * $cluster_area}]
  set total [expr {$total + $area}]
  set free_here [dict get $free $tag]
  puts [format "%-12s %8d %10.0f %10.0f %8.1f %8.1f" $label $count $area [dict get $rooms $tag] \
    [expr {100 * [dict get $used $tag] / $free_here}] [expr {100 * ([dict get $used $tag] + $area) / $free_here}]]
}
puts [format "spare cells: %.0f um2 in clusters of %.1f um2, %.2f%% of %.0f um2 of cells" $total $cluster_area \
  [expr {100 * $total / $cell_area}] $cell_area]
