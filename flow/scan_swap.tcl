# every plain flop becomes its scan twin; this must come before the power grid, since the grid builder keeps
# cells' supply pins as they stand. The scan data input holds the flop's own output until the chains are stitched.
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# one scan input and one scan output a chain
foreach port {scan_in scan_out} {
  set bits [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] "$port\\\[*"]]
  if {$bits != $::env(SCAN_CHAINS)} { error "scan swap: $bits bits of $port for $::env(SCAN_CHAINS) chains" }
}

set swapped {}
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twin $plain]} continue
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $plain]] $name]
  dict for {pin net} $nets { [$twin findITerm $pin] connect $net }
  [$twin findITerm SCE] connect $scan_enable
  [$twin findITerm SCD] connect [dict get $nets Q]
  dict incr swapped $plain
}
dict for {plain count} $swapped { puts "scan swap: $count $plain to [dict get $scan_twin $plain]" }

# The enable is held flat until the stitching builds its tree on the placement, since timing repair would
# otherwise buffer it in long strings like the resets.
$scan_enable setDoNotTouch 1
