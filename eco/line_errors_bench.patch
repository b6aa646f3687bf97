--- a/tb/osm_tb.sv
+++ b/tb/osm_tb.sv
@@ -461,6 +461,34 @@
   int     early_strobes_sent;
   bit     framer_period_on = 1;
   int     framer_periods_sent;
+  int     framer_spacing = SLOT_CYCLES;
+
+  // strobes held wide at a core_clk slower than lclk
+  localparam int  PHASE_BINS = 20;
+  localparam int  WIDE_PAIRS = 25;
+  localparam int  SLOW_SLOT_CYCLES = 79;
+  localparam real SLOW_CORE_PERIOD = 20.0;
+  int     wide_extra;
+  int     wide_width;
+  int     wide_left;
+  int     wide_events;
+  int     wide_strobes;
+  bit     pair_phases [PHASE_BINS];
+  bit     single_phases [PHASE_BINS];
+  real    core_rise_ns;
+
+  // note each rising edge of core_clk
+  always @(posedge core_clk) begin
+    core_rise_ns = $realtime;
+  end
+
+  // bin of the core phase at which a strobe driven now can change error_toggle (two lclk edges later)
+  function automatic int event_phase_bin();
+    real offset;
+    offset = $realtime - DRIVE_DELAY + 2 * line_period - core_rise_ns;
+    offset = offset - core_period * $floor(offset / core_period);
+    return int'($floor(offset * PHASE_BINS / core_period)) % PHASE_BINS;
+  endfunction
 
   always @(posedge lclk) begin
     #(DRIVE_DELAY);
@@ -473,6 +501,26 @@
           framer_periods_sent++;
         end
         framer_slot_number++;
+        wide_width = wide_extra;
+        wide_left = wide_extra;
+        wide_extra = 0;
+      end else if (wide_left > 0) begin
+        // note where the first early strobe meets core_clk
+        if (wide_left == wide_width) begin
+          wide_strobes++;
+          if (wide_width == 1) begin
+            single_phases[event_phase_bin()] = 1;
+          end else begin
+            pair_phases[event_phase_bin()] = 1;
+          end
+        end
+
+        // hold the strobe, so that each further cycle is an early strobe
+        fr_slot = 1;
+        fr_period = 0;
+        wide_left--;
+        early_strobe_now = 1;
+        wide_events++;
       end else if (framer_count == 20 && early_strobe_armed) begin
         // early strobe that the lanes ignore
         fr_slot = 1;
@@ -484,7 +532,7 @@
         fr_slot = 0;
         fr_period = 0;
       end
-      framer_count = (framer_count + 1) % SLOT_CYCLES;
+      framer_count = (framer_count + 1) % framer_spacing;
     end else begin
       fr_slot = 0;
       fr_period = 0;
@@ -2375,6 +2423,12 @@
     early_strobe_armed = 0;
     early_strobe_now = 0;
     early_strobes_sent = 0;
+    wide_extra = 0;
+    wide_width = 0;
+    wide_left = 0;
+    wide_events = 0;
+    wide_strobes = 0;
+    core_rise_ns = 0.0;
     client_waits = 0;
     line_idle_base = 0;
     cells_sent = 0;
@@ -3037,6 +3091,81 @@
     wait_periods(5, "sweep_core_traffic");
     expect_progress(0, "traffic_after_core_reset");
     drain(6, "cells_all_delivered");
+    line_errors_slow_core();
+  endtask
+
+  // wait until the framer reaches a count within its slot
+  task automatic wait_framer_count(int count);
+    @(negedge lclk);
+    while (framer_count != count) begin
+      @(negedge lclk);
+    end
+  endtask
+
+  // With core_clk slower than lclk, a level of error_toggle that lasts one
+  // lclk cycle can fall between two core edges, and LINE_ERRORS then misses
+  // both of its changes. Slot strobes held for two and three cycles make one
+  // and two early strobes, and the pairs are moved across the core phases.
+  // A container takes 48 cycles of the slow core, longer than a slot of 48
+  // lclk cycles, so the slots are spread to 79 lclk cycles to keep the core
+  // ahead. No underrun then adds an event.
+  task automatic line_errors_slow_core();
+    logic [31:0] data;
+    int resp;
+    int pairs_covered;
+    int singles_covered;
+    real period_before;
+    note($sformatf("core_clk at %0.1f ns, slot strobes two and three cycles wide", SLOW_CORE_PERIOD));
+    reg_write(REG_LINE_ERRORS, 32'h0, RESP_OKAY, "line_errors_slow_core", resp);
+    period_before = core_period;
+    framer_spacing = SLOW_SLOT_CYCLES;
+    core_period = SLOW_CORE_PERIOD;
+    repeat (3) begin
+      wait_framer_count(1);
+    end
+
+    // strobes held for three and for two cycles in turn
+    wide_events = 0;
+    wide_strobes = 0;
+    for (int b = 0; b < PHASE_BINS; b++) begin
+      pair_phases[b] = 0;
+      single_phases[b] = 0;
+    end
+    for (int i = 0; i < 2 * WIDE_PAIRS; i++) begin
+      wait_framer_count(SLOW_SLOT_CYCLES / 2);
+      wide_extra = (i % 2 == 0) ? 2 : 1;
+      wait_framer_count(10);
+    end
+
+    // read the count once the last changes have crossed
+    repeat (2) begin
+      wait_framer_count(1);
+    end
+    reg_read(REG_LINE_ERRORS, data, RESP_OKAY, "line_errors_slow_core");
+    pairs_covered = 0;
+    singles_covered = 0;
+    for (int b = 0; b < PHASE_BINS; b++) begin
+      pairs_covered += pair_phases[b];
+      singles_covered += single_phases[b];
+    end
+    note($sformatf("LINE_ERRORS at core_clk %0.1f ns: %0d of %0d early strobes counted, pairs at %0d and singles at %0d of %0d core phases",
+         core_period, data, wide_events, pairs_covered, singles_covered, PHASE_BINS));
+    if (int'(data) != wide_events || wide_strobes != 2 * WIDE_PAIRS) begin
+      fail("line_errors_slow_core", $sformatf("LINE_ERRORS reads %0d after %0d early strobes in %0d wide strobes", data,
+           wide_events, wide_strobes));
+    end
+    if (pairs_covered < 10) begin
+      fail("line_errors_phases", $sformatf("early strobe pairs met only %0d of %0d core phases", pairs_covered,
+           PHASE_BINS));
+    end
+
+    // back to the run's clock, then to the 48-cycle slots once the core is ahead again
+    core_period = period_before;
+    repeat (2) begin
+      wait_framer_count(1);
+    end
+    framer_spacing = SLOT_CYCLES;
+    wait_framer_count(1);
   endtask
 
   // ------------------------------------------------------------------
