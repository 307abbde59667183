--- a/flow/check_targets.tcl
+++ b/flow/check_targets.tcl
@@ -283,7 +283,8 @@
     set inst [$iterm getInst]
     set master [[$inst getMaster] getName]
     set pin [[$iterm getMTerm] getName]
-    if {[regexp {_(buf|inv)_} $master -> kind]} {
+    # hold repair of the routed layout puts delay cells on short scan links
+    if {[regexp {_(buf|inv|dlygate[0-9a-z]*)_} $master -> kind]} {
       foreach out [$inst getITerms] {
         if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
           lappend found {*}[scan_links [$out getNet] [expr {$inverted ^ ($kind eq "inv")}]]
