--- a/tb/vlsu_tb.sv
+++ b/tb/vlsu_tb.sv
@@ -354,6 +354,7 @@
   localparam int RANDOM = 2;
   localparam int STALL = 3;     // stores answered late, the request buffer fills
   localparam int STARVE = 4;    // few slots, credits withheld
+  localparam int STUTTER = 5;   // two slots, credits withheld in long bursts
 
   task automatic set_lane(input int lane, input int profile);
     case (profile)
@@ -399,6 +400,17 @@
         store_long_rate[lane] <= 8'd255;
         store_long_latency[lane] <= 10'd60;
       end
+      STUTTER: begin
+        slots[lane] <= 6'd2;
+        release_rate[lane] <= 8'd32;
+        hold_rate[lane] <= 8'd8;
+        hold_length[lane] <= 10'd60;
+        withhold_rate[lane] <= 8'd64;
+        withhold_length[lane] <= 10'd200;
+        store_latency[lane] <= 8'd1;
+        store_long_rate[lane] <= 8'd0;
+        store_long_latency[lane] <= 10'd0;
+      end
       default: begin
         slots[lane] <= 6'(1 + below(4));
         release_rate[lane] <= 8'd96;
@@ -453,6 +465,37 @@
     end
   end
 
+  // ARBITRATION WAIT
+  // A port whose lane never stalls and holds credits sends each header six cycles after the
+  // previous one was granted or refused, so that the lane's elements arrive six cycles apart
+  // for each refusal plus one. The first element of each stream is not counted.
+  logic [7:0] measured_lanes = '0;
+  longint     edge_number = 0;
+  longint     last_delivery [8];
+  int         measured_deliveries [8] = '{default: 0};
+  int         spacings [8] = '{default: 0};
+  int         max_refusals = 0;
+
+  always @(posedge clk) begin
+    edge_number++;
+    for (int p = 0; p < 8; p++) begin
+      if (measured_lanes[p] && ld_valid[p]) begin
+        if (measured_deliveries[p] % 64 != 0) begin
+          longint spacing;
+          spacing = edge_number - last_delivery[p];
+          if (spacing % 6 != 0)
+            fail($sformatf("bench error: lane %0d, which holds credits, receives arbitrated elements %0d cycles apart, not a multiple of 6",
+                           p, spacing));
+          if (int'(spacing / 6) - 1 > max_refusals)
+            max_refusals = int'(spacing / 6) - 1;
+          spacings[p]++;
+        end
+        measured_deliveries[p]++;
+        last_delivery[p] = edge_number;
+      end
+    end
+  end
+
   // STEPS
   // The main process acts at the falling edge, and every input that it drives is stable at
   // the rising edge at which the design and the bench's samplers take it. Lanes and
@@ -713,6 +756,58 @@
     wait_idle();
   endtask
 
+  // Two stride-0 loads and one of stride 32 sigma in each group, back to back, with a set of
+  // lanes stalling. A stalling lane fills its port's queue in the group's first stream, and
+  // from then on the port sends a header only when the lane returns a credit, at random
+  // cycles, among the other ports' headers on the same bank. The set changes only between
+  // groups, since a lane that stalled must drain before its spacing counts refusals.
+  task automatic run_arbitration_wait();
+    logic [7:0] patterns [8];
+    patterns = '{8'b0000_0011, 8'b0000_0101, 8'b0001_0001, 8'b0000_0111,
+                 8'b0010_0101, 8'b0000_1001, 8'b0001_0011, 8'b0100_0001};
+
+    // Slot counts are taken when flush falls, so every lane keeps these two slots. Two are
+    // enough for a lane that releases at once, since its arbitrated elements come at least six
+    // cycles apart.
+    wait_idle();
+    set_lanes(STUTTER);
+    reset_block(20);
+    wait_ready();
+    gap_rate <= 8'd0;
+
+    // With force_arbitrated a stride of 32 sigma runs arbitrated too. Its elements alternate
+    // between the two banks, so that ports at different elements meet on both banks of a
+    // section.
+    send_config(4'd0, 16'd1);
+    for (int group = 0; group < 6; group++) begin
+      logic [15:0] doubled;
+      logic [7:0]  stalling;
+      logic [12:0] sigma;
+
+      // Pattern rotated by the group number
+      doubled = {2{patterns[below(8)]}};
+      stalling = doubled[15 - group -: 8];
+      wait_idle();
+      for (int p = 0; p < 8; p++)
+        set_lane(p, stalling[p] ? STUTTER : FAST);
+
+      // A lane that stalled in the previous group may still withhold its credits for up to
+      // 200 cycles.
+      wait_cycles(210);
+      for (int p = 0; p < 8; p++)
+        measured_deliveries[p] = 0;
+      measured_lanes <= ~stalling;
+      sigma = 13'(1 + 2 * below(4)) << 5;
+      send_stream(LOAD, random_base(), 13'd0);
+      send_stream(LOAD, random_base(), 13'd0);
+      send_stream(LOAD, random_base(), (below(2) != 0) ? sigma : -sigma);
+      wait_idle();
+      measured_lanes <= '0;
+    end
+    send_config(4'd0, 16'd0);
+    wait_idle();
+  endtask
+
   // Reset in mid-traffic while the lanes hold store requests and loads.
   task automatic run_reset();
     int wait_limit;
@@ -932,6 +1027,17 @@
                        u_scoreboard.stream_cycles));
     end
 
+    if (test == "arbitrated") begin
+      $display("FIGURE max_refusals %0d", max_refusals);
+      for (int p = 0; p < 8; p++)
+        if (spacings[p] == 0)
+          fail($sformatf("lane %0d never received two arbitrated elements while it held credits",
+                         p));
+      if (max_refusals > 7)
+        fail($sformatf("an arbitrated request was refused %0d times in a row, the bound is 7",
+                       max_refusals));
+    end
+
     // A failure in this time step ends the run only at its close.
     if (!failed && !u_scoreboard.failed && lane_failed == 0)
       $display("BENCH PASS");
@@ -969,7 +1075,10 @@
       "junction": run_junction();
       "stores": run_stores();
       "lane": run_lane();
-      "arbitrated": run_arbitrated();
+      "arbitrated": begin
+        run_arbitrated();
+        run_arbitration_wait();
+      end
       "reset": run_reset();
       "config": run_config();
       "hazard": run_hazard();
