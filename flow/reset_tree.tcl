# reset trees, built on the global placement and held from then on
# Timing repair strings buffers one behind another on a net of thousands of reset pins (73 levels under the
# core reset once), so each synchronized reset gets a tree like a clock's instead.
source $::env(CFA_FLOW_DIR)/buffer_tree.tcl

foreach root [reset_roots] {
  unset_path_exceptions -through $root
  set removed [flatten_reset $root]
  set net [get_nets -of_objects $root]
  unset_dont_touch $net

  tree::build $net [pin_place $root] reset_tree 0.15
  puts "reset tree [reset_tree_summary $root]"
  if {$removed} { puts "reset tree: $removed buffers of earlier repairs taken out" }
}
