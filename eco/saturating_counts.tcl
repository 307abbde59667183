# saturating overrun and length-error counts on release 2.0's routed layout, from its spare cells in metal and
# vias alone
set platform $::env(PLATFORM_DIR)
set memory $::env(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
set modes {func shift}
set eco_dir [file dirname [file normalize [info script]]]
source $eco_dir/layout_facts.tcl
source $eco_dir/spare_map.tcl
set_thread_count $::env(THREADS)

set fault [expr {[info exists ::env(ECO_FAULT)] ? $::env(ECO_FAULT) : ""}]
if {$fault ni {"" wrong_bit moved_spare}} {
  puts "FAIL eco2: unknown ECO_FAULT $fault"
  exit 1
}
proc fail {message} {
  puts "FAIL eco2: $message"
  exit 1
}

set libraries [dict create \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib ${memory}_fast_1p32V_m55C.lib] \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${memory}_slow_1p08V_125C.lib]]
dict for {corner files} $libraries {
  foreach file $files { read_liberty $file }
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $platform/setRC.tcl
set ::clock_tree_built 1

# start facts
set start_cells [layout_facts::cells $block]
set start_power [layout_facts::special_wires $block]
set start_wires [layout_facts::signal_wires $block]
puts "eco2: [dict size $start_cells] instances, [llength $start_power] special wire shapes at the start"

# timing scenes, as the release's ECO stage builds them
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

proc worst {mode corner side args} {
  set_mode $mode
  set path [lindex [find_timing_paths -path_delay $side -scenes ${mode}_$corner -sort_by_slack {*}$args] 0]
  if {$path eq ""} { return {inf none} }
  return [list [format %.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}
proc report_slack {stage} {
  set slacks {}
  foreach mode $::modes {
    foreach corner {fast slow} {
      lassign [worst $mode $corner min] hold hold_end
      lassign [worst $mode $corner max] setup setup_end
      puts [format "eco2 %-6s %-5s %-4s hold %7.3f %-52s setup %7.3f %s" $stage $mode $corner $hold $hold_end \
        $setup $setup_end]
      dict set slacks $mode $corner [list $hold $setup]
    }
  }
  return $slacks
}
proc limit_violations {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}
set before [report_slack before]
set limits_before [limit_violations]
suppress_message STA 1556

# count registers and their clock gates
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
proc net_points {net {skip ""}} {
  set points {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $skip} { lappend points [centre [$iterm getBBox]] }
  }
  return $points
}
set counts {overrun length_error}
foreach count $counts {
  set bits {}
  foreach inst [$block getInsts] {
    if {![regexp "^u_table\\.${count}_count_q\\\\?\\\[(\\d+)\\\\?\\\]" [$inst getName] -> bit]} continue
    set q [$inst findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} { fail "count register [$inst getName] drives no net from Q" }
    if {[dict exists $bits $bit]} { fail "two registers of $count count bit $bit" }
    dict set bits $bit [$q getNet]
  }
  for {set bit 0} {$bit < 16} {incr bit} {
    if {![dict exists $bits $bit]} { fail "no register of u_table.${count}_count_q bit $bit" }
  }
  if {[dict size $bits] != 16} { fail "[dict size $bits] registers of u_table.${count}_count_q, not 16" }
  dict set count_bits $count $bits
  dict set count_outputs $count [lmap bit [lsort -integer [dict keys $bits]] {
    sta::db_to_sta_pin [[dict get $bits $bit] getFirstOutput]
  }]

  set gates {}
  foreach inst [$block getInsts] {
    if {[string match "u_table.u_${count}_gate*" [$inst getName]] && [$inst findITerm GATE] ne "NULL"} {
      lappend gates $inst
    }
  }
  if {[llength $gates] != 1} { fail "[llength $gates] clock gate cells match u_table.u_${count}_gate" }
  set gate [lindex $gates 0]
  set gate_pin [$gate findITerm GATE]
  set event [$gate_pin getNet]
  if {$event eq "NULL"} { fail "[$gate getName]/GATE has no net" }
  dict set count_gate $count $gate
  dict set count_event $count $event
  lassign [centre [$gate getBBox]] x y
  puts [format "eco2: %s count, 16 registers, clock gate %s (%s) at %.1f %.1f um, event net %s with %d pins" $count \
    [$gate getName] [[$gate getMaster] getName] $x $y [$event getName] [$event getITermCount]]
}

proc slacks {mode corner args} {
  return [list [lindex [worst $mode $corner max {*}$args] 0] [lindex [worst $mode $corner min {*}$args] 0]]
}
foreach count $counts {
  foreach mode $modes {
    foreach corner {fast slow} {
      dict set register_slacks $count $mode $corner [slacks $mode $corner -through [dict get $count_outputs $count]]
    }
  }
}

# free spares: every input on a tie net and the output open
set tie_master sg13g2_tielo
proc tie_net {net} {
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $::tie_master} { return 1 }
  }
  return 0
}
proc free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} { return 0 }
    } elseif {![tie_net [$iterm getNet]]} {
      return 0
    }
  }
  return 1
}
set kinds {inv nand2 nor2 buf}
set spare_cells {}
set busy {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([a-z0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> region kind]} continue
  if {$kind ni $kinds} continue
  if {![free $inst]} {
    dict incr busy $kind
    continue
  }
  lassign [centre [$inst getBBox]] x y
  dict set spare_cells [$inst getName] [list $kind $region $x $y]
  spare_map::add_spare [$inst getName] $kind $x $y
}
foreach kind $kinds {
  set free_count [llength [dict keys [dict filter $spare_cells script {name spare} {
    expr {[lindex $spare 0] eq $kind}
  }]]]
  puts "eco2: $free_count free $kind spares[expr {[dict exists $busy $kind] ? ", [dict get $busy $kind] in use" : ""}]"
}

