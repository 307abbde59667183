# the released extraction, then for each scene a copy with the capacitance scaled as the sign-off scales it at
# that scene's corner
source $::env(CFA_FLOW_DIR)/extract.tcl
close [file tempfile spef_file extract.spef]
write_spef $spef_file
foreach {corner scale} {fast 0.88 slow 1.12} {
  set scaled $spef_file.$corner
  exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef_file > $scaled
  if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $scaled}]} { error "extract: no capacitance unit to scale in $spef_file" }
  foreach mode $::modes { read_spef -corner ${mode}_$corner $scaled }
  file delete $scaled
}
file delete $spef_file
