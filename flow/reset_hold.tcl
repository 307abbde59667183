# synchronized resets, held flat through global placement
# The placer's timing repair would string buffers on these nets, so they are held until flow/reset_tree.tcl
# builds their trees on the placement. Flat, they miss recovery by tens of nanoseconds, which would steer the
# timing-driven placement, so their paths are left out of its timing. The next step reads the constraints anew.
source $::env(CFA_FLOW_DIR)/reset_nets.tcl

foreach root [reset_roots] {
  set removed [flatten_reset $root]
  set_dont_touch [get_nets -of_objects $root]
  set_false_path -through $root
  puts "reset net [get_full_name $root]: held flat, $removed buffers and inverters of earlier repairs taken out"
}
