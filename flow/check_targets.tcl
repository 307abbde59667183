# floorplan and scan targets, held against the floorplan and placed DEF files and the flow's settings
set platform $::env(PLATFORM_DIR)
set macro_master RM_IHPSG13_2P_512x32_c2_bm_bist
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/$macro_master.lef

set failures 0
proc report {passed item figure} {
  if {!$passed} { incr ::failures }
  puts [format "%-4s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $figure]
}

# settings of the flow, as make reads them: included files in place, and ?= only where nothing was set
set settings {}
proc read_settings {path} {
  set config [open $path]
  foreach line [split [read $config] \n] {
    if {[regexp {^\s*include\s+.*?([A-Za-z0-9_.]+\.mk)\s*$} $line -> name]} {
      read_settings [file join [file dirname $path] $name]
    } elseif {[regexp {^\s*(?:export\s+)?([A-Z_]+)\s*(\??)=\s*(.*?)\s*$} $line -> name weak value]} {
      if {$weak eq "" || ![dict exists $::settings $name]} { dict set ::settings $name $value }
    }
  }
  close $config
}
read_settings $::env(FLOW_CONFIG)
proc setting {name} {
  if {![dict exists $::settings $name]} { return "" }
  return [dict get $::settings $name]
}

proc microns {value} { return [expr {$value / double([[[ord::get_db] getTech] getDbUnitsPerMicron])}] }

proc box {rect} {
  return [list [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$width <= 1e-6 || $height <= 1e-6} { return 0.0 }
  return [expr {$width * $height}]
}

# area covered by a few rectangles, on the grid of their edges
proc union_area {rects} {
  set xs [lsort -real -unique [concat {*}[lmap rect $rects { list [lindex $rect 0] [lindex $rect 2] }]]]
  set ys [lsort -real -unique [concat {*}[lmap rect $rects { list [lindex $rect 1] [lindex $rect 3] }]]]
  set area 0.0
  for {set i 0} {$i + 1 < [llength $xs]} {incr i} {
    for {set j 0} {$j + 1 < [llength $ys]} {incr j} {
      set cell [list [lindex $xs $i] [lindex $ys $j] [lindex $xs [expr {$i + 1}]] [lindex $ys [expr {$j + 1}]]]
      foreach rect $rects {
        if {[overlap $cell $rect] > 0} { set area [expr {$area + [overlap $cell $cell]}]; break }
      }
    }
  }
  return $area
}

set halo [lindex [setting MACRO_PLACE_HALO] 0]
if {$halo eq ""} { set halo 0.0 }
proc keepouts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    lappend found [list [expr {$x0 - $::halo}] [expr {$y0 - $::halo}] [expr {$x1 + $::halo}] [expr {$y1 + $::halo}]]
  }
  return $found
}

