# routed picture of the saturating counts' change: new nets, count bits and events highlighted over the cells, the
# spares marked, framed on the new cells
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# frame: the cells on the new nets
set box {}
foreach net [$block getNets] {
  if {![string match eco2_* [$net getName]]} continue
  foreach iterm [$net getITerms] {
    set cell [[$iterm getInst] getBBox]
    set edges [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    if {![llength $box]} { set box $edges }
    set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
      [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
  }
}
if {![llength $box]} { error "nets_picture: no eco2_ net in $::env(PICTURE_DEF)" }
set margin [expr {30 * $dbu}]
set area [lmap edge $box sign {-1 -1 1 1} { expr {($edge + $sign * $margin) / double($dbu)} }]

# highlights: new nets, count bits, events, spares
select -type Net -name eco2_* -highlight 0
select -type Net -name u_table.overrun_count_q* -highlight 1
select -type Net -name u_table.length_error_count_q* -highlight 1
select -type Net -name u_stats.overrun -highlight 2
select -type Net -name u_stats.length_error -highlight 2
select -type Inst -name spare_* -highlight 3
gui::clear_selections
save_image -area $area -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} -display_option {{Instances/Physical/Fill cell} false} \
  $::env(PICTURE_PNG)
puts [format "nets_picture: %s, %.0f by %.0f um" $::env(PICTURE_PNG) [expr {[lindex $area 2] - [lindex $area 0]}] \
  [expr {[lindex $area 3] - [lindex $area 1]}]]
