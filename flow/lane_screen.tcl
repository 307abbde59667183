# lane bands screened for global placement
# The bands start within a few tenths of their 70% limit, and the placer spreads every cell it is given evenly
# over the core, so cells added anywhere raise the bands too. A partial blockage over each band holds back a
# share of its room until global placement ends, which leaves the added cells to the corner and the channels.
source $::env(CFA_FLOW_DIR)/plan.tcl

foreach entry [plan::regions] {
  lassign $entry tag label box
  if {![string match lane* $tag]} continue
  create_blockage -region $box -max_density $::env(LANE_SCREEN_DENSITY)
}
puts "lane screen: [plan::lanes] lane bands held to $::env(LANE_SCREEN_DENSITY)% in global placement"
