# power recovery and hold repair of the routed layout in both modes, with the touched nets routed again
set platform $::env(PLATFORM_DIR)
set memory $::env(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
set modes {func shift}
set_thread_count $::env(THREADS)

set libraries [dict create \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib ${memory}_fast_1p32V_m55C.lib] \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${memory}_slow_1p08V_125C.lib]]
dict for {corner files} $libraries {
  foreach file $files { read_liberty $file }
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
source $platform/setRC.tcl
set ::clock_tree_built 1

# Each mode's constraints are read while only the fast scenes exist, so that its port budgets count from the fast
# corner's mean clock arrival, as in sign-off, which times one corner a session. The slow scenes come after them
# and guard setup. Every scene reads the extraction with its corner's capacitance scaling.
set extract_scenes {}
foreach mode $modes {
  set_mode $mode
  define_scene ${mode}_fast -mode $mode -liberty [dict get $libraries fast]
  lappend extract_scenes ${mode}_fast fast
}
source $::env(CFA_FLOW_DIR)/extract.tcl
foreach mode $modes {
  set_mode $mode
  set ::SIGNOFF_MODE $mode
  read_sdc $::env(CFA_SDC)
}
foreach mode $modes {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty [dict get $libraries slow]
  lappend extract_scenes ${mode}_slow slow
}
source $::env(CFA_FLOW_DIR)/extract.tcl

# worst hold and setup of each mode and corner
proc worst {mode corner side} {
  set_mode $mode
  set path [lindex [find_timing_paths -path_delay $side -scenes ${mode}_$corner -sort_by_slack] 0]
  return [list [format %.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}
proc report_slack {stage} {
  set slacks {}
  foreach mode $::modes {
    foreach corner {fast slow} {
      lassign [worst $mode $corner min] hold hold_end
      lassign [worst $mode $corner max] setup setup_end
      puts [format "eco %-6s %-5s %-4s hold %7.3f %-52s setup %7.3f %s" $stage $mode $corner $hold $hold_end \
        $setup $setup_end]
      dict set slacks $mode $corner [list $hold $setup]
    }
  }
  return $slacks
}
set before [report_slack before]

# limit violations of slew, capacitance and fanout over all scenes
proc limit_violations {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}
set limits_before [limit_violations]

# the hold repair aims past the margin by each design's allowance for the gap between the flow's and the sign-off's
# hold; the power recovery keeps setup at its own margin at the slow corner
set margin $::env(HOLD_SLACK_MARGIN)
set target [expr {$margin + $::env(ECO_HOLD_ALLOWANCE)}]
set setup_margin $::env(ECO_SETUP_MARGIN)

# The incremental route at the end gives the changed nets new wires, which the repairs cannot see, so they aim above
# the setup margin by the wire allowance.
set repair_margin [expr {$setup_margin + $::env(ECO_WIRE_ALLOWANCE)}]

# cells as they stand, then the rows freed of their filler
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getLocation] \
    [$inst getOrient]]
}
remove_fillers
global_route -start_incremental

# power recovery: cells on paths with slack are sized down
if {[info exists ::env(ECO_POWER_TCL)]} {
  source $::env(ECO_POWER_TCL)
} else {
  repair_timing -recover_power 100 -setup_margin $repair_margin
}

# Both repairs shift the neighbours of a cell that they size up where the row is full. Every start cell goes back to
# its place, where the router mends the ends of its wires.
proc put_back {repair} {
  set count 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::cells $name]} continue
    lassign [dict get $::cells $name] master status location orient
    if {[$inst getLocation] eq $location && [$inst getOrient] eq $orient} continue
    $inst setOrient $orient
    $inst setLocation {*}$location
    incr count
  }
  puts "eco: $count start cells put back where the $repair had shifted them"
}
put_back "power recovery"

# setup repair, only where the routed layout is under the repairs' margin at the slow corner (the derivative's lane
# multiplier inputs). Its sized cells keep their new masters below.
set setup_sized {}
if {min([lindex [dict get $before func slow] 1], [lindex [dict get $before shift slow] 1]) < $repair_margin} {
  set masters {}
  foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  repair_timing -setup -setup_margin $repair_margin -repair_tns 100 -skip_pin_swap -skip_gate_cloning
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
      dict set setup_sized $name 1
    }
  }
  puts "eco: setup repair sized [dict size $setup_sized] cells"
  put_back "setup repair"
}

# hold repair, which weighs every scene of both modes in one call
if {[info exists ::env(ECO_HOLD_TCL)]} {
  source $::env(ECO_HOLD_TCL)
} else {
  repair_timing -hold -hold_margin $target
}
put_back "hold repair"

# The timing repairs of placement and of the tree stage can take out a bus input's port buffer and leave the port
# on logic (paddr[3] and paddr[5] of the derivative). Such a port gets a buffer again beside its pin.
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![regexp {^(paddr|pwdata|psel|penable|pwrite|s_axis_)} [$bterm getName]]} continue
  set net [$bterm getNet]
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^sg13g2_(buf_|inv_|dlygate|antenna)} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
  }
  if {!$bare} continue
  set box [$bterm getBBox]
  set dbu [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
  insert_buffer -buffer_cell sg13g2_buf_1 -net [get_nets [$net getName]] -location $location \
    -buffer_name port_input -net_name port_input
  incr port_buffers
}
puts "eco: $port_buffers bus input ports given a port buffer again"