# utilization at the floorplan, over the core less the macros and their halos
read_def $::env(FLOORPLAN_DEF)
set block [ord::get_db_block]
set core [box [$block getCoreArea]]
set blocked [union_area [lmap rect [keepouts] {
  lassign $rect x0 y0 x1 y1
  lassign $core cx0 cy0 cx1 cy1
  list [expr {max($x0, $cx0)}] [expr {max($y0, $cy0)}] [expr {min($x1, $cx1)}] [expr {min($y1, $cy1)}]
}]]
set free [expr {[overlap $core $core] - $blocked}]
set cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  set cells [expr {$cells + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set use [expr {100.0 * $cells / $free}]
report [expr {abs($use - 66.0) <= 1.0}] "floorplan utilization" \
  [format "%.2f%% (%.0f um2 of cells over %.0f um2 free), target 66 +- 1" $use $cells $free]

lassign [box [$block getDieArea]] dx0 dy0 dx1 dy1
set width [expr {$dx1 - $dx0}]
set height [expr {$dy1 - $dy0}]
report [expr {abs($width - 1.5 * $height) <= 0.48}] "die aspect" \
  [format "%.2f x %.2f um, %.4f, target 3:2 within a site" $width $height [expr {$width / $height}]]

odb::dbChip_destroy [[ord::get_db] getChip]
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
lassign [box [$block getDieArea]] dx0 dy0 dx1 dy1
puts "placed design $::env(PLACED_DEF)"

# keep-outs: no standard cell in a macro's halo
set intruders 0
set zones [keepouts]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set rect [box [$inst getBBox]]
  foreach zone $zones {
    if {[overlap $rect $zone] > 0} { incr intruders; break }
  }
}
report [expr {$halo > 0 && !$intruders}] "macro keep-outs" \
  "$intruders standard cells inside the [llength $zones] macro halos of $halo um"

# pin sides
set sides {
  {^(s_axis_\w+)} west
  {^(m_axis_\w+|tbl_\w+)} east
  {^(paddr|psel|penable|pwrite|pwdata|prdata|pready|pslverr|pclk|presetn)} south
  {^(core_clk|core_rst_n)} south
  {^(scan_in|scan_out|scan_en|test_mode)} south
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set want ""
  foreach {pattern side} $sides {
    if {[regexp $pattern $name]} { set want $side; break }
  }
  lassign [box [$bterm getBBox]] x0 y0 x1 y1
  set found [expr {$x0 <= $dx0 + 1e-3 ? "west" : $x1 >= $dx1 - 1e-3 ? "east" : $y0 <= $dy0 + 1e-3 ? "south" : $y1 >= $dy1 - 1e-3 ? "north" : "inside"}]
  if {$want ne $found} { lappend misplaced "$name ($found)" }
  incr counted
}
report [expr {![llength $misplaced] && $counted}] "pin sides" \
  [expr {[llength $misplaced] ? "[llength $misplaced] of $counted on the wrong edge: [join [lrange $misplaced 0 4] {, }]" : "$counted signal pins on their edges"}]

# macro pin edges face a channel or the north-east corner
proc pin_edge {macro} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    lassign [box [$iterm getBBox]] x0 y0 x1 y1
    set x [expr {$x + 0.5 * ($x0 + $x1)}]
    set y [expr {$y + 0.5 * ($y0 + $y1)}]
    incr count
  }
  lassign [box [$macro getBBox]] x0 y0 x1 y1
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  set distance [dict create west [expr {$x - $x0}] east [expr {$x1 - $x}] south [expr {$y - $y0}] north [expr {$y1 - $y}]]
  return [lindex [lsort -real -stride 2 -index 1 $distance] 0]
}
set macros [lsort -real -index 1 [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  list $inst [lindex [box [$inst getBBox]] 0]
}]]
set facing {}
set wrong {}
foreach entry $macros {
  set macro [lindex $entry 0]
  dict set facing $macro [pin_edge $macro]
}
lassign [box [$block getCoreArea]] cx0 cy0 cx1 cy1
set pairs 0
set corner 0
for {set k 0} {$k < [llength $macros]} {incr k} {
  set macro [lindex $macros $k 0]
  set edge [dict get $facing $macro]
  set west [expr {$k > 0 ? [lindex $macros [expr {$k - 1}] 0] : ""}]
  set east [expr {$k + 1 < [llength $macros] ? [lindex $macros [expr {$k + 1}] 0] : ""}]
  if {$edge eq "east" && $east ne "" && [dict get $facing $east] eq "west"} {
    incr pairs
  } elseif {$edge eq "west" && $west ne "" && [dict get $facing $west] eq "east"} {
  } elseif {$edge eq "east" && $east eq "" && $cx1 - [lindex [box [$macro getBBox]] 2] > 2 * $halo} {
    incr corner
  } else {
    lappend wrong "[$macro getName] ($edge, [$macro getOrient])"
  }
}
report [expr {![llength $wrong] && [llength $macros] == 7}] "macro orientation" \
  [expr {[llength $wrong] ? "pin edges facing neither a channel nor the corner: [join $wrong {, }]" : \
    "[llength $macros] macros: $pairs facing pairs across channels, $corner facing the north-east corner"}]

