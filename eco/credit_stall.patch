--- a/model/operand_gather_model.py
+++ b/model/operand_gather_model.py
@@ -12,6 +12,12 @@
 FP8 = 1
 INT8 = 2
 
+# STATUS bits
+ILLEGAL = 1
+CREDIT_OVERFLOW = 2
+CREDIT_STALL = 4
+STATUS_BITS = ILLEGAL | CREDIT_OVERFLOW | CREDIT_STALL
+
 
 def skew(register):
     return bin(register).count("1") % BANKS
@@ -57,6 +63,25 @@
         return [(self.base + i * (1 << self.stride_log2)) % REGISTERS for i in range(4)]
 
 
+class Status:
+    def __init__(self):
+        self.value = 0
+
+    # The value after the edge that ends a cycle with these events. A bit set
+    # and cleared at one edge stays set.
+    def edge(self, events=0, clear=0):
+        self.value = (self.value & ~clear) | events
+        return self.value
+
+    def reset(self):
+        self.value = 0
+
+    # Write 1 to clear, with the strobe of byte 0
+    @staticmethod
+    def write_clear(data, strobe):
+        return data & STATUS_BITS if strobe & 1 else 0
+
+
 class OperandGatherModel:
     def __init__(self, full_swizzle_groups=8):
         self.full_swizzle_groups = full_swizzle_groups
@@ -133,3 +158,45 @@
         request = Request.decode(req_data)
         second_swizzle = request.legal and request.transpose and full_swizzle_groups < 8
         return [passes + int(second_swizzle) for passes in self.read_passes(req_data)]
+
+    # CREDITS
+
+    def credit_events(self, accepted, cycles, writebacks=(), credit_returns=()):
+        # accepted maps an edge to the request accepted there, writebacks and
+        # credit_returns are the edges at which those are taken. The result
+        # gives the events of the cycle that starts at each edge.
+        credits = TILE_CREDITS
+        beats = []
+        ops_left = 0
+        events = []
+        for edge in range(cycles):
+            if edge in accepted:
+                beats = self.beat_operations(accepted[edge])
+                ops_left = 0
+            started = False
+            stalled = False
+            if edge not in writebacks:
+                if ops_left:
+                    ops_left -= 1
+                elif beats and credits:
+                    ops_left = beats.pop(0) - 1
+                    started = True
+                else:
+                    stalled = bool(beats)
+            credits -= int(started)
+            event = CREDIT_STALL if stalled else 0
+            if edge in credit_returns:
+                if credits == TILE_CREDITS:
+                    event |= CREDIT_OVERFLOW
+                else:
+                    credits += 1
+            events.append(event)
+        return events
+
+    def credit_status(self, accepted, cycles, writebacks=(), credit_returns=(), clears=None):
+        # STATUS after each edge from edge 1 on. clears maps an edge to the
+        # bits whose clear lands there.
+        clears = clears or {}
+        status = Status()
+        events = self.credit_events(accepted, cycles, writebacks, credit_returns)
+        return [status.edge(event, clears.get(edge + 1, 0)) for edge, event in enumerate(events)]
--- a/rtl/axi_lite_regs.sv
+++ b/rtl/axi_lite_regs.sv
@@ -22,13 +22,13 @@
   input  logic             axi_rready,
   output logic [31:0]      axi_rdata,
   output logic [1:0]       axi_rresp,
-  input  logic [1:0]       status,
+  input  logic [2:0]       status,
   input  logic [4:0]       credits,
   input  logic [5:0][31:0] counter,
   output logic             enable,
   output logic             count_enable,
   output logic             clear_command,
-  output logic [1:0]       status_clear_command
+  output logic [2:0]       status_clear_command
 );
 
   localparam logic [1:0] OKAY = 2'd0;
@@ -49,7 +49,7 @@
   logic        address_full;
   logic        data_full;
   logic [11:0] write_address;
-  logic [2:0]  write_data;    // CLEAR, COUNT_EN and ENABLE, or the status bits
+  logic [3:0]  write_data;    // CLEAR, then the status bits or COUNT_EN and ENABLE
   logic [1:0]  write_strobe;
   logic        address_take;
   logic        data_take;
@@ -76,7 +76,7 @@
     if (address_take)
       write_address <= axi_awaddr;
     if (data_take) begin
-      write_data <= {axi_wdata[8], axi_wdata[1:0]};
+      write_data <= {axi_wdata[8], axi_wdata[2:0]};
       write_strobe <= axi_wstrb[1:0];
     end
   end
