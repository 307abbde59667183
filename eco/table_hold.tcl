# table hold ECO on the routed layout: the patch's cones copied in, new scan flops stitched, dead gates swept,
# new cells placed on free sites, repair of the changed nets only, incremental routing and fill
set platform $::env(PLATFORM_DIR)
set memory $::env(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
set modes {func shift}
set report_only [expr {[info exists ::env(ECO_REPORT_ONLY)] && $::env(ECO_REPORT_ONLY)}]
set_thread_count $::env(THREADS)

set libraries [dict create \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib ${memory}_fast_1p32V_m55C.lib] \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${memory}_slow_1p08V_125C.lib]]
dict for {corner files} $libraries {
  foreach file $files { read_liberty $file }
}
read_db $::env(ECO_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]
source $platform/setRC.tcl
set ::clock_tree_built 1
source $::env(ECO_PATCH)

proc fail {message} {
  puts "FAIL eco: $message"
  exit 1
}

# start cells, as placed
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
}

# fill as it stands; the rows are freed for the new cells, and filler that no new cell covers goes back as it was
set fillers {}
foreach inst [$block getInsts] {
  if {[regexp {_fill_} [[$inst getMaster] getName]]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
}
remove_fillers
global_route -start_incremental

# netlist patch
# new nets are named after the patch's nets with the ECO's prefix, and every net that gains or loses a pin is
# kept for repair and routing
set eco_nets {}
set net_of {}
proc touch {net} {
  if {$net ne "NULL"} { dict set ::eco_nets [$net getName] $net }
}
proc inst_named {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { fail "no instance $name in the routed database" }
  return $inst
}
proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { fail "[$inst getName] has no pin $pin" }
  return $iterm
}
# nets and cells that the flow marked dont_touch, such as the scan enable tree, are opened for the change alone
proc attach {iterm net} {
  set inst [$iterm getInst]
  set inst_held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  $inst setDoNotTouch $inst_held
  touch $net
}

foreach cell $eco_cells {
  lassign $cell name master
  if {[odb::dbInst_create $block [$db findMaster $master] $name] eq "NULL"} { fail "could not create $name" }
}
# register names keep the database's escapes of bus brackets, as the released flops have them
set new_registers {}
foreach register $eco_registers {
  lassign $register name master sibling
  set scan_master [string map {sg13g2_dfrbpq sg13g2_sdfrbpq} $master]
  if {[$db findMaster $scan_master] eq "NULL"} { fail "no scan flop for $master" }
  odb::dbInst_create $block [$db findMaster $scan_master] [string map {[ \\[ ] \\]} $name]
  lappend new_registers [$block findInst $name]
}

# boundary nets: a register's, gate's or macro's output as it stands, and an input port after its buffer
foreach item $eco_boundary {
  lassign $item key kind name pin
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "no port net $name" }
    set net [$bterm getNet]
    set sinks [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $sinks] == 1 && [regexp {_buf_} [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
      set net [[[[lindex $sinks 0] getInst] findITerm X] getNet]
    }
  } else {
    set net [[pin_of [inst_named $name] $pin] getNet]
    if {$net eq "NULL"} { fail "$name/$pin drives no net" }
  }
  dict set net_of $key $net
}

set serial 0
proc net_for {key} {
  if {![dict exists $::net_of $key]} {
    set net [odb::dbNet_create $::block "eco1_net_[incr ::serial]"]
    dict set ::net_of $key $net
  }
  return [dict get $::net_of $key]
}
foreach item $eco_connections {
  lassign $item name pin key
  attach [pin_of [inst_named $name] $pin] [net_for $key]
}

# new registers share their sibling's clock, reset and scan enable
foreach register $eco_registers {
  lassign $register name master sibling
  foreach pin {CLK RESET_B SCE} {
    set net [[pin_of [inst_named $sibling] $pin] getNet]
    if {$net eq "NULL"} { fail "sibling $sibling has no net on $pin" }
    attach [pin_of [inst_named $name] $pin] $net
  }
}

# changed points onto the new logic
foreach item $eco_points {
  lassign $item name pin key
  attach [pin_of [inst_named $name] $pin] [net_for $key]
}

