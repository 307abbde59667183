# floorplan geometry used by the hooks and the reports, in microns from the block's core area
namespace eval plan {
  variable macro_master RM_IHPSG13_2P_512x32_c2_bm_bist
  variable halo 10.0
  variable pin_channel 105.0
  variable stages 16
  variable site_width 0.48
  variable row_height 3.78
}

proc plan::dbu {} {
  return [[[ord::get_db] getTech] getDbUnitsPerMicron]
}

# lanes, from the width of the pixel input (36 bits a pixel)
proc plan::lanes {} {
  set bits 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {s_axis_tdata\[*} [$bterm getName]]} { incr bits }
  }
  if {$bits == 0 || $bits % 36} { error "plan: s_axis_tdata has $bits bits, not a whole number of pixels" }
  return [expr {$bits / 36}]
}

proc plan::core {} {
  set box [[ord::get_db_block] getCoreArea]
  set dbu [dbu]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc plan::snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# orientation of the row whose bottom edge is at y
proc plan::row_orientation {y} {
  set dbu [dbu]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {abs([$box yMin] - round($y * $dbu)) <= 1} { return [$row getOrient] }
  }
  error "plan: no row at y $y"
}

# the statistics memories, in the order of their instance names (field 0 first)
proc plan::macros {} {
  variable macro_master
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} { lappend found [list [$inst getName] $inst] }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

# rotated size: the macro's height runs east-west
proc plan::macro_size {} {
  variable macro_master
  set master [[ord::get_db] findMaster $macro_master]
  set dbu [dbu]
  return [list [expr {[$master getHeight] / double($dbu)}] [expr {[$master getWidth] / double($dbu)}]]
}

# slot k: {x y orientation}; pairs face each other across a pin channel, the last faces the north-east corner.
# R90 turns the pin edge east, R270 west.
proc plan::macro_slots {count} {
  variable halo
  variable pin_channel
  variable site_width
  variable row_height
  lassign [core] x0 y0 x1 y1
  lassign [macro_size] width height
  set pair_pitch [expr {2 * $width + $pin_channel + 2 * $halo}]
  set y [expr {$y0 + [snap [expr {$y1 - $height - $y0}] $row_height]}]
  set slots {}
  for {set k 0} {$k < $count} {incr k} {
    set pair [expr {$k / 2}]
    set x [expr {$x0 + $pair * $pair_pitch}]
    if {$k % 2} {
      set x [expr {$x + $width + $pin_channel}]
      set orientation R270
    } else {
      set orientation R90
    }
    lappend slots [list [snap $x $site_width] $y $orientation]
  }
  return $slots
}

# the lowest edge of the macro band's halo, on a row boundary
proc plan::band_bottom {} {
  variable halo
  variable row_height
  lassign [core] x0 y0 x1 y1
  lassign [macro_size] width height
  set edge [expr {$y1 - $height - $halo}]
  return [expr {$y0 + [snap [expr {$edge - $y0}] $row_height]}]
}

# lane p's row band, lane 0 at the north
proc plan::lane_band {lane} {
  variable row_height
  set lanes [lanes]
  lassign [core] x0 y0 x1 y1
  set rows [expr {int(round(([band_bottom] - $y0) / $row_height))}]
  set top [expr {$y0 + round(double($rows) * ($lanes - $lane) / $lanes) * $row_height}]
  set bottom [expr {$y0 + round(double($rows) * ($lanes - 1 - $lane) / $lanes) * $row_height}]
  return [list $x0 $bottom $x1 $top]
}

# pin channels between facing macros, halos excluded
proc plan::channels {} {
  variable halo
  lassign [core] x0 y0 x1 y1
  lassign [macro_size] width height
  set slots [macro_slots 7]
  set found {}
  for {set k 0} {$k + 1 < [llength $slots]} {incr k 2} {
    set west [lindex $slots $k 0]
    set east [lindex $slots [expr {$k + 1}] 0]
    lappend found [list [expr {$west + $width + $halo}] [band_bottom] [expr {$east - $halo}] $y1]
  }
  return $found
}

# east of the macro band: the last macro's pipeline, the analysis engine and the table
proc plan::northeast {} {
  variable halo
  lassign [core] x0 y0 x1 y1
  lassign [macro_size] width height
  set last [lindex [macro_slots 7] end 0]
  return [list [expr {$last + $width + $halo}] [band_bottom] $x1 $y1]
}

# lane bands, channels and corner: {tag label box} each
proc plan::regions {} {
  set found {}
  for {set lane 0} {$lane < [lanes]} {incr lane} { lappend found [list lane$lane "lane $lane" [lane_band $lane]] }
  set k 0
  foreach channel [channels] {
    lappend found [list ch$k "channel $k" $channel]
    incr k
  }
  lappend found [list ne north-east [northeast]]
  return $found
}

proc plan::overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$width <= 0 || $height <= 0} { return 0.0 }
  return [expr {$width * $height}]
}

# a box's area less the macros and their halos
proc plan::free_area {box} {
  variable halo
  set dbu [dbu]
  set free [overlap $box $box]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [$inst getBBox]
    set keepout [list [expr {[$macro xMin] / double($dbu) - $halo}] [expr {[$macro yMin] / double($dbu) - $halo}] \
      [expr {[$macro xMax] / double($dbu) + $halo}] [expr {[$macro yMax] / double($dbu) + $halo}]]
    set free [expr {$free - [overlap $box $keepout]}]
  }
  return $free
}