@@ -100,14 +100,14 @@
       axi_bresp <= OKAY;
       ctrl <= 2'b11;
       clear_command <= 1'b0;
-      status_clear_command <= 2'd0;
+      status_clear_command <= 3'd0;
     end else begin
       address_full <= address_full_next;
       data_full <= data_full_next;
       axi_awready <= ~address_full_next;
       axi_wready <= ~data_full_next;
-      clear_command <= perform & write_ctrl & write_strobe[1] & write_data[2];
-      status_clear_command <= {2{perform & write_status & write_strobe[0]}} & write_data[1:0];
+      clear_command <= perform & write_ctrl & write_strobe[1] & write_data[3];
+      status_clear_command <= {3{perform & write_status & write_strobe[0]}} & write_data[2:0];
       if (perform & write_ctrl & write_strobe[0])
         ctrl <= write_data[1:0];
       if (perform) begin
@@ -156,7 +156,7 @@
     read_address <= axi_araddr;
 
   logic unused_write;
-  assign unused_write = ^{axi_wdata[31:9], axi_wdata[7:2], axi_wstrb[3:2]};
+  assign unused_write = ^{axi_wdata[31:9], axi_wdata[7:3], axi_wstrb[3:2]};
 
   // READ MUX
   // Core registers are read directly, which is an ordinary path of one core cycle.
@@ -169,7 +169,7 @@
       12'h000:
         read_value = {30'd0, ctrl};
       12'h004:
-        read_value = {30'd0, status};
+        read_value = {29'd0, status};
       12'h008:
         read_value = {27'd0, credits};
       12'h00c:
--- a/rtl/event_counters.sv
+++ b/rtl/event_counters.sv
@@ -5,7 +5,7 @@
   input  logic             scan_en,
   input  logic             count_enable,          // CTRL.COUNT_EN
   input  logic             clear_command,         // axi_clk register
-  input  logic [1:0]       status_clear_command,  // axi_clk register
+  input  logic [2:0]       status_clear_command,  // axi_clk register
   input  logic             request_accepted,
   input  logic             beat_sent,
   input  logic             replay_issued,
@@ -15,21 +15,21 @@
   input  logic             illegal_accepted,
   input  logic             credit_overflow,
   output logic [5:0][31:0] counter,
-  output logic [1:0]       status
+  output logic [2:0]       status
 );
 
   // COMMAND EDGE DETECT
   // Commands are held for one axi_clk cycle, which is two core cycles, so each
   // acts on its rising edge only.
   logic       clear_seen;
-  logic [1:0] status_clear_seen;
+  logic [2:0] status_clear_seen;
   logic       clear;
-  logic [1:0] status_clear;
+  logic [2:0] status_clear;
 
   always_ff @(posedge clk) begin
     if (!rst_q) begin
       clear_seen <= 1'b0;
-      status_clear_seen <= 2'd0;
+      status_clear_seen <= 3'd0;
     end else begin
       clear_seen <= clear_command;
       status_clear_seen <= status_clear_command;
@@ -64,13 +64,14 @@
   end
 
   // STATUS
-  // Setting wins over a clear in the same cycle
-  logic [1:0] status_set;
-  assign status_set = {credit_overflow, illegal_accepted};
+  // Setting wins over a clear in the same cycle. The credit stall sets its bit
+  // whether or not the counters count.
+  logic [2:0] status_set;
+  assign status_set = {credit_stall, credit_overflow, illegal_accepted};
 
   always_ff @(posedge clk) begin
     if (!rst_q)
-      status <= 2'd0;
+      status <= 3'd0;
     else
       status <= (status & ~status_clear) | status_set;
   end
--- a/rtl/operand_gather.sv
+++ b/rtl/operand_gather.sv
@@ -257,9 +257,9 @@
 
   // COUNTERS AND STATUS
   logic             clear_command;
-  logic [1:0]       status_clear_command;
+  logic [2:0]       status_clear_command;
   logic [5:0][31:0] counter;
-  logic [1:0]       status;
+  logic [2:0]       status;
   logic             replay_issued;
   logic             idle;
   logic             illegal_accepted;
--- a/tb/operand_gather_tb.sv
+++ b/tb/operand_gather_tb.sv
@@ -386,15 +386,19 @@
   bit     clear_active = 1'b0;
   bit     clear_maybe = 1'b0;       // an AXI reset may have cut the clear on its way
   int     clear_until = -1;
-  bit     status_may0 [2] = '{1'b1, 1'b1};
-  bit     status_may1 [2] = '{1'b0, 1'b0};
-  bit     w1c_active [2] = '{1'b0, 1'b0};
-  bit     w1c_set_seen [2] = '{1'b0, 1'b0};
+  bit     status_may0 [3] = '{1'b1, 1'b1, 1'b1};
+  bit     status_may1 [3] = '{1'b0, 1'b0, 1'b0};
+  bit     w1c_active [3] = '{1'b0, 1'b0, 1'b0};
+  bit     w1c_set_seen [3] = '{1'b0, 1'b0, 1'b0};
   bit     w1c_maybe = 1'b0;
   int     w1c_until = -1;
