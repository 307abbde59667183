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
read_spef $spef_file
file delete $spef_file