# scan chains
# each chain is traced from its scan input, through buffers and lockup latches, as a list of flops with the net
# on each flop's scan data input
proc chain_sinks {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*} [$bterm getName]]} { lappend found [list port $bterm] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {_(buf|inv|dlygate[0-9a-z]*)_} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[chain_sinks [$out getNet]] }
      }
    } elseif {$pin eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {$pin eq "D" && [regexp {_dllrq_} $master]} {
      lappend found [list latch $inst]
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
proc trace_chains {} {
  set chains {}
  for {set k 0} {$k < 12} {incr k} {
    set net [[$::block findBTerm "scan_in\[$k\]"] getNet]
    set flops {}
    set after_latch 0
    while 1 {
      set sinks [chain_sinks $net]
      if {[llength $sinks] != 1} {
        set masters [lsort -unique [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]]
        fail "chain $k: [llength $sinks] links after [llength $flops] flops, on net [$net getName] to [join $masters {, }]"
      }
      lassign [lindex $sinks 0] kind object
      if {$kind eq "port"} break
      if {$kind eq "latch"} {
        set after_latch 1
        set net [[$object findITerm Q] getNet]
        continue
      }
      lappend flops [list $object [clock_root [$object findITerm CLK]] $after_latch]
      set after_latch 0
      set net [[$object findITerm Q] getNet]
    }
    lappend chains $flops
  }
  return $chains
}
proc distance {a b} {
  set ax [[$a getBBox] xMin]
  set ay [[$a getBBox] yMin]
  set bx [[$b getBBox] xMin]
  set by [[$b getBBox] yMin]
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
# the flop goes between the two neighbours of one clock, with no latch between them, that lie nearest to it
proc insert_into {chain flop {flops {}}} {
  if {![llength $flops]} { set flops [lindex [trace_chains] $chain] }
  set clock [clock_root [$flop findITerm CLK]]
  set best ""
  for {set i 1} {$i < [llength $flops]} {incr i} {
    lassign [lindex $flops [expr {$i - 1}]] before before_clock
    lassign [lindex $flops $i] after after_clock after_latch
    if {$before_clock ne $clock || $after_clock ne $clock || $after_latch} continue
    set cost [expr {[distance $before $flop] + [distance $flop $after]}]
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $after] }
  }
  if {$best eq ""} { fail "chain $chain has no two neighbouring flops on $clock" }
  set after [lindex $best 1]
  set link [[$after findITerm SCD] getNet]
  attach [$flop findITerm SCD] $link
  attach [$after findITerm SCD] [[$flop findITerm Q] getNet]
  puts "eco: [$flop getName] into chain $chain ahead of [$after getName]"
}
proc lengths {} {
  return [lmap flops [trace_chains] { llength $flops }]
}

# new flops are placed first, so that each joins its chain beside where it lies
set new_cells [concat [lmap cell $eco_cells { lindex $cell 0 }] [lmap inst $new_registers { $inst getName }]]
proc place_at_pins {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$net getITermCount] > 40} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] ni {PLACED LOCKED FIRM}} continue
      set box [$cell getBBox]
      set x [expr {$x + [$box xMin]}]
      set y [expr {$y + [$box yMin]}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set x [expr {$x + [$box xMin]}]
      set y [expr {$y + [$box yMin]}]
      incr count
    }
  }
  return [list $count $x $y]
}
# cells are placed in rounds, each at the mean of its placed neighbours, until every one has some
set unplaced $new_cells
for {set round 0} {[llength $unplaced] && $round < 20} {incr round} {
  set left {}
  foreach name $unplaced {
    set inst [$block findInst $name]
    lassign [place_at_pins $inst] count x y
    if {$count} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
      $inst setPlacementStatus PLACED
    } else {
      lappend left $name
    }
  }
  set unplaced $left
}
if {[llength $unplaced]} { fail "[llength $unplaced] new cells have no placed neighbour: [lrange $unplaced 0 4]" }

