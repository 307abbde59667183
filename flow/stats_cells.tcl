# release 2.0's bin-0 counts and the logic around them, found in the netlist of the loaded design
namespace eval stats {}

proc stats::plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# flops, latches, clock gates and macros end a cone, and so do cells without inputs (ties)
proc stats::ends_cone {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 1 }
  foreach pin {CLK GATE GATE_N} {
    if {[$master findMTerm $pin] ne "NULL"} { return 1 }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return 0 }
  }
  return 1
}

proc stats::registers {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm CLK] ne "NULL" && [string match $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  return $found
}

proc stats::signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { return "" }
  return $net
}

# gates that drive the given pins, back to the cells that end a cone
proc stats::fanin {pins} {
  set nets {}
  foreach pin $pins {
    set net [signal_net $pin]
    if {$net ne ""} { lappend nets $net }
  }
  set cone [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $cone $inst] || [ends_cone $inst]} continue
      dict set cone $inst 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [signal_net $input] ne ""} { lappend nets [signal_net $input] }
      }
    }
  }
  return [dict keys $cone]
}

# gates that the given pins drive on their way to a register or memory of the statistics unit. Paths that
# leave the unit (the sweep into the analysis engine's adders) are not followed past the last gate that
# still feeds the unit.
proc stats::fanout {pins} {
  set reach [dict create]
  set visit {}
  foreach pin $pins {
    set net [signal_net $pin]
    if {$net ne ""} { lappend visit {*}[loads $net] }
  }
  foreach inst $visit { feeds_unit $inst reach }
  return [lmap {inst kept} $reach { if {!$kept} continue; set inst }]
}

proc stats::loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend found [$iterm getInst] }
  }
  return $found
}

proc stats::feeds_unit {inst reach_name} {
  upvar $reach_name reach
  if {[ends_cone $inst]} {
    return [expr {[[$inst getMaster] isBlock] || [string match u_stats.* [plain_name $inst]]}]
  }
  if {[dict exists $reach $inst]} { return [dict get $reach $inst] }
  dict set reach $inst 0
  set kept 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [signal_net $iterm] eq ""} continue
    foreach load [loads [signal_net $iterm]] {
      if {[feeds_unit $load reach]} { set kept 1 }
    }
  }
  dict set reach $inst $kept
  return $kept
}

# the registers, the clock gate that clocks them alone with its enable logic, and the gates of both cones.
# Scan data and enable pins and resets are left out, since they belong to the chains and reset trees, and so
# are the buffers and inverters that timing repair adds, which the legalizer may move towards a memory pin.
proc stats::cells {pattern} {
  set registers [registers $pattern]
  set members [dict create]
  foreach register $registers { dict set members $register 1 }
  set data_pins {}
  set output_pins {}
  set gates {}
  foreach register $registers {
    lappend data_pins [$register findITerm D]
    lappend output_pins [$register findITerm Q]
    set clock [signal_net [$register findITerm CLK]]
    if {$clock eq ""} continue
    foreach iterm [$clock getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] findMTerm GATE] ne "NULL"} {
        dict set gates [$iterm getInst] $clock
      }
    }
  }
  dict for {gate clock} $gates {
    set alone 1
    foreach load [loads $clock] {
      if {![dict exists $members $load]} { set alone 0 }
    }
    if {!$alone} continue
    dict set members $gate 1
    lappend data_pins [$gate findITerm GATE]
  }
  foreach inst [concat [fanin $data_pins] [fanout $output_pins]] {
    if {[$inst getSourceType] ne "TIMING"} { dict set members $inst 1 }
  }
  return [dict keys $members]
}

# boxes of the corner and the channels, in database units
proc stats::region_boxes {} {
  set dbu [plan::dbu]
  return [lmap box [concat [list [plan::northeast]] [plan::channels]] {
    lmap value $box { expr {round($value * $dbu)} }
  }]
}

proc stats::inside {inst boxes} {
  set box [$inst getBBox]
  foreach region $boxes {
    lassign $region x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} { return 1 }
  }
  return 0
}

# Cells not yet a row and two sites inside a box are moved there, to the nearest point, since legalization could
# otherwise move one over the edge into a lane band. Gives the number moved.
proc stats::bring_inside {cells boxes} {
  set dbu [plan::dbu]
  set row [expr {round($plan::row_height * $dbu)}]
  set sites [expr {round(2 * $plan::site_width * $dbu)}]
  set inner [lmap box $boxes {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 + $sites}] [expr {$y0 + $row}] [expr {$x1 - $sites}] [expr {$y1 - $row}]
  }]
  set moved 0
  foreach inst $cells {
    if {[inside $inst $inner] || [$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    set best {}
    foreach region $inner {
      lassign $region x0 y0 x1 y1
      set x [expr {min(max([$box xMin], $x0), $x1 - [$box getDX])}]
      set y [expr {min(max([$box yMin], $y0), $y1 - [$box getDY])}]
      set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
      if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $x $y] }
    }
    $inst setLocation [lindex $best 1] [lindex $best 2]
    incr moved
  }
  return $moved
}

# A region over the boxes that holds the given cells and every cell that already reaches into the boxes. The
# placer keeps a region as a fence, so a region of the given cells alone would push every other cell out, and
# a cell on an edge goes inside rather than into a lane band.
proc stats::hold {cells boxes} {
  set region [odb::dbRegion_create [ord::get_db_block] stats_bin0]
  foreach box $boxes { odb::dbBox_create $region {*}$box }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach region_box $boxes {
      lassign $region_box x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        $region addInst $inst
        break
      }
    }
  }
  foreach inst $cells {
    if {[$inst getRegion] eq "NULL"} { $region addInst $inst }
  }
  return $region
}

proc stats::release {} {
  set region [[ord::get_db_block] findRegion stats_bin0]
  if {$region eq "NULL"} return
  foreach inst [$region getRegionInsts] { $region removeInst $inst }
  odb::dbRegion_destroy $region
}