# logic of each count: the all-ones detector as a tree of nand2 and nor2 gates on bit pairs, and the enable
set pins {
  nand2 {A B Y}
  nor2 {A B Y}
  inv {A Y}
  buf {A X}
}
set levels {l1 nand2 8 l2 nor2 4 l3 nand2 2 l4 nor2 1}
set logic {}
foreach count $counts {
  dict set logic $count.inv inv
  dict set logic $count.enable nor2
  foreach {level kind number} $levels {
    for {set i 0} {$i < $number} {incr i} { dict set logic $count.${level}_$i $kind }
  }
}
dict for {cell kind} $logic { spare_map::add_cell $cell $kind }

# Nets of the new logic, with their weights in the mapping: the event's way to the clock gate counts eight times,
# so that the enable stays beside its gate, and the count bits twice, since they load the counters' own registers.
set connections {}
foreach count $counts {
  set gate_pin [[dict get $count_gate $count] findITerm GATE]
  set event [dict get $count_event $count]
  lappend connections [list event $count "" [list [list $count.inv A]] 8.0]
  lappend connections [list cell $count $count.inv [list [list $count.enable A]] 8.0]
  lappend connections [list cell $count $count.l4_0 [list [list $count.enable B]] 1.0]
  lappend connections [list cell $count $count.enable [list gate] 8.0]
  set below l1
  foreach {level kind number} [lrange $levels 3 end] {
    for {set i 0} {$i < $number} {incr i} {
      foreach j [list [expr {2 * $i}] [expr {2 * $i + 1}]] pin {A B} {
        lappend connections [list cell $count $count.${below}_$j [list [list $count.${level}_$i $pin]] 1.0]
      }
    }
    set below $level
  }
  for {set i 0} {$i < 8} {incr i} {
    foreach pin {A B} bit [list [expr {2 * $i}] [expr {2 * $i + 1}]] {
      set slot [list $count l1_$i $pin]
      spare_map::set_bit $slot [list $count $bit] [net_points [dict get $count_bits $count $bit]]
      spare_map::add_net bit 2.0 $count.l1_$i $slot
    }
  }
  lassign [centre [$gate_pin getBBox]] gate_x gate_y
  foreach connection $connections {
    lassign $connection form owner driver loads weight
    if {$owner ne $count} continue
    if {$form eq "event"} {
      spare_map::add_net join $weight [lindex $loads 0 0] [net_points $event $gate_pin]
      continue
    }
    set ends [list [list cell $driver]]
    foreach load $loads {
      if {$load eq "gate"} {
        lappend ends [list point $gate_x $gate_y]
      } else {
        lappend ends [list cell [lindex $load 0]]
      }
    }
    spare_map::add_net new $weight $ends
  }
}

