# hold repair of the routed layout in both modes, with the touched nets routed again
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

# the repair aims past the margin by each design's allowance for the gap between the flow's and the sign-off's hold
set margin $::env(HOLD_SLACK_MARGIN)
set target [expr {$margin + $::env(ECO_HOLD_ALLOWANCE)}]

# cells as they stand, then the rows freed of their filler
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
remove_fillers
global_route -start_incremental

# hold repair, which weighs every scene of both modes in one call
if {[info exists ::env(ECO_HOLD_TCL)]} {
  source $::env(ECO_HOLD_TCL)
} else {
  repair_timing -hold -hold_margin $target
}

# new and resized cells find their places, and every other cell is held where it stands
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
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

# wires of the nets on changed cells are taken up and routed again
set nets {}
foreach inst $changed {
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

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set antennas [check_antennas]
write_db $::env(ECO_OUTPUT)

# timing on the new wires
source $::env(CFA_FLOW_DIR)/extract.tcl
set after [report_slack after]

# verdict: hold at the margin at the fast corner in both modes, setup no worse than before at the slow corner
set failures {}
if {[file size $::env(ECO_DRC)]} { lappend failures "routing violations are left in $::env(ECO_DRC)" }
if {$antennas} { lappend failures "$antennas antenna violations" }
foreach mode $modes {
  set hold [lindex [dict get $after $mode fast] 0]
  if {$hold < $margin} { lappend failures "$mode hold $hold ns at the fast corner, under the margin of $margin ns" }
  set setup_before [lindex [dict get $before $mode slow] 1]
  set setup [lindex [dict get $after $mode slow] 1]
  if {$setup < $setup_before} {
    lappend failures "$mode setup $setup ns at the slow corner, down from $setup_before ns"
  }
}
foreach failure $failures { puts "FAIL eco: $failure" }
if {[llength $failures]} { exit 1 }
puts "PASS eco: hold $target ns aimed, at least $margin ns in both modes at the fast corner, setup held at the slow one"
