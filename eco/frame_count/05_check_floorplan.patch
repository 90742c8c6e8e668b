diff --git a/scripts/check_floorplan.tcl b/scripts/check_floorplan.tcl
index 9545231..fa27025 100644
--- a/scripts/check_floorplan.tcl
+++ b/scripts/check_floorplan.tcl
@@ -357,7 +357,8 @@ proc pad_net {name pin} {
   return [[$inst findITerm $pin] getNet]
 }
 
-# Loads of a net, looking through the buffers and inverters that repair adds
+# Loads of a net, looking through the buffers and inverters that repair adds,
+# and the delay cells that hold repair adds after routing
 proc net_loads {net} {
   set loads {}
   set frontier [list $net]
@@ -369,8 +370,8 @@ proc net_loads {net} {
         continue
       }
       set master [[[$iterm getInst] getMaster] getName]
-      if {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_inv_*" $master]} {
-        set pin [expr {[string match "sg13g2_buf_*" $master] ? "X" : "Y"}]
+      if {[regexp {^sg13g2_(buf|dlygate)} $master] || [string match "sg13g2_inv_*" $master]} {
+        set pin [expr {[string match "sg13g2_inv_*" $master] ? "Y" : "X"}]
         set output [[[$iterm getInst] findITerm $pin] getNet]
         if {$output ne "NULL"} {
           lappend frontier $output
@@ -469,16 +470,18 @@ if {$longest == 0 || ($longest - $shortest) > $chain_spread * $longest} {
   pass "chain lengths $lengths, $stitched scan flops"
 }
 
-# Scan enable reaches every flop through buffers of at most eight loads each.
+# Scan enable reaches every flop through buffers of at most eight loads each,
+# and through the delay cells and inverter pairs that repair adds after
+# routing, with an even count of inverters to each flop.
 set scan_en [pad_net u_pad_SCAN_EN p2c]
 set reached 0
 set wide_nets 0
 if {$scan_en eq "NULL"} {
   fail "SCAN_EN pad drives no net"
 } else {
-  set frontier [list $scan_en]
+  set frontier [list [list $scan_en 0]]
   while {[llength $frontier] > 0} {
-    set net [lindex $frontier 0]
+    lassign [lindex $frontier 0] net inversions
     set frontier [lrange $frontier 1 end]
     set loads 0
     foreach iterm [$net getITerms] {
@@ -489,9 +492,15 @@ if {$scan_en eq "NULL"} {
       set inst [$iterm getInst]
       set master [[$inst getMaster] getName]
       if {[[$iterm getMTerm] getName] eq "SCE"} {
-        incr reached
-      } elseif {[string match "sg13g2_buf_*" $master]} {
-        lappend frontier [[$inst findITerm X] getNet]
+        if {$inversions % 2 == 0} {
+          incr reached
+        } else {
+          fail "scan enable reaches [plain_name $inst] inverted"
+        }
+      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
+        lappend frontier [list [[$inst findITerm X] getNet] $inversions]
+      } elseif {[string match "sg13g2_inv_*" $master]} {
+        lappend frontier [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
       } else {
         fail "scan enable reaches $master [plain_name $inst]"
       }