# first the enable's cells nearest the clock gates, then the detectors about the middle of their registers and gate
foreach count $counts {
  lassign [centre [[dict get $count_gate $count] getBBox]] gate_x gate_y
  set points [list [list $gate_x $gate_y]]
  dict for {bit net} [dict get $count_bits $count] { lappend points [lindex [net_points $net] 0] }
  set middle_x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set middle_y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
  foreach cell [list $count.enable $count.inv] {
    if {![spare_map::seed $cell $gate_x $gate_y]} { fail "no free [dict get $logic $cell] spare left for $cell" }
  }
  dict for {cell kind} $logic {
    if {![string match $count.l* $cell]} continue
    if {![spare_map::seed $cell $middle_x $middle_y]} { fail "no free $kind spare left for $cell" }
  }
}
set seeded [spare_map::total]
set annealed [spare_map::anneal 300000 1 200.0]
set rounds [spare_map::improve]
puts [format "eco2: spares mapped, weighted wire %.0f um nearest first, %.0f um annealed, %.0f um after %d rounds" \
  $seeded $annealed [spare_map::total] $rounds]

# A net that reaches farther than 300 um from its source gets a spare buffer there, where one is free within 40 um,
# so that the two-drive gate or the register that drives it sees a short wire.
set buffer_reach 300.0
set buffer_near 40.0
set buffers {}
foreach connection $connections {
  lassign $connection form count driver loads
  set load_points {}
  foreach load $loads {
    if {$load eq "gate"} {
      lappend load_points [centre [[[dict get $count_gate $count] findITerm GATE] getBBox]]
    } else {
      lappend load_points [spare_map::spot [lindex $load 0]]
    }
  }
  if {$form eq "event"} {
    set event [dict get $count_event $count]
    set skip [[dict get $count_gate $count] findITerm GATE]
    set source [lindex [lsort -real -index 0 [lmap point [net_points $event $skip] {
      list [spare_map::nearest {*}$point $load_points] {*}$point
    }]] 0]
    set source [lrange $source 1 2]
  } else {
    set source [spare_map::spot $driver]
  }
  set reach 0.0
  foreach point $load_points { set reach [expr {max($reach, [spare_map::nearest {*}$source [list $point]])}] }
  if {$reach <= $buffer_reach} continue
  set best ""
  dict for {name spare} $spare_cells {
    lassign $spare kind region x y
    if {$kind ne "buf" || [dict exists $spare_map::taken $name] || [dict exists $buffers $name]} continue
    set distance [spare_map::nearest $x $y [list $source]]
    if {$distance <= $buffer_near && ($best eq "" || $distance < [lindex $best 0])} { set best [list $distance $name] }
  }
  if {$best ne ""} {
    dict set buffers [lindex $best 1] [list $count $driver $loads]
    puts [format "eco2: %s buffers %s, %.0f um long" [lindex $best 1] \
      [expr {$driver eq "" ? "the $count event" : $driver}] $reach]
  } else {
    puts [format "eco2: no free buffer within %.0f um of %s, %.0f um long" $buffer_near \
      [expr {$driver eq "" ? "the $count event" : $driver}] $reach]
  }
}
foreach count $counts {
  for {set i 0} {$i < 8} {incr i} {
    foreach pin {A B} {
      set slot [list $count l1_$i $pin]
      set point [spare_map::spot $count.l1_$i]
      set bit [lindex [dict get $spare_map::slot_bits $slot] 1]
      set distance [spare_map::nearest {*}$point [dict get $spare_map::bit_points [list $count $bit]]]
      if {$distance > $buffer_reach} {
        puts [format "eco2: count bit %s %d runs %.0f um to %s" $count $bit $distance $count.l1_$i]
      }
    }
  }
}