# A new flop stays on its sibling's clock leaf while that leaf drives no more than Liberty's fanout limit of 8, and
# otherwise moves to the nearest net of the same clock tree that has room, a leaf before a branch.
proc clock_sinks {net} {
  return [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc tree_nets {root} {
  set nets [list $root]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {_buf_} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} { lappend nets $out }
      }
    }
  }
  return $nets
}
foreach flop $new_registers {
  set leaf [[$flop findITerm CLK] getNet]
  if {[clock_sinks $leaf] <= 8} continue
  set root $leaf
  while {[set driver [net_driver $root]] ne "" && [regexp {_buf_} [[$driver getMaster] getName]]} {
    set root [[$driver findITerm A] getNet]
  }
  set best ""
  foreach net [tree_nets $root] {
    set driver [net_driver $net]
    if {$driver eq "" || [clock_sinks $net] >= 8} continue
    set branch [expr {[llength [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] && [regexp {_buf_} [[[$iterm getInst] getMaster] getName]] ? 1 : [continue]}
    }]] > 0}]
    set cost [list $branch [distance $driver $flop]]
    if {$best eq "" || [lindex $cost 0] < [lindex $best 0] ||
        ([lindex $cost 0] == [lindex $best 0] && [lindex $cost 1] < [lindex $best 1])} {
      set best [list {*}$cost $net]
    }
  }
  if {$best eq ""} { fail "the clock tree of [$leaf getName] has no net with room for [$flop getName]" }
  attach [$flop findITerm CLK] [lindex $best 2]
  puts "eco: [$flop getName] clocked from [[lindex $best 2] getName], since [$leaf getName] drives 8 flops"
}

# pclk flops join the chains that carry pclk flops, core flops the shortest core chain, and while the chains
# differ by more than one flop the longest gives the core flop at its head to the shortest
set before [lengths]
foreach flop $new_registers {
  set clock [clock_root [$flop findITerm CLK]]
  set chains [trace_chains]
  set choice -1
  for {set k 0} {$k < 12} {incr k} {
    set clocks [lmap entry [lindex $chains $k] { lindex $entry 1 }]
    if {$clock ni $clocks} continue
    if {$clock eq "pclk" || [lsearch -not $clocks pclk] >= 0} {
      if {$choice < 0 || [llength [lindex $chains $k]] < [llength [lindex $chains $choice]]} { set choice $k }
    }
  }
  if {$choice < 0} { fail "no chain carries flops on $clock" }
  insert_into $choice $flop
}
for {set move 0} {$move < 4} {incr move} {
  set sizes [lengths]
  set long [lsearch -exact $sizes [tcl::mathfunc::max {*}$sizes]]
  set short [lsearch -exact $sizes [tcl::mathfunc::min {*}$sizes]]
  if {[lindex $sizes $long] - [lindex $sizes $short] <= 1} break
  set chains [trace_chains]
  lassign [lindex [lindex $chains $long] 0] head head_clock
  lassign [lindex [lindex $chains $long] 1] next
  if {$head_clock eq "pclk"} { fail "chain $long starts on a pclk flop and can't give one away" }
  attach [$next findITerm SCD] [[$head findITerm SCD] getNet]
  insert_into $short $head [lindex $chains $short]
  puts "eco: [$head getName] moved from chain $long"
}
set after [lengths]
puts "eco: chains before [join $before { }]"
puts "eco: chains after [join $after { }]"
if {[tcl::mathfunc::max {*}$after] - [tcl::mathfunc::min {*}$after] > 1} { fail "chains of [join $after { }] flops" }

# dead gates: every start cell of logic whose outputs no longer reach a pin or port goes, and then its inputs'
# drivers are looked at again
set removed {}
set candidates [dict values $eco_nets]
while {[llength $candidates]} {
  set next {}
  foreach net $candidates {
    if {[catch {$net getName}]} continue
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads } elseif {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    if {$loads || [llength [$net getBTerms]]} continue
    foreach inst $drivers {
      set master [[$inst getMaster] getName]
      if {![dict exists $start [$inst getName]] || [regexp {_(s?dfrbpq|dllrq|s?lgcp)_|RM_IHPSG13} $master]} continue
      set others 0
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [$out getNet] ne $net} { incr others }
      }
      if {$others} continue
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$input getSigType] ni {POWER GROUND}} { lappend next $input }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
    if {![llength [$net getITerms]]} {
      dict unset eco_nets [$net getName]
      odb::dbNet_destroy $net
    }
  }
  set candidates $next
}
foreach name [dict keys $eco_nets] {
  if {[$block findNet $name] eq "NULL"} { dict unset eco_nets $name }
}
puts "eco: [llength $eco_cells] gates and [llength $eco_registers] flops copied in, [llength $removed] dead gates removed"