-  int     last_set_edge [2] = '{-100, -100};
-  bit     may0_history [2][HISTORY];
-  bit     may1_history [2][HISTORY];
+  int     last_set_edge [3] = '{-100, -100, -100};
+  bit     may0_history [3][HISTORY];
+  bit     may1_history [3][HISTORY];
+  bit     stall_history [HISTORY];       // a credit stall with no writeback in the cycle from this edge
+  bit     stall_now = 1'b0;
+  int     stall_length = 0;
+  int     stall_edges = 0;
   int     credits_history [HISTORY];
   logic [3:0] ctrl_history [HISTORY];   // enable uncertain, count_en uncertain, COUNT_EN, ENABLE
 
@@ -482,12 +486,14 @@
     longint inc_hi [6];
 
     check_tile_port();
+    stall_now = 1'b0;
     if (cycle >= 2 && ready_known && req_ready !== predicted_ready) begin
       error($sformatf("req_ready is %b, expected %b", req_ready, predicted_ready));
     end
 
     if (core_in_reset) begin
       reset_model();
+      stall_length = 0;
       return;
     end
     if (!checking) begin
@@ -580,6 +586,20 @@
     if (accepted && is_illegal(current_req)) begin
       set_status(0);
     end
+
+    // CREDIT_STALL, counted or not
+    // A writeback in a stalled cycle may or may not make it a stall, as for the counter.
+    if (stall_lo) begin
+      set_status(2);
+      stall_now = 1'b1;
+      stall_length++;
+      stall_edges++;
+    end else begin
+      if (stall_hi) begin
+        maybe_set_status(2);
+      end
+      stall_length = 0;
+    end
   endtask
 
   task automatic start_current();
@@ -642,7 +662,7 @@
       counter_hi[IDLE_COUNTER] = 1;
       counter_window[IDLE_COUNTER] = 1;
     end
-    for (int bit_index = 0; bit_index < 2; bit_index++) begin
+    for (int bit_index = 0; bit_index < 3; bit_index++) begin
       status_may0[bit_index] = 1'b1;
       status_may1[bit_index] = 1'b0;
       w1c_set_seen[bit_index] = 1'b0;
@@ -659,6 +679,14 @@
     end
   endtask
 
+  task automatic maybe_set_status(input int bit_index);
+    last_set_edge[bit_index] = cycle;
+    status_may1[bit_index] = 1'b1;
+    if (w1c_active[bit_index]) begin
+      w1c_set_seen[bit_index] = 1'b1;
+    end
+  endtask
+
   // TILE PORT CHECK
 
   task automatic check_tile_port();
@@ -787,7 +815,7 @@
       clear_maybe = 1'b0;
     end
     if (w1c_until >= 0 && cycle >= w1c_until) begin
-      for (int bit_index = 0; bit_index < 2; bit_index++) begin
+      for (int bit_index = 0; bit_index < 3; bit_index++) begin
         if (w1c_active[bit_index]) begin
           status_may0[bit_index] = 1'b1;
           status_may1[bit_index] = w1c_set_seen[bit_index] || (w1c_maybe && status_may1[bit_index]);
@@ -805,10 +833,11 @@
       lo_history[index][slot] = counter_lo[index];
       hi_history[index][slot] = counter_hi[index];
     end
-    for (int bit_index = 0; bit_index < 2; bit_index++) begin
+    for (int bit_index = 0; bit_index < 3; bit_index++) begin
       may0_history[bit_index][slot] = status_may0[bit_index];
       may1_history[bit_index][slot] = status_may1[bit_index];
     end
+    stall_history[slot] = stall_now;
     credits_history[slot] = credits;
     ctrl_history[slot] = {enable_uncertain, count_en_uncertain, count_en_value, enable_value};
   endtask
@@ -856,7 +885,7 @@
         end
       end
       ADDR_STATUS: begin