# A resized cell keeps its origin where its new master fits there. A wider master that would overlap a start
# cell, a macro or the row's end is legalized instead, with its nets routed again: putting its old master back
# undid the hold repair's sizing and left the derivative's hold at 0.050 ns after routing.
set rows {}
set macros {}
foreach inst [$block getInsts] {
  if {![dict exists $cells [$inst getName]]} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    dict lappend rows [$box yMin] $inst
  }
}
set row_ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_ends [$box yMin] [list [$box xMin] [$box xMax]]
}
proc fits {inst} {
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {![dict exists $::row_ends $y0]} { return 0 }
  lassign [dict get $::row_ends $y0] left right
  if {$x0 < $left || $x1 > $right} { return 0 }
  foreach other [dict get $::rows $y0] {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < $x1 && [$other_box xMax] > $x0} { return 0 }
  }
  foreach macro $::macros {
    lassign $macro left bottom right top
    if {$left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0} { return 0 }
  }
  return 1
}

# a mirrored cell turns about its far edge, so its place is set again after each new master
proc resize {inst master} {
  replace_cell [get_cells [$inst getName]] $master
  $inst setLocation {*}[lindex [dict get $::cells [$inst getName]] 2]
}
proc restore {inst} {
  resize $inst [lindex [dict get $::cells [$inst getName]] 0]
}

set wider 0
set moving {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} continue
  set master [[ord::get_db] findMaster [lindex [dict get $cells $name] 0]]
  if {[$inst getMaster] eq $master || [[$inst getMaster] getWidth] <= [$master getWidth]} continue
  incr wider
  if {![fits $inst]} { dict set moving $name 1 }
}

# Cells sized down on a path that falls under the repairs' margin take their start masters back where these fit,
# until no such path is left.
set floor $repair_margin
set restored 0
for {set round 0} {$round < 20} {incr round} {
  set count 0
  foreach mode $modes {
    set_mode $mode
    foreach path [find_timing_paths -path_delay max -scenes ${mode}_slow -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $floor] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set name [$inst getName]
        if {![dict exists $cells $name] || [dict exists $moving $name] || [dict exists $setup_sized $name]} continue
        if {[lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} continue
        set master [[$inst getMaster] getName]
        restore $inst
        if {[fits $inst]} {
          incr count
        } else {
          resize $inst $master
        }
      }
    }
  }
  incr restored $count
  if {!$count} break
}

set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
puts "eco: [llength $resized] cells resized; $wider wider masters, of which [dict size $moving] legalized for want of\
  room; $restored cells given their start masters back for setup"

# new cells and the wider masters without room find their places, and every other start cell is held where it stands
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && ![dict exists $moving $name]} {
    $inst setPlacementStatus LOCKED
    if {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} { lappend changed $inst }
  } else {
    lappend changed $inst
  }
}
detailed_placement
dict for {name cell} $cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setPlacementStatus [lindex $cell 1] }
}
puts "eco: [llength $changed] cells added or resized"

# Wires of the nets on new and legalized cells are taken up and routed again. Those on resized and put back cells
# stay: the router mends their ends at the pins, where taking them up had rerouted long nets worse, up to 0.17 ns on
# a path.
set nets {}
foreach inst $changed {
  set name [$inst getName]
  if {[dict exists $cells $name] && ![dict exists $moving $name]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $nets] nets routed again"

source $::env(CFA_FLOW_DIR)/pre_global_route.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -end_incremental
detailed_route -or_seed 1 -output_drc $::env(ECO_DRC)

# Where violations are left, a second call goes on from the first one's wires; with a few thousand resized cells
# the first call left 188.
if {[file size $::env(ECO_DRC)]} { detailed_route -or_seed 1 -output_drc $::env(ECO_DRC) }

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set antennas [check_antennas]
write_db $::env(ECO_OUTPUT)

# timing on the new wires
source $::env(CFA_FLOW_DIR)/extract.tcl
set after [report_slack after]
set limits_after [limit_violations]

# Verdict: hold at the margin at the fast corner and setup at its margin at the slow one in both modes, and no new
# limit violation. Setup that the routed layout already had under the margin may stay, if
# it is no worse.
set failures {}
if {[file size $::env(ECO_DRC)]} { lappend failures "routing violations are left in $::env(ECO_DRC)" }
if {$antennas} { lappend failures "$antennas antenna violations" }
foreach mode $modes {
  set hold [lindex [dict get $after $mode fast] 0]
  if {$hold < $margin} { lappend failures "$mode hold $hold ns at the fast corner, under the margin of $margin ns" }
  set setup_before [lindex [dict get $before $mode slow] 1]
  set setup [lindex [dict get $after $mode slow] 1]
  if {$setup < $setup_margin && $setup < $setup_before} {
    lappend failures "$mode setup $setup ns at the slow corner, under the margin of $setup_margin ns"
  }
}
foreach kind {slew capacitance fanout} count_before $limits_before count_after $limits_after {
  if {$count_after > $count_before} { lappend failures "$count_after $kind limit violations, $count_before before" }
}
foreach failure $failures { puts "FAIL eco: $failure" }
if {[llength $failures]} { exit 1 }
puts "PASS eco: hold $target ns aimed, at least $margin ns in both modes at the fast corner, setup at least\
  $setup_margin ns at the slow one or no worse than routed, no new limit violation"
