# the swap makes new instances, which drops the exceptions that named the old ones; they are read again below
suppress_message STA 3294
source $::env(CFA_FLOW_DIR)/scan_swap.tcl
unsuppress_message STA 3294
read_sdc $::env(CFA_SDC)

source $::env(CFA_FLOW_DIR)/memory_lead.tcl

# read-capture nets
# Repair must put no buffer on the nets from A_DOUT to the capture flops, because the read path has no slack
# for a cell. They are held only after the swap, which reconnects every flop.
set capture_nets {}
foreach macro [get_cells -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"] {
  foreach out [get_pins -of_objects $macro -filter "direction == output"] {
    if {![string match A_DOUT* [get_property $out lib_pin_name]]} continue
    lappend capture_nets [get_nets -of_objects $out]
  }
}
if {[llength $capture_nets] != 7 * 32} { error "read-capture nets: [llength $capture_nets] found, 224 planned" }
set_dont_touch $capture_nets
puts "read-capture nets: [llength $capture_nets] held"
