deliberate test bug: stepping B constraints left at the base stepping's
pulse and sample budgets of 4.2 and 4.8 ns

--- a/flow/sdc/echo_synth_b.sdc
+++ b/flow/sdc/echo_synth_b.sdc
@@ -13,8 +13,8 @@
 # -----------------------------------------------------------------------------
 
 if {$mode ne "shift"} {
-    set pulse_budget  5.4
-    set sample_budget 6.6
+    set pulse_budget  4.2
+    set sample_budget 4.8
 }
 
 # Pulse events, west edge