# new cells find free sites, and every start cell is held where it stands
proc legalize {} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
}
global_connect
legalize

# the new and changed nets are routed, then the rows filled
source $::env(CFA_FLOW_DIR)/pre_global_route.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
proc route_changed {round} {
  dict for {name net} $::eco_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: [dict size $::eco_nets] nets routed again in round $round"
  global_route -end_incremental
  detailed_route -or_seed 1 -output_drc $::env(ECO_DRC).$round
}
route_changed patch

# Each mode's constraints are read while only the fast scenes exist, so that its port budgets count from the fast
# corner's mean clock arrival, as in sign-off. The wires are timed on the sign-off's parasitics: one extraction,
# its capacitance scaled per corner.
foreach mode $modes {
  set_mode $mode
  define_scene ${mode}_fast -mode $mode -liberty [dict get $libraries fast]
}
foreach mode $modes {
  set_mode $mode
  set ::SIGNOFF_MODE $mode
  read_sdc $::env(CFA_SDC)
}
foreach mode $modes {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty [dict get $libraries slow]
}
source $::env(ECO_FLOW_DIR)/extract_scaled.tcl

proc worst {mode corner side {pins {}}} {
  set_mode $mode
  set paths [find_timing_paths -path_delay $side -scenes ${mode}_$corner -sort_by_slack {*}[expr {[llength $pins] ? [list -to $pins] : {}}]]
  set path [lindex $paths 0]
  if {$path eq ""} { return {inf none} }
  return [list [format %.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}
proc report_slack {stage} {
  set slacks {}
  foreach mode $::modes {
    foreach corner {fast slow} {
      lassign [worst $mode $corner min] hold hold_end
      lassign [worst $mode $corner max] setup setup_end
      puts [format "eco %-8s %-5s %-4s hold %7.3f %-52s setup %7.3f %s" $stage $mode $corner $hold $hold_end \
        $setup $setup_end]
      dict set slacks $mode $corner [list $hold $setup]
    }
  }
  return $slacks
}
set patched [report_slack patched]

# endpoints in the fan-out of the new and changed nets, traced forward through logic
proc fanout_endpoints {nets} {
  set seen {}
  set endpoints {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { dict set endpoints [$bterm getName] port }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {_(s?dfrbpq|dllrq|s?lgcp)_|RM_IHPSG13} $master]} {
          if {$pin ni {CLK GATE_N A_CLK B_CLK}} { dict set endpoints [$inst getName]/$pin pin }
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
        }
      }
    }
    set nets $next
  }
  return $endpoints
}
set endpoints [fanout_endpoints [dict values $eco_nets]]
set margin $::env(HOLD_SLACK_MARGIN)
set target [expr {$margin + $::env(ECO_HOLD_ALLOWANCE)}]
proc hold_misses {endpoints target} {
  set misses {}
  foreach mode $::modes {
    set_mode $mode
    dict for {name kind} $endpoints {
      set object [expr {$kind eq "port" ? [get_ports $name] : [get_pins $name]}]
      set path [lindex [find_timing_paths -path_delay min -scenes ${mode}_fast -to $object] 0]
      if {$path ne "" && [get_property $path slack] < $target} {
        lappend misses [format "%s %s %.3f" $mode $name [get_property $path slack]]
      }
    }
  }
  return $misses
}
set misses [hold_misses $endpoints $target]
puts "eco: [dict size $endpoints] endpoints in the fan-out of [dict size $eco_nets] new and changed nets"
puts "eco: [llength $misses] hold checks under the aim of $target ns before repair"
foreach miss $misses { puts "eco: under the aim: $miss" }

