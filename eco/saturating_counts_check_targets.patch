--- a/flow/check_targets.tcl
+++ b/flow/check_targets.tcl
@@ -305,7 +305,8 @@
     if {![$driver isOutputSignal]} continue
     set inst [$driver getInst]
     set master [[$inst getMaster] getName]
-    if {[regexp {_(buf|inv)_} $master]} { return [clock_root [$inst findITerm A]] }
+    # the final layout's clock trees carry delay cells of the hold repair
+    if {[regexp {_(buf|inv|dlygate[0-9a-z]*)_} $master]} { return [clock_root [$inst findITerm A]] }
     if {[regexp {lgcp} $master]} { return [clock_root [$inst findITerm CLK]] }
   }
   return ""
@@ -419,10 +420,44 @@
 
 # spare flops plain and off the chains, their outputs open, every input on a spare tie cell but the clock,
 # which is on core_clk
+# From release 2.1 on, the spares that the metal-only ECO used (ECO_SPARES, one name a line) must drive a load and
+# have no input left on a tie; the other spares keep the released rules.
+set used {}
+set spare_list [open $::env(ECO_SPARES)]
+foreach line [split [read $spare_list] \n] {
+  if {[regexp {^\s*([^#\s]\S*)} $line -> name]} { dict set used $name 1 }
+}
+close $spare_list
 set faults {}
+if {![dict size $used]} { lappend faults "no used spare in $::env(ECO_SPARES)" }
+foreach name [dict keys $used] {
+  set inst [$block findInst $name]
+  if {$inst eq "NULL" || ![string match spare_* $name] || [string match *_tie_* $name]} {
+    lappend faults "$name is listed as a used spare but is not one"
+    continue
+  }
+  if {[[$inst getMaster] findMTerm CLK] ne "NULL"} { lappend faults "$name is a spare flop, which must stay unused" }
+  foreach iterm [$inst getITerms] {
+    if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
+    set net [$iterm getNet]
+    set pin [[$iterm getMTerm] getName]
+    if {$net eq "NULL"} {
+      lappend faults "$name/$pin is used and open"
+    } elseif {[$iterm isOutputSignal]} {
+      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { lappend faults "$name/$pin is used and drives nothing" }
+    } else {
+      foreach other [$net getITerms] {
+        if {[$other isOutputSignal] && [regexp {_tie(lo|hi)$} [[[$other getInst] getMaster] getName]]} {
+          lappend faults "$name/$pin is used and still tied"
+        }
+      }
+    }
+  }
+}
 foreach inst $spares {
   set name [$inst getName]
   set master [$inst getMaster]
+  if {[dict exists $used $name]} continue
   if {[dict exists $on_chain $name] || [$master findMTerm SCD] ne "NULL"} { lappend faults "$name is a scan flop or on a chain" }
   foreach iterm [$inst getITerms] {
     if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
@@ -448,7 +483,8 @@
 }
 report [expr {[llength $spares] && ![llength $faults]}] "spare connections" \
   [expr {[llength $faults] ? "[llength $faults] faults: [join [lrange $faults 0 2] {; }]" : \
-    "[dict get $kinds flop] plain spare flops off the chains, every spare input tied, every output open"}]
+    "[dict size $used] used spares connected; [dict get $kinds flop] plain spare flops off the chains, every other\
+      spare input tied and output open"}]
 
 # release 2.0's bin-0 counts and the gates around them, inside the north-east corner and the channels
 set pattern [setting STATS_REGION_REGISTERS]