# routing layers
report [expr {[setting MAX_ROUTING_LAYER] eq "Metal5"}] "top routing layer" "MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER], target Metal5"
set tech [[ord::get_db] getTech]
set top_signal [[$tech findLayer Metal5] getRoutingLevel]
set high {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [$shape getTechLayer]
      if {$supply} {
        dict set supply_layers [$layer getName] 1
      } elseif {[$layer getRoutingLevel] > $top_signal} {
        lappend high "[$bterm getName] ([$layer getName])"
      }
    }
  }
}
report [expr {![llength $high]}] "signal pin layers" \
  [expr {[llength $high] ? "above Metal5: [join [lrange $high 0 4] {, }]" : "none above Metal5"}]
report [expr {[dict keys $supply_layers] eq "TopMetal1"}] "supply pin layers" "[join [dict keys $supply_layers] {, }], target TopMetal1"

set top_metal 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
        set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      if {"TopMetal2" in $layers} { incr top_metal }
    }
  }
}
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "TopMetal2"} { incr top_metal }
}
foreach layer [dict keys $supply_layers] {
  if {$layer eq "TopMetal2"} { incr top_metal }
}
report [expr {!$top_metal}] "TopMetal2 left free" "$top_metal shapes on TopMetal2"

# flops and latches, from the slow corner's Liberty
set flop_cells {}
set latch_cells {}
set liberty [open $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set cell ""
while {[gets $liberty line] >= 0} {
  if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} continue
  if {[regexp {^\s*ff\s*\(} $line] && $cell ne ""} { dict set flop_cells $cell 1 }
  if {[regexp {^\s*latch\s*\(} $line] && $cell ne ""} { dict set latch_cells $cell 1 }
}
close $liberty
if {![dict size $flop_cells]} { report 0 "scan flops" "no flop found in the Liberty" }

set flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $flop_cells [$master getName]] || [string match spare_* [$inst getName]]} continue
  incr flops
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || [$enable getNet] eq "NULL" || [$inst findITerm SCD] eq "NULL"} { lappend plain [$inst getName] }
}
report [expr {$flops && ![llength $plain]}] "scan flops" \
  [expr {[llength $plain] ? "[llength $plain] of $flops flops without scan: [join [lrange $plain 0 2] {, }]" : "$flops of $flops flops are scan flops with SCE connected"}]

# scan chains: the setting and one port pair for each
set chains [setting SCAN_CHAINS]
set ports [dict create scan_in 0 scan_out 0]
foreach bterm [$block getBTerms] {
  if {[regexp {^(scan_in|scan_out)\[} [$bterm getName] -> port]} { dict incr ports $port }
}
report [expr {$chains == 12 && [dict get $ports scan_in] == 12 && [dict get $ports scan_out] == 12}] "scan chains" \
  "SCAN_CHAINS $chains, [dict get $ports scan_in] scan_in and [dict get $ports scan_out] scan_out bits, target 12"

# stitching: each chain traced from its scan input through buffers, inverters and lockup latches
# The next link from a net is the one scan data input, lockup latch or scan output that it reaches.
proc scan_links {net inverted} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*} [$bterm getName]]} { lappend found [list port [$bterm getName] $inverted] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    # hold repair of the routed layout puts delay cells on short scan links
    if {[regexp {_(buf|inv|dlygate[0-9a-z]*)_} $master -> kind]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[scan_links [$out getNet] [expr {$inverted ^ ($kind eq "inv")}]]
        }
      }
    } elseif {$pin eq "SCD" || ($pin eq "D" && [dict exists $::latch_cells $master])} {
      lappend found [list $pin $inst $inverted]
    }
  }
  return $found
}

