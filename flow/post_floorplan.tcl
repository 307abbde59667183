# the swap makes new instances, which drops the exceptions that named the old ones; they are read again below
suppress_message STA 3294
source $::env(CFA_FLOW_DIR)/scan_swap.tcl
unsuppress_message STA 3294
read_sdc $::env(CFA_SDC)

source $::env(CFA_FLOW_DIR)/memory_lead.tcl