# netlist change: each used spare and its tie net are opened for the change, the spare's inputs taken off the tie
global_route -start_incremental
set changed_nets {}
proc touch {net} {
  dict set ::changed_nets [$net getName] $net
}
set held_nets {}
set used {}
dict for {cell spare} $spare_map::assign { dict set used $spare $cell }
dict for {spare entry} $buffers { dict set used $spare "buffer" }
dict for {spare role} $used {
  set inst [$block findInst $spare]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
    set tie [$iterm getNet]
    if {[$tie isDoNotTouch]} {
      dict set held_nets [$tie getName] $tie
      $tie setDoNotTouch 0
    }
    touch $tie
    $iterm disconnect
  }
}

# connections, the planted fault on the overrun detector's first input
proc pin_of {cell pin} {
  set inst [$::block findInst [dict get $::spare_map::assign $cell]]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { fail "[$inst getName] has no pin $pin" }
  return $iterm
}
proc output_of {cell} {
  set spare [dict get $::spare_map::assign $cell]
  set kind [lindex [dict get $::spare_cells $spare] 0]
  return [[$::block findInst $spare] findITerm [lindex [dict get $::pins $kind] end]]
}
proc buffer_of {driver count} {
  dict for {spare entry} $::buffers {
    if {[lindex $entry 0] eq $count && [lindex $entry 1] eq $driver} { return [$::block findInst $spare] }
  }
  return ""
}
proc connect {iterm net} {
  $iterm connect $net
  touch $net
}
set new_nets {}
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} { fail "could not create net $name" }
  dict set ::new_nets $name $net
  return $net
}
set faulted ""
foreach connection $connections {
  lassign $connection form count driver loads
  if {$form eq "event"} {
    set net [dict get $count_event $count]
    set name eco2_${count}_event
  } else {
    set name eco2_[string map {. _} $driver]
    set net [new_net $name]
    connect [output_of $driver] $net
  }
  set buffer [buffer_of $driver $count]
  if {$buffer ne ""} {
    connect [$buffer findITerm A] $net
    set net [new_net ${name}_buffered]
    connect [$buffer findITerm X] $net
  }
  foreach load $loads {
    if {$load eq "gate"} {
      set gate_pin [[dict get $count_gate $count] findITerm GATE]
      touch [$gate_pin getNet]
      $gate_pin disconnect
      connect $gate_pin $net
    } else {
      connect [pin_of {*}$load] $net
    }
  }
}
foreach count $counts {
  foreach slot [dict keys $spare_map::slot_bits] {
    lassign $slot owner leaf pin
    if {$owner ne $count} continue
    set bit [lindex [dict get $spare_map::slot_bits $slot] 1]
    if {$fault eq "wrong_bit" && $count eq "overrun" && $faulted eq ""} {
      set faulted [format "%s/%s takes overrun count bit %d in place of bit %d" \
        [dict get $spare_map::assign $count.$leaf] $pin [expr {($bit + 1) % 16}] $bit]
      set bit [expr {($bit + 1) % 16}]
      puts "eco2: planted fault: $faulted"
    }
    connect [pin_of $count.$leaf $pin] [dict get $count_bits $count $bit]
  }
}

# every input of a used spare is driven now
dict for {spare role} $used {
  foreach iterm [[$block findInst $spare] getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { fail "$spare/[[$iterm getMTerm] getName] is left open" }
  }
}
dict for {name net} $held_nets {
  if {[$net getITermCount] == 1} { puts "eco2: tie net $name has no load left" }
}
puts "eco2: [dict size $used] spares used, [dict size $new_nets] new nets, [dict size $changed_nets] nets changed\
  in all, dont_touch lifted from [dict size $used] spares and [dict size $held_nets] tie nets"