-        for (int bit_index = 0; bit_index < 2; bit_index++) begin
+        for (int bit_index = 0; bit_index < 3; bit_index++) begin
           may0 = 1'b0;
           may1 = 1'b0;
           for (int edge_index = first; edge_index <= last; edge_index++) begin
@@ -865,12 +894,23 @@
             may1 |= may1_history[bit_index][slot];
           end
           if ((check.data[bit_index] && !may1) || (!check.data[bit_index] && !may0)) begin
-            name = bit_index == 0 ? "ILLEGAL" : "CREDIT_OVERFLOW";
+            name = bit_index == 0 ? "ILLEGAL" : bit_index == 1 ? "CREDIT_OVERFLOW" : "CREDIT_STALL";
             error($sformatf("STATUS.%s reads %b, expected %b", name, check.data[bit_index], !check.data[bit_index]));
           end
         end
-        if (check.resync && w1c_until < 0 && !w1c_active[0] && !w1c_active[1]) begin
-          for (int bit_index = 0; bit_index < 2; bit_index++) begin
+
+        // A stall in every cycle sets the bit in every cycle, and a clear in the same cycle loses.
+        if (first >= 3) begin
+          bit stalled = 1'b1;
+          for (int edge_index = first - 3; edge_index <= last; edge_index++) begin
+            stalled &= stall_history[edge_index % HISTORY];
+          end
+          if (stalled && check.data[2] !== 1'b1) begin
+            error("STATUS.CREDIT_STALL reads 0 through a credit stall");
+          end
+        end
+        if (check.resync && w1c_until < 0 && !w1c_active[0] && !w1c_active[1] && !w1c_active[2]) begin
+          for (int bit_index = 0; bit_index < 3; bit_index++) begin
             if (last_set_edge[bit_index] < check.response_edge - SLACK) begin
               status_may0[bit_index] = !check.data[bit_index];
               status_may1[bit_index] = check.data[bit_index];
@@ -945,7 +985,7 @@
           clear_maybe = 1'b1;
           clear_until = -1;
         end
-        if (w1c_active[0] || w1c_active[1]) begin
+        if (w1c_active[0] || w1c_active[1] || w1c_active[2]) begin
           w1c_maybe = 1'b1;
           w1c_until = -1;
         end
@@ -1075,7 +1115,7 @@
         end
       end
     end else if (write_strb[0]) begin
-      for (int bit_index = 0; bit_index < 2; bit_index++) begin
+      for (int bit_index = 0; bit_index < 3; bit_index++) begin
         if (write_data[bit_index]) begin
           w1c_active[bit_index] = 1'b1;
           w1c_set_seen[bit_index] = cycle - last_set_edge[bit_index] <= SLACK;
@@ -1090,7 +1130,7 @@
     if (enable_uncertain && enable_until < 0) enable_until = end_edge;
     if (count_en_uncertain && count_en_until < 0) count_en_until = end_edge;
     if (clear_active && clear_until < 0) clear_until = end_edge;
-    if ((w1c_active[0] || w1c_active[1]) && w1c_until < 0) w1c_until = end_edge;
+    if ((w1c_active[0] || w1c_active[1] || w1c_active[2]) && w1c_until < 0) w1c_until = end_edge;
   endtask
 
   task automatic complete_write();
@@ -1503,6 +1543,17 @@
     @(negedge clk);
   endtask
 
+  task automatic wait_stall(input int length, input int limit = 4000);
+    int start = cycle;
+    while (stall_length < length) begin
+      @(negedge clk);
+      if (cycle - start > limit) begin
+        error("timeout waiting for a credit stall");
+        finish_run();
+      end
+    end
+  endtask
+
   task automatic inject_credit();
     inject_request = 1'b1;
     while (inject_request) begin
@@ -1581,6 +1632,14 @@
     end
   endtask
 
+  task automatic expect_credit_stall(input bit value);
+    logic [31:0] data;
+    axi_read(ADDR_STATUS, data);
+    if (data[2] !== value) begin
+      error($sformatf("STATUS.CREDIT_STALL reads %b, expected %b", data[2], value));
+    end
+  endtask
+
   // Every read is also checked against the model a few edges after its response.
   task automatic read_all(input bit resync = 1'b0);
     logic [31:0] data;
@@ -1703,6 +1762,20 @@
     end
     read_all();
 
+    // CREDIT_STALL cleared while the stall sets it again in every cycle
+    // The read follows the clear at each offset, so one of them samples the cycle in which the clear lands.
+    for (int offset = 0; offset < 12; offset++) begin
+      axi_write_start(ADDR_STATUS, 32'h4);
+      wait_cycles(offset);
+      axi_read_start(ADDR_STATUS);
+      axi_write_wait();
+      axi_read_wait(data);
+      if (data[2] !== 1'b1) begin
+        error($sformatf("STATUS.CREDIT_STALL reads 0 during a stall, %0d cycles after a clear", offset));
+      end
+    end
+    wait_cycles(2 * SLACK);
+
     for (int count = 0; count < 12; count++) begin
       return_credits(1);
       wait_cycles(count % 5 + 1);
@@ -1719,9 +1792,21 @@
     wait_paused();
     settle_and_check();
 
+    // CREDIT_STALL cleared by a write of 1, then set again with counting off
+    expect_credit_stall(1'b1);
+    axi_write(ADDR_STATUS, 32'h4);
+    wait_cycles(SETTLE);
+    expect_credit_stall(1'b0);
+    axi_write(ADDR_CTRL, 32'h1);
+    wait_cycles(SETTLE);
+
     // bursts of returns
     set_credits(CREDIT_HOLD);
     resume();
+    wait_stall(4);
+    expect_credit_stall(1'b1);
+    read_all();
+    axi_write(ADDR_CTRL, 32'h3);
     while (!paused) begin
       wait_cycles(9);
       return_credits(3);
@@ -1729,6 +1814,18 @@
     release_credits();
     wait_quiet();
     settle_and_check();
+
+    // CREDIT_STALL kept by writes that do not clear it
+    expect_credit_stall(1'b1);
+    axi_write(ADDR_STATUS, 32'h0);
+    axi_write(ADDR_STATUS, 32'h4, 4'h0);
+    axi_write(ADDR_STATUS, 32'h4, 4'hE);
+    axi_write(ADDR_STATUS, 32'h3);
+    wait_cycles(SETTLE);
+    expect_credit_stall(1'b1);
+    axi_write(ADDR_STATUS, 32'h4);
+    wait_cycles(SETTLE);
+    expect_credit_stall(1'b0);
     set_credits(CREDIT_RANDOM, 1, 6);
     resume();
     wait_paused();
@@ -1963,6 +2060,25 @@
     end
     read_all();
     resume();
+
+    // STATUS during traffic, with credits slow enough to stall beats
+    begin
+      int stalls = stall_edges;
+      set_credits(CREDIT_RANDOM, 8, 40);
+      for (int count = 0; !paused; count++) begin
+        if (count % 4 == 3) begin
+          axi_write_start(ADDR_STATUS, 32'h4, 4'hF, count % 3, 0, count % 2);
+        end
+        axi_read(ADDR_STATUS, data, count % 3, count % 4);
+        if (!write_done) begin
+          axi_write_wait();
+        end
+      end
+      if (stall_edges == stalls) begin
+        error("no credit stall in the traffic while STATUS was read");
+      end
+      set_credits(CREDIT_PROMPT, 1, 1);
+    end
     while (!stream_done) begin
       if (paused) begin
         settle_and_check();
@@ -2019,8 +2135,14 @@
     wait_paused();
     settle_and_check();
     axi_write(ADDR_CTRL, 32'h1);
+    set_credits(CREDIT_HOLD);
     resume();
 
+    // CREDIT_STALL set ahead of the AXI resets, which keep it
+    wait_stall(4);
+    release_credits();
+    expect_credit_stall(1'b1);
+
     // AXI resets in mid-traffic, some with an access under way
     for (int count = 0; count < 8; count++) begin
       wait_cycles(test_range(10, 30));
@@ -2048,6 +2170,7 @@
     wait_paused();
     settle_and_check();
     expect_read(ADDR_CREDITS, 32'h1F, 32'd16);
+    expect_credit_stall(1'b1);
     resume();
 
     for (int count = 0; count < 6; count++) begin
@@ -2064,6 +2187,7 @@
     wait_paused();
     settle_and_check();
     expect_read(ADDR_CREDITS, 32'h1F, 32'd16);
+    expect_credit_stall(1'b1);
     resume();
     wait_stream_done();
     settle_and_check(1'b0);
@@ -2075,7 +2199,16 @@
     stream_enable = 1'b1;
     wait_paused();
     settle_and_check();
+    set_credits(CREDIT_HOLD);
     resume();
+
+    // CREDIT_STALL cleared by a core reset
+    wait_stall(4);
+    expect_credit_stall(1'b1);
+    core_reset(2);
+    release_credits();
+    expect_credit_stall(1'b0);
+
     for (int count = 0; count < 4; count++) begin
       wait_cycles(test_range(20, 50));
       both_reset();