proc clock_root {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach bterm [$net getBTerms] { return [$bterm getName] }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {_(buf|inv)_} $master]} { return [clock_root [$inst findITerm A]] }
    if {[regexp {lgcp} $master]} { return [clock_root [$inst findITerm CLK]] }
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr scan_flops }
}
set lengths {}
set on_chain {}
set faults {}
set lockups 0
for {set k 0} {$k < [dict get $ports scan_in]} {incr k} {
  set start [$block findBTerm "scan_in\[$k\]"]
  set net [expr {$start eq "NULL" ? "NULL" : [$start getNet]}]
  set length 0
  set clock ""
  set last ""
  while {$net ne "NULL"} {
    set links [scan_links $net 0]
    if {[llength $links] != 1} {
      lappend faults "chain $k: [llength $links] links after $length flops"
      break
    }
    lassign [lindex $links 0] kind object inverted
    if {$inverted} {
      lappend faults "chain $k: inverted after $length flops"
      break
    }
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$k\]"} { lappend faults "chain $k: ends on $object" }
      if {[string match *_sync.stage1_q* $last]} { lappend faults "chain $k: ends on the first stage $last" }
      lappend lengths $length
      break
    }
    if {$kind eq "D"} {
      if {$clock ne "" && [clock_root [$object findITerm GATE_N]] ne $clock} {
        lappend faults "chain $k: lockup [$object getName] not on the clock of the flop before it"
      }
      set clock ""
      set last [$object getName]
      incr lockups
      set net [[$object findITerm Q] getNet]
      continue
    }
    set name [$object getName]
    if {[dict exists $on_chain $name]} {
      lappend faults "chain $k: reaches $name again"
      break
    }
    # a synchronizer's first stage takes scan data from a flop of its own clock and feeds only its second stage
    if {[string match *_sync.stage1_q* $name] && ($last eq "" || $clock eq "")} {
      lappend faults "chain $k: first stage $name behind [expr {$last eq "" ? "the scan input" : $last}]"
    }
    if {[string match *_sync.stage1_q* $last] && [string map {stage1_q stage2_q} $last] ne $name} {
      lappend faults "chain $k: first stage $last ahead of $name"
    }
    dict set on_chain $name $k
    set here [clock_root [$object findITerm CLK]]
    if {$clock ne "" && $here ne $clock} { lappend faults "chain $k: $clock to $here without a lockup at $name" }
    set clock $here
    set last $name
    incr length
    set net [[$object findITerm Q] getNet]
  }
  if {$net eq "NULL"} { lappend faults "chain $k: open after $length flops" }
}
set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
set passed [expr {![llength $faults] && [llength $lengths] == $chains && $longest - $shortest <= 1 && \
  [dict size $on_chain] == $scan_flops && $scan_flops > 0}]
report $passed "scan stitching" [expr {[llength $faults] ? "[llength $faults] faults: [join [lrange $faults 0 2] {; }]" : \
  "[llength $lengths] chains of $shortest to $longest flops, [dict size $on_chain] of $scan_flops scan flops, $lockups lockup latches"}]

# spare cells: spare_<region>_<kind>_<number>, inside the box of their region
source $::env(CFA_FLOW_DIR)/plan.tcl
source $::env(CFA_FLOW_DIR)/stats_cells.tcl
set spare_boxes {}
foreach entry [plan::regions] {
  lassign $entry tag label rect
  dict set spare_boxes $tag $rect
}
set spares {}
set misplaced {}
set kinds {}
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {![string match spare_* [$inst getName]]} continue
  lappend spares $inst
  set spare_area [expr {$spare_area + $area}]
  if {![regexp {^spare_([a-z]+[0-9]*)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> tag kind] || ![dict exists $spare_boxes $tag]} {
    lappend misplaced "[$inst getName] (no region in its name)"
    continue
  }
  dict incr kinds $kind
  set rect [box [$inst getBBox]]
  if {[overlap $rect [dict get $spare_boxes $tag]] < [overlap $rect $rect] - 1e-6} { lappend misplaced [$inst getName] }
}
set share [expr {100.0 * $spare_area / $cell_area}]
set missing [lmap kind {inv nand2 nor2 mux2 buf flop tie} { if {[dict exists $kinds $kind]} continue; set kind }]
report [expr {![llength $misplaced] && ![llength $missing] && $share <= 1.05 * [setting SPARE_SHARE]}] "spare cells" \
  [format "%d cells, %.0f um2, %.2f%% of the cell area (setting %s%%)%s%s" [llength $spares] $spare_area $share \
    [setting SPARE_SHARE] [expr {[llength $missing] ? ", no [join $missing {, }]" : ""}] \
    [expr {[llength $misplaced] ? ", [llength $misplaced] outside their region: [join [lrange $misplaced 0 2] {, }]" : ""}]]