# the other planted fault: the overrun enable's spare one site to the east
if {$fault eq "moved_spare"} {
  set inst [$block findInst [dict get $spare_map::assign overrun.enable]]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + [[[$inst getMaster] getSite] getWidth]}] $y
  puts "eco2: planted fault: [$inst getName] moved one site to the east"
}

# routing of the changed nets alone
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
source $::env(CFA_FLOW_DIR)/pre_global_route.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -end_incremental
detailed_route -or_seed 1 -output_drc $::env(ECO_DRC)
set antennas [check_antennas]

# the used spares and tie nets are held again
dict for {spare role} $used { [$block findInst $spare] setDoNotTouch 1 }
dict for {name net} $held_nets { $net setDoNotTouch 1 }
write_db $::env(ECO_OUTPUT)

# used spares, and those left
set table [open $::env(ECO_CELLS) w]
puts $table [join {spare kind master region x_um y_um role} \t]
dict for {spare role} $used {
  lassign [dict get $spare_cells $spare] kind region x y
  if {$role eq "buffer"} {
    lassign [dict get $buffers $spare] count driver
    set role [expr {$driver eq "" ? "$count.event buffer" : "$driver buffer"}]
  }
  set master [[[$block findInst $spare] getMaster] getName]
  puts $table [join [list $spare $kind $master $region [format %.2f $x] [format %.2f $y] $role] \t]
  puts [format "eco2: used %-22s %-5s %-7s %8.1f %8.1f  %s" $spare $kind $region $x $y $role]
}
close $table
set left {}
dict for {spare entry} $spare_cells {
  lassign $entry kind region
  if {![dict exists $used $spare]} { dict incr left "$kind $region" }
}
foreach key [lsort [dict keys $left]] {
  puts "eco2: left [lindex $key 0] spares in [lindex $key 1]: [dict get $left $key]"
}

# new and changed nets: routed length and layers
set table [open $::env(ECO_NETS) w]
puts $table [join {net status pins length_um layers} \t]
foreach name [lsort [dict keys $changed_nets]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set status [expr {[dict exists $new_nets $name] ? "new" : "changed"}]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
  set layers [lsort -unique [lmap shape [layout_facts::wire_shapes $net] { lindex $shape 0 }]]
  puts $table [join [list $name $status [$net getITermCount] [format %.1f $length] [join $layers ,]] \t]
  puts [format "eco2: net %-40s %-7s %2d pins %7.1f um  %s" $name $status [$net getITermCount] $length [join $layers ,]]
}
close $table

# frozen facts, routing and antennas
set failures {}
set end_cells [layout_facts::cells $block]
set differ {}
dict for {name fact} $start_cells {
  if {![dict exists $end_cells $name]} {
    lappend differ "$name removed"
  } elseif {[dict get $end_cells $name] ne $fact} {
    lappend differ "$name [dict get $end_cells $name], was $fact"
  }
}
dict for {name fact} $end_cells {
  if {![dict exists $start_cells $name]} { lappend differ "$name added" }
}
if {[llength $differ]} {
  lappend failures "instances added, removed, moved, flipped or resized ([llength $differ]):\
    [join [lrange $differ 0 4] {; }]"
}
if {[layout_facts::special_wires $block] ne $start_power} { lappend failures "the supply grid's special wires changed" }
set high [layout_facts::nets_at_or_above $block TopVia1]
if {[llength $high]} { lappend failures "[llength $high] signal nets on TopVia1 or above: [lrange $high 0 4]" }
set rerouted 0
set end_wires [layout_facts::signal_wires $block]
dict for {name shapes} $end_wires {
  if {[dict exists $start_wires $name] && [dict get $start_wires $name] eq $shapes} continue
  incr rerouted
  if {![dict exists $changed_nets $name]} { puts "eco2: net $name has wires moved by the router" }
}
puts "eco2: [dict size $changed_nets] nets changed by the ECO, $rerouted nets with new wires or vias"
if {[file size $::env(ECO_DRC)]} { lappend failures "routing violations are left in $::env(ECO_DRC)" }
if {$antennas} { lappend failures "$antennas antenna violations" }

