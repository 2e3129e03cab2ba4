--- a/rtl/vlsu_arbiter.sv
+++ b/rtl/vlsu_arbiter.sv
@@ -1,4 +1,4 @@
-// Round-robin arbiter of one section for the headers of arbitrated requests.
+// Section arbiter for the headers of arbitrated requests: the oldest refused header first, then round robin.
 module vlsu_arbiter (
   input  logic       clk,
   input  logic       rst,
@@ -7,6 +7,10 @@
   output logic [7:0] grant     // one-hot, edge h+3
 );
 
+  localparam logic [2:0] IDLE = 3'd7;  // no refused header of this port waits
+  localparam logic [2:0] RETURN = 3'd5;  // a refused header is back six cycles later
+  localparam int BOUND = 7;  // refusals in a row, one fewer than the ports
+
   logic       grant_valid;
   logic       grant_bank;
   logic [7:0] after_last;  // ports after the last one granted
@@ -14,19 +18,72 @@
   logic [7:0] eligible_after;
   logic [7:0] first_after;
   logic [7:0] first_any;
+  logic [7:0] round_robin;
   logic [7:0] pick;
   logic       pick_bank;
 
+  // REFUSED HEADERS
+  // A refused header comes back exactly six cycles later, so a countdown per port says
+  // when. The order of two waiting headers is one bit per pair of ports.
+  logic [2:0]  due [8];     // cycles until the refused header is back, IDLE if none
+  logic [27:0] order;       // bit of pair (p, q), p < q: p's header is the older
+  logic [7:0]  wait_bank;   // bank of the refused header
+  logic [7:0]  waiting;
+  logic [7:0]  due_now;
+  logic [7:0]  due_next;
+  logic [7:0]  older [8];   // older[p][q]: p waits longer than q
+  logic [7:0]  oldest;
+  logic [7:0]  priority_port;
+  logic        reserve_valid;
+  logic        reserve_bank;
+  logic [7:0]  refused;
+  logic [7:0]  first_refusal;
+
+  function automatic int pair(input int low, input int high);
+    return low * 7 - (low * (low - 1)) / 2 + high - low - 1;
+  endfunction
+
+  for (genvar p = 0; p < 8; p++) begin : g_port
+    assign waiting[p] = due[p] != IDLE;
+    assign due_now[p] = due[p] == 3'd0;
+    assign due_next[p] = due[p] == 3'd1;
+
+    for (genvar q = 0; q < 8; q++) begin : g_other
+      if (q == p)
+        assign older[p][q] = 1'b1;
+      else if (p < q)
+        assign older[p][q] = order[pair(p, q)];
+      else
+        assign older[p][q] = !order[pair(q, p)];
+    end
+
+    assign oldest[p] = waiting[p] && (&(older[p] | ~waiting));
+  end
+
+  // PRIORITY AND RESERVATION
+  // Both come from the arbiter's own registers alone, so they settle early in the cycle
+  // and the pick gains one level. The oldest header's bank is granted to nobody in the
+  // cycle before it is back, which keeps the bank exclusion from refusing it again.
+  assign priority_port = oldest & due_now;
+  assign reserve_valid = (oldest & due_next) != 8'b0;
+  assign reserve_bank = (oldest & due_next & wait_bank) != 8'b0;
+
   // ELIGIBLE HEADERS
   // A header for the bank granted in the previous cycle waits for its port's reissue, since
   // the bank is still busy with that access.
-  assign eligible = grant_valid ? (request & (grant_bank ? ~bank : bank)) : request;
+  logic bank0_open;
+  logic bank1_open;
+
+  assign bank0_open = !(grant_valid && !grant_bank) && !(reserve_valid && !reserve_bank);
+  assign bank1_open = !(grant_valid && grant_bank) && !(reserve_valid && reserve_bank);
+  assign eligible = request & ((bank & {8{bank1_open}}) | (~bank & {8{bank0_open}}));
 
   // ROUND ROBIN
   assign eligible_after = eligible & after_last;
   assign first_after = eligible_after & (~eligible_after + 8'd1);
   assign first_any = eligible & (~eligible + 8'd1);
-  assign pick = (eligible_after != 8'b0) ? first_after : first_any;
+  assign round_robin = (eligible_after != 8'b0) ? first_after : first_any;
+  assign pick = ((priority_port & eligible) != 8'b0) ? priority_port : round_robin;
   assign pick_bank = (pick & bank) != 8'b0;
 
   // GRANT REGISTER
@@ -45,17 +102,71 @@
     end
   end
 
+  // WAIT REGISTERS
+  assign refused = request & ~pick;
+  assign first_refusal = refused & ~waiting;
+
+  for (genvar p = 0; p < 8; p++) begin : g_wait
+    always_ff @(posedge clk) begin
+      if (rst)
+        due[p] <= IDLE;
+      else if (refused[p])
+        due[p] <= RETURN;
+      else if (pick[p])
+        due[p] <= IDLE;
+      else if (waiting[p])
+        due[p] <= due[p] - 3'd1;
+    end
+
+    always_ff @(posedge clk)
+      if (refused[p])
+        wait_bank[p] <= bank[p];
+  end
+
+  // Headers first refused in one cycle are ordered by port, and after every header
+  // already waiting. The bit of a pair with a port that does not wait is never read.
+  for (genvar p = 0; p < 7; p++) begin : g_order_low
+    for (genvar q = p + 1; q < 8; q++) begin : g_order_high
+      always_ff @(posedge clk)
+        if (first_refusal[q])
+          order[pair(p, q)] <= 1'b1;
+        else if (first_refusal[p])
+          order[pair(p, q)] <= 1'b0;
+    end
+  end
+
   // CHECKS
   // From a random start no register is known before the first reset reaches rst at the
   // fourth edge. Verilator's $past reads zero for the first four edges, so each check
   // passes until then. The term sits in each assertion, not in the if, because synthesis
   // drops assertions but still elaborates the condition of the if.
+  logic [3:0] refusals [8];  // refusals in a row, read by the checks alone
+
+  for (genvar p = 0; p < 8; p++) begin : g_refusals
+    always_ff @(posedge clk) begin
+      if (rst)
+        refusals[p] <= '0;
+      else if (refused[p] && refusals[p] != 4'd15)
+        refusals[p] <= refusals[p] + 4'd1;
+      else if (pick[p])
+        refusals[p] <= '0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst) begin
       assert (!$past(1'b1, 4) || (grant & (grant - 8'd1)) == 8'b0);
       assert (!$past(1'b1, 4) || (grant != 8'b0) == grant_valid);
       assert (!$past(1'b1, 4) || !(grant_valid && eligible != 8'b0 && pick_bank == grant_bank));
+      assert (!$past(1'b1, 4) || (oldest & (oldest - 8'd1)) == 8'b0);
+      assert (!$past(1'b1, 4) || (request & waiting) == (due_now & waiting));
     end
   end
 
+  for (genvar p = 0; p < 8; p++) begin : g_bound
+    always_ff @(posedge clk)
+      if (!rst)
+        assert (!$past(1'b1, 4) || refusals[p] <= 4'(BOUND));
+  end
+
 endmodule