# repair touches the new and changed nets only, and never a start cell
global_route -start_incremental
set_dont_touch [get_nets *]
unset_dont_touch [get_nets [dict keys $eco_nets]]
foreach name [dict keys $start] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setDoNotTouch 1 }
}
repair_design
repair_timing -setup -setup_margin 0
if {[info exists ::env(ECO_HOLD_TCL)]} {
  source $::env(ECO_HOLD_TCL)
} else {
  repair_timing -hold -hold_margin $target
}
foreach name [dict keys $start] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setDoNotTouch 0 }
}
unset_dont_touch [get_nets *]
legalize

# filler back where no new cell stands, then new filler in the gaps
proc restore_fillers {} {
  set taken {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start [$inst getName]]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set removed {}
  foreach filler $::fillers {
    lassign $filler name master x y orient status
    set width [[$::db findMaster $master] getWidth]
    set free 1
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { set free 0 }
      }
    }
    if {!$free} {
      lappend removed $name
      continue
    }
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
  }
  return $removed
}

# repair's cells are named with the ECO's prefix
set added {}
set serial 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] || [lsearch -exact $new_cells $name] >= 0} continue
  if {[regexp {_(fill|decap)_} [[$inst getMaster] getName]]} continue
  $inst rename "eco1_repair_[incr serial]"
  lappend added [$inst getName]
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}
foreach name [dict keys $eco_nets] {
  if {[$block findNet $name] eq "NULL"} { dict unset eco_nets $name }
}
puts "eco: repair added [llength $added] cells"

set covered [restore_fillers]
set before_fill [lsort [lmap inst [$block getInsts] { $inst getName }]]
filler_placement $::env(FILL_CELLS)
# the new filler takes the ECO's prefix, since its names follow the sites and can repeat a covered filler's
set gap_fill {}
foreach inst [$block getInsts] {
  if {[lsearch -exact -sorted $before_fill [$inst getName]] < 0} {
    $inst rename "eco1_fill_[llength $gap_fill]"
    lappend gap_fill [$inst getName]
  }
}
puts "eco: [llength $covered] fillers under new cells taken out, [llength $gap_fill] new fillers in the gaps"

# start cells never move
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} continue
  lassign [dict get $start $name] master x y orient
  if {[$inst getOrigin] ne [list $x $y] || [$inst getOrient] ne $orient} { lappend moved $name }
  if {[[$inst getMaster] getName] ne $master} { lappend moved "$name (resized)" }
}

# the changes in a list, for the sign-off configuration's frozen table
set listing [open $::env(ECO_CELLS) w]
puts $listing "hold_misses [llength $misses]"
foreach name [concat $new_cells $added] { puts $listing "added $name" }
foreach name $gap_fill { puts $listing "fill $name" }
foreach name $removed { puts $listing "removed $name" }
foreach name $covered { puts $listing "covered $name" }
foreach name $moved { puts $listing "moved $name" }
close $listing
puts "eco: [expr {[llength $new_cells] + [llength $added]}] cells added, [llength $removed] removed, [llength $moved] moved"
if {$report_only} {
  puts "eco: report only, the repaired database is not written"
  exit 0
}

route_changed repair
global_connect
check_placement
set antennas [check_antennas]
write_db $::env(ECO_OUTPUT)

# timing on the new wires
source $::env(ECO_FLOW_DIR)/extract_scaled.tcl
set routed [report_slack routed]

# verdict
set failures {}
foreach round {patch repair} {
  if {[file size $::env(ECO_DRC).$round]} { lappend failures "routing violations are left in $::env(ECO_DRC).$round" }
}
if {$antennas} { lappend failures "$antennas antenna violations" }
if {[llength $moved]} { lappend failures "[llength $moved] start cells moved or resized: [lrange $moved 0 4]" }
foreach mode $modes {
  set hold [lindex [dict get $routed $mode fast] 0]
  if {$hold < $margin} { lappend failures "$mode hold $hold ns at the fast corner, under the margin of $margin ns" }
  set setup [lindex [dict get $routed $mode slow] 1]
  if {$setup < 0} { lappend failures "$mode setup $setup ns at the slow corner" }
}
foreach failure $failures { puts "FAIL eco: $failure" }
if {[llength $failures]} { exit 1 }
puts "PASS eco: table hold patched, hold at least $margin ns and setup met in both modes, no start cell moved"
