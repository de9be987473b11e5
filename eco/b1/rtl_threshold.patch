--- a/rtl/peak_search.sv
+++ b/rtl/peak_search.sv
@@ -1,5 +1,7 @@
 // Per-component maximum of the correlation profile with threshold check.
-module peak_search (
+module peak_search
+  import ranging_pkg::*;
+(
   input  logic         clk,
   input  logic         rst_n,
   input  logic         scan_en,
@@ -62,9 +64,23 @@
     end
   end
 
+  // SEARCH THRESHOLD
+  // The search keeps the THRESHOLD of its own acquisition from its start. The next ACQUIRE replaces
+  // the configuration copy on the edge that applies it, while the words that the cut dwell wrote in
+  // the two cycles before are still on their way to the maxima.
+  logic signed [31:0] search_threshold;
+
+  always_ff @(posedge maximum_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      search_threshold <= $signed(THRESHOLD_RESET);
+    end else if (start) begin
+      search_threshold <= $signed(threshold);
+    end
+  end
+
   // RUNNING MAXIMA
-  // The threshold flag is set with the maximum, because the next ACQUIRE replaces THRESHOLD while
-  // PEAKn must keep the flag of the acquisition that found the maximum.
+  // The threshold flag is set with the maximum, against the search threshold, so that PEAKn keeps
+  // the flag of the acquisition that found the maximum.
 
   // A strict comparison keeps the lowest phase on a tie, because phases arrive in increasing order.
   for (genvar k = 0; k < COMPONENTS; k++) begin : g_component
@@ -90,7 +106,7 @@
         seen               <= 1'b1;
         best_phase         <= phase_q;
         best_value         <= value_q;
-        above_threshold[k] <= value_q >= $signed(threshold);
+        above_threshold[k] <= value_q >= search_threshold;
       end
     end
 