# spare flops plain and off the chains, their outputs open, every input on a spare tie cell but the clock,
# which is on core_clk
set faults {}
foreach inst $spares {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[dict exists $on_chain $name] || [$master findMTerm SCD] ne "NULL"} { lappend faults "$name is a scan flop or on a chain" }
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {[string match *_tie_* $name]} continue
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend faults "$name/$pin drives a load" }
    } elseif {$pin eq "CLK"} {
      if {[clock_root $iterm] ne "core_clk"} { lappend faults "$name/CLK is not on core_clk" }
    } else {
      set driver ""
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
      }
      if {$driver eq "" || ![string match spare_*_tie_* [$driver getName]] || ![regexp {_tie(lo|hi)$} [[$driver getMaster] getName]]} {
        lappend faults "$name/$pin is not tied"
      }
    }
  }
}
report [expr {[llength $spares] && ![llength $faults]}] "spare connections" \
  [expr {[llength $faults] ? "[llength $faults] faults: [join [lrange $faults 0 2] {; }]" : \
    "[dict get $kinds flop] plain spare flops off the chains, every spare input tied, every output open"}]

# release 2.0's bin-0 counts and the gates around them, inside the north-east corner and the channels
set pattern [setting STATS_REGION_REGISTERS]
set registers [stats::registers $pattern]
set stats_cells [stats::cells $pattern]
set boxes [stats::region_boxes]
set outside [lmap inst $stats_cells { if {[stats::inside $inst $boxes]} continue; $inst getName }]
report [expr {[llength $registers] == [setting STATS_REGION_COUNT] && ![llength $outside]}] "statistics region" \
  "[llength $registers] registers match $pattern ([setting STATS_REGION_COUNT] expected),\
  [llength $stats_cells] cells with their gates, [llength $outside] outside the corner and the channels\
  [join [lrange $outside 0 2] {, }]"

# read capture: each A_DOUT pin drives one flop D pin within 30 um
set pins 0
set bad {}
set farthest 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  foreach out [$inst getITerms] {
    if {![string match A_DOUT* [[$out getMTerm] getName]]} continue
    incr pins
    set loads {}
    foreach iterm [[$out getNet] getITerms] {
      if {$iterm ne $out} { lappend loads $iterm }
    }
    set load [lindex $loads 0]
    if {[llength $loads] != 1 || [[$load getMTerm] getName] ne "D" || ![dict exists $flop_cells [[[$load getInst] getMaster] getName]]} {
      lappend bad "[$inst getName]/[[$out getMTerm] getName]"
      continue
    }
    lassign [box [$out getBBox]] ax0 ay0 ax1 ay1
    lassign [box [$load getBBox]] bx0 by0 bx1 by1
    set distance [expr {abs($ax0 + $ax1 - $bx0 - $bx1) / 2.0 + abs($ay0 + $ay1 - $by0 - $by1) / 2.0}]
    set farthest [expr {max($farthest, $distance)}]
  }
}
report [expr {$pins == 224 && ![llength $bad]}] "read capture nets" \
  [expr {[llength $bad] ? "[llength $bad] of $pins A_DOUT pins drive more than one flop D pin: [join [lrange $bad 0 2] {, }]" : "$pins A_DOUT pins each drive one flop D pin"}]
report [expr {$pins && $farthest <= 30.0}] "read capture distance" [format "%.1f um at most, target 30" $farthest]

puts [expr {$failures ? "check targets: $failures failed" : "check targets: all passed"}]
exit [expr {$failures ? 1 : 0}]
