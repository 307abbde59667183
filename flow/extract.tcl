# extracted wires of the routed layout, handed to the timer through a SPEF
#
# The platform's wire values, read for the estimates, leave the vias from Via1 up with about 0.002 ohm a cut,
# where the technology LEF gives 20 (4 and 2.2 on the top vias). The sign-off extracts with the LEF's values, so
# they are put back ahead of the extraction. Without them the flow read 49 ps more hold than the sign-off on a
# path of the derivative at the fast corner, since the capture clock crosses more vias than the launch.
apply {{tech_lef} {
  set tech [ord::get_db_tech]
  set layer ""
  set cut 0
  set cuts 0
  set lef [open $tech_lef]
  foreach line [split [read $lef] \n] {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      [$tech findLayer $layer] setResistance $ohms
      incr cuts
    } elseif {$layer ne "" && [regexp "^END\\s+$layer\\s*$" $line]} {
      set layer ""
    }
  }
  close $lef
  if {!$cuts} { error "extract: no cut layer resistance in $tech_lef" }
}} $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
close [file tempfile spef_file extract.spef]
write_spef $spef_file

# The sign-off extracts once and scales the capacitance per corner through the SPEF's unit, to 0.88 of the nominal
# at the fast corner and 1.12 at the slow one. A caller that sets extract_scenes (scene and corner, an empty scene
# for a session of one corner) reads such a copy into each scene, so its timing compares with the sign-off's.
if {[info exists extract_scenes]} {
  foreach {scene corner} $extract_scenes {
    set scaled $spef_file.$corner
    set scale [dict get {fast 0.88 slow 1.12} $corner]
    exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef_file > $scaled
    if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $scaled}]} { error "extract: no capacitance unit to scale in $spef_file" }
    if {$scene eq ""} {
      read_spef $scaled
    } else {
      read_spef -corner $scene $scaled
    }
    file delete $scaled
  }
} else {
  read_spef $spef_file
}
file delete $spef_file
