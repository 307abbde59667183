# one fault planted in a copy of the placed DEF, for the floorplan and scan target check to find
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $::env(PLACED_DEF)
source $::env(CFA_FLOW_DIR)/plan.tcl
source $::env(CFA_FLOW_DIR)/stats_cells.tcl

set block [ord::get_db_block]
set dbu [plan::dbu]

proc first {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} { return $inst }
  }
  error "plant: no instance matches $pattern"
}

proc move_to_lane {inst lane} {
  lassign [plan::lane_band $lane] x0 y0 x1 y1
  set y [expr {$y0 + [plan::snap [expr {($y1 - $y0) / 2}] $plan::row_height]}]
  $inst setLocation [expr {round(($x0 + $x1) / 2 * [plan::dbu])}] [expr {round($y * [plan::dbu])}]
}

switch $::env(FAULT) {
  spare_moved {
    set inst [first spare_*_nand2_*]
    move_to_lane $inst 1
    puts "planted: [$inst getName] moved into lane 1"
  }
  spare_untied {
    set inst [first spare_*_nor2_*]
    [$inst findITerm A] disconnect
    puts "planted: [$inst getName]/A left open"
  }
  spare_scan {
    set plain [first spare_*_flop_*]
    set name [$plain getName]
    set nets [dict create]
    foreach iterm [$plain getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    set location [$plain getLocation]
    odb::dbInst_destroy $plain
    set scan [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_sdfrbpq_1] $name]
    dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
    $scan setLocation {*}$location
    $scan setPlacementStatus PLACED
    puts "planted: $name made a scan flop"
  }
  stats_moved {
    set inst [lindex [stats::registers $::env(STATS_PATTERN)] 0]
    move_to_lane $inst 1
    puts "planted: [stats::plain_name $inst] moved into lane 1"
  }
  default {
    puts "planted: the placed DEF as it is"
  }
}
write_def $::env(PLANTED_DEF)
