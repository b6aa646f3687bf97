--- a/rtl/osm_lane_tx.sv
+++ b/rtl/osm_lane_tx.sv
@@ -62,8 +62,12 @@
 
   // error events
   logic [1:0]    error_backlog;
-  logic [1:0]    error_events;
-  logic [2:0]    error_total;
+  logic          error_hold;
+  logic          error_pending;
+  logic          error_any;
+  logic          error_two;
+  logic          error_flip;
+  logic          error_pending_next;
 
   // These flops sit on an early branch of the clock tree, so nothing may
   // stand between the pins and their inputs.
@@ -228,26 +232,28 @@
     end
   end
 
-  // Early strobes and underruns can meet in one cycle. Keep a small
-  // backlog so that each one flips the toggle in a cycle of its own.
-  assign error_events = {1'b0, slot_early} + {1'b0, underrun};
-  assign error_total = {1'b0, error_backlog} + {1'b0, error_events};
+  // The core counts the changes of error_toggle after a two-flop
+  // synchronizer, so each level must stay for two lclk cycles whatever the
+  // ratio of the clocks. The toggle therefore changes at most every other
+  // cycle. Bit 0 of the backlog marks a change in the last cycle, and bit 1
+  // holds one event that waits for the next free cycle. Events beyond that
+  // one are lost.
+  assign error_hold = error_backlog[0];
+  assign error_pending = error_backlog[1];
+  assign error_any = error_pending || slot_early || underrun;
+  assign error_two = (error_pending && slot_early) || (error_pending && underrun) || (slot_early && underrun);
+  assign error_flip = !error_hold && error_any;
+  assign error_pending_next = error_hold ? error_any : error_two;
 
   always_ff @(posedge clk or negedge event_rst_n) begin
     if (!event_rst_n) begin
       error_backlog <= '0;
       error_toggle <= 1'b0;
     end else begin
-      if (error_total != '0) begin
+      if (error_flip) begin
         error_toggle <= !error_toggle;
       end
-      if (error_total == '0) begin
-        error_backlog <= '0;
-      end else if (error_total > 3'd4) begin
-        error_backlog <= 2'd3;
-      end else begin
-        error_backlog <= 2'(error_total - 3'd1);
-      end
+      error_backlog <= {error_pending_next, error_flip};
     end
   end
 
