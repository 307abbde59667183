# picture of a placed DEF, its lanes and units highlighted in separate colors and named in a legend below
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)
source [file dirname [info script]]/plan.tcl

# instance pattern of a group, or its PICTURE_PATTERN_<name> override
proc pattern {name default} {
  if {[info exists ::env(PICTURE_PATTERN_$name)]} { return $::env(PICTURE_PATTERN_$name) }
  return $default
}

# highlight groups of the GUI and the colors it draws them in
set palette {4 #ff0000 1 #ffff00 2 #00ffff 8 #ffa500 0 #00ff00 3 #ff00ff 7 #0000ff 12 #ffc0cb 10 #bfff00 15 #40e0d0}

# groups: legend label, instance pattern, highlight group
# The database keeps the DEF's escapes (gen_lane\[0\]) and select has no escape of its own, so each
# backslash and bracket is matched by a ?.
set lanes [plan::lanes]
set lane_groups {4 1 2 8}
if {$lanes > [llength $lane_groups]} { puts "FAIL picture: $lanes lanes, but colors for [llength $lane_groups]"; exit 1 }
set groups {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend groups "lane $lane" [pattern lane$lane "gen_lane??$lane??.*"] [lindex $lane_groups $lane]
}
lappend groups "statistics (u_stats)" [pattern stats u_stats.*] 0
lappend groups "analysis (u_analysis)" [pattern analysis u_analysis.*] 3
lappend groups "registers (u_regs)" [pattern regs u_regs.*] 7
lappend groups "table (u_table)" [pattern table u_table.*] 12
lappend groups "spare cells" [pattern spares spare_*] 15

# The bin-0 counts' gates have no names of their own, so their cells, found as the placement finds them, are
# renamed in this session only, ahead of the units' vote below.
if {$::env(STATS_REGION_COUNT) > 0} {
  source [file dirname [info script]]/stats_cells.tcl
  foreach inst [stats::cells $::env(STATS_REGION_REGISTERS)] { $inst rename "bin0_count.[$inst getName]" }
  lappend groups "bin-0 counts" bin0_count.* 10
}

# With PICTURE_ADDED_ONLY the spares and the bin-0 counts alone are drawn, in red and yellow, since turquoise and
# lime are hard to tell from the lanes' cyan and yellow.
set added_only [expr {[info exists ::env(PICTURE_ADDED_ONLY)] && $::env(PICTURE_ADDED_ONLY)}]
if {$added_only} {
  set kept {}
  foreach {label query group} $groups {
    if {$label eq "spare cells"} { lappend kept $label $query 4 }
    if {$label eq "bin-0 counts"} { lappend kept $label $query 1 }
  }
  set groups $kept
}

# select works only while the GUI runs, and exit inside gui::show returns to the script with status 0,
# so a group that matches nothing is raised as an error, which ends the run with status 1.
gui::show {
  foreach {label query group} $groups {
    set count [select -type Inst -name $query -highlight $group]
    puts [format "picture: %-22s %-20s %6d instances" $label $query $count]
    if {$count == 0} {
      puts "FAIL picture: $label ($query) matches no instance"
      error "picture: $label matches no instance"
    }
  }

  # units of the unnamed gates
  # Synthesis leaves the logic gates flat (_12345_), so each one takes the unit that most of the cells
  # on its signal nets belong to, and is renamed into that unit in this session only. A tie leaves the
  # gate grey like the buffers, the clock tree and the taps, and nets of more than 16 pins (resets,
  # scan enable, selects) cast no vote. The counts above must stay ahead of this step, so a renamed
  # hierarchy still fails.
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set dot [string first . $name]
    if {$dot > 0} {
      set unit($name) [string range $name 0 [expr {$dot - 1}]]
    } elseif {[regexp {^_[0-9]+_$} $name]} {
      lappend gates $name
      set handle($name) $inst
    }
  }
  foreach name $gates {
    set neighbours($name) {}
    foreach iterm [$handle($name) getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
      set id [$net getId]
      if {![info exists on_net($id)]} {
        set on_net($id) {}
        set pins [$net getITerms]
        if {[llength $pins] <= 16} {
          foreach pin $pins { lappend on_net($id) [[$pin getInst] getName] }
        }
      }
      lappend neighbours($name) {*}$on_net($id)
    }
  }

  # one level of logic further from the registers in each pass
  set pending $gates
  for {set pass 1} {$pass <= 6} {incr pass} {
    set found {}
    set left {}
    foreach name $pending {
      array unset votes
      foreach other $neighbours($name) {
        if {[info exists unit($other)]} { incr votes($unit($other)) }
      }
      set best ""
      set first 0
      set second 0
      foreach {candidate count} [array get votes] {
        if {$count > $first} {
          set second $first
          set first $count
          set best $candidate
        } elseif {$count > $second} {
          set second $count
        }
      }
      if {$first > $second} { lappend found $name $best } else { lappend left $name }
    }
    foreach {name best} $found { set unit($name) $best }
    set pending $left
    puts "picture: pass $pass gives [expr {[llength $found] / 2}] gates a unit, [llength $pending] left"
  }
  foreach name $gates {
    if {[info exists unit($name)] && ![$handle($name) rename "$unit($name).$name"]} {
      error "picture: $name can't be renamed into $unit($name)"
    }
  }

  # placed cell area of each group
  set total 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || ![$inst isPlaced]} { continue }
    set area($inst) [expr {[$master getWidth] * double([$master getHeight])}]
    set total [expr {$total + $area($inst)}]
  }
  foreach {label query group} $groups {
    set count [select -type Inst -name $query -highlight $group]
    set covered 0.0
    foreach inst [array names area] {
      if {[string match $query [$inst getName]]} { set covered [expr {$covered + $area($inst)}] }
    }
    puts [format "picture: %-22s %6d instances with gates, %5.1f %% of the cell area" \
      $label $count [expr {100 * $covered / $total}]]
  }
  gui::clear_selections

  save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Layers/* false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $::env(PICTURE_PNG)
} false

# legend: the design and the lanes, the units and the grey rest, then how the gates got their units
proc swatch {x y color label} {
  return [list -fill $color -draw "rectangle $x,$y [expr {$x + 11}],[expr {$y + 11}]" \
    -fill white -annotate +[expr {$x + 16}]+[expr {$y + 11}] $label]
}
set legend [list -size $::env(PICTURE_WIDTH)x84 xc:black -font DejaVu-Sans -pointsize 12 \
  -fill white -annotate +8+17 "[[ord::get_db_block] getName], [file tail $::env(PICTURE_DEF)]"]
set lane_x 230
set unit_x 8
set added_x 8
foreach {label query group} $groups {
  if {[string match "lane *" $label]} {
    lappend legend {*}[swatch $lane_x 6 [dict get $palette $group] $label]
    incr lane_x 90
  } elseif {$label in {"spare cells" "bin-0 counts"}} {
    lappend legend {*}[swatch $added_x 46 [dict get $palette $group] $label]
    incr added_x 150
  } else {
    lappend legend {*}[swatch $unit_x 26 [dict get $palette $group] $label]
    incr unit_x 150
  }
}
lappend legend {*}[swatch $unit_x 26 #a0a0a0 "other cells"]
if {$added_only} {
  lappend legend -fill white -annotate +8+77 "spare cells and the bin-0 counts with the gates of their cones, the rest grey"
} else {
  lappend legend -fill white -annotate +8+77 "logic gates take the unit of the registers they are wired to"
}
exec convert $::env(PICTURE_PNG) ( {*}$legend ) -append $::env(PICTURE_PNG)