# Timing on the new wires, judged as the release's ECO stage does. An extraction that refuses the layout, as one
# with a short, fails the stage with the other findings.
if {[catch {source $::env(CFA_FLOW_DIR)/extract.tcl} message]} {
  lappend failures "the routed layout was not extracted ($message)"
} else {
  set after [report_slack after]
  set limits_after [limit_violations]

  # slack of the new paths into each clock gate's enable, whole and by way of the event and the detector, and of the
  # count registers' own paths, setup then hold
  puts [format "eco2 %-12s %-5s %-4s %15s %15s %15s %15s %15s" count mode corner gate event detector registers \
    "registers before"]
  foreach count $counts {
    set gate_pin [sta::db_to_sta_pin [[dict get $count_gate $count] findITerm GATE]]
    foreach mode $modes {
      foreach corner {fast slow} {
        set row [list [slacks $mode $corner -to $gate_pin] \
          [slacks $mode $corner -through [sta::db_to_sta_pin [output_of $count.inv]] -to $gate_pin] \
          [slacks $mode $corner -through [sta::db_to_sta_pin [output_of $count.l4_0]] -to $gate_pin] \
          [slacks $mode $corner -through [dict get $count_outputs $count]] \
          [dict get $register_slacks $count $mode $corner]]
        dict set new_slacks $count $mode $corner $row
        puts [format "eco2 %-12s %-5s %-4s %15s %15s %15s %15s %15s" $count $mode $corner {*}[lmap pair $row {
          join $pair " "
        }]]
      }
    }
  }

  set margin $::env(HOLD_SLACK_MARGIN)
  set setup_margin $::env(ECO_SETUP_MARGIN)

  # The derivative's released layout reads 0.081 ns of hold on tbl_order[4] at the fast corner, which no metal-only
  # change of the counts can mend, so the whole layout's hold may stay where it was under the margin. The paths that
  # the change touches must meet both margins.
  foreach mode $modes {
    set hold_before [lindex [dict get $before $mode fast] 0]
    set hold [lindex [dict get $after $mode fast] 0]
    if {$hold < $margin && $hold < $hold_before} {
      lappend failures "$mode hold $hold ns at the fast corner, under the margin of $margin ns and $hold_before ns\
        before"
    } elseif {$hold < $margin} {
      puts "eco2: $mode hold $hold ns at the fast corner, under the margin of $margin ns as before ($hold_before ns)"
    }
    foreach count $counts {
      foreach path {gate event detector registers} entry [lrange [dict get $new_slacks $count $mode fast] 0 3] {
        if {[lindex $entry 1] < $margin} {
          lappend failures "$count $path hold [lindex $entry 1] ns in $mode at the fast corner, under the margin of\
            $margin ns"
        }
      }
      foreach path {gate event detector registers} entry [lrange [dict get $new_slacks $count $mode slow] 0 3] {
        if {[lindex $entry 0] < $setup_margin} {
          lappend failures "$count $path setup [lindex $entry 0] ns in $mode at the slow corner, under the margin of\
            $setup_margin ns"
        }
      }
    }
    set setup_before [lindex [dict get $before $mode slow] 1]
    set setup [lindex [dict get $after $mode slow] 1]
    if {$setup < $setup_margin && $setup < $setup_before} {
      lappend failures "$mode setup $setup ns at the slow corner, under the margin of $setup_margin ns and\
        $setup_before ns before"
    }
  }
  puts "eco2: slew, capacitance and fanout limit violations [join $limits_after /], [join $limits_before /] before"
  foreach kind {slew capacitance fanout} count_before $limits_before count_after $limits_after {
    if {$count_after > $count_before} { lappend failures "$count_after $kind limit violations, $count_before before" }
  }
}

foreach failure $failures { puts "FAIL eco2: $failure" }
if {[llength $failures]} { exit 1 }
puts "PASS eco2: [dict size $used] spares in use, no instance changed, [dict size $changed_nets] nets routed on\
  $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) without violations, the new and count paths at least $margin\
  ns of hold at the fast corner and $setup_margin ns of setup at the slow one and the layout no worse in both modes,\
  no new limit violation"
