B0 RTL change, with the queue pressure gate and the sticky saturation bit

diff --git a/rtl/reedsport_qos.sv b/rtl/reedsport_qos.sv
index 8d3095c..1a4409a 100644
--- a/rtl/reedsport_qos.sv
+++ b/rtl/reedsport_qos.sv
@@ -93,10 +93,8 @@ module reedsport_qos
   input  logic [ID_W-1:0]       sch_bid,
   input  logic [RESP_W-1:0]     sch_bresp,
 
-  // Reserved for the queue pressure input
-  // verilator lint_off UNUSEDSIGNAL
+  // Queue pressure
   input  logic                  sch_pressure,
-  // verilator lint_on UNUSEDSIGNAL
 
   // Frame starts
   input  logic [3:0]            frame_start,
@@ -266,6 +264,7 @@ module reedsport_qos
     .noc_bid           (noc_bid),
     .noc_bresp         (noc_bresp),
     .urgency_flat      (urgency_flat),
+    .sch_pressure      (sch_pressure),
     .ar_head_valid     (ar_head_valid),
     .ar_head_master    (ar_head_master),
     .ar_head_ptr       (ar_head_ptr),
diff --git a/rtl/rq_loop_filter.sv b/rtl/rq_loop_filter.sv
index 8b0a752..57b6b6c 100644
--- a/rtl/rq_loop_filter.sv
+++ b/rtl/rq_loop_filter.sv
@@ -62,7 +62,8 @@ module rq_loop_filter
   output logic [6*N_MASTERS-1:0]   filter_limit_flat,
   output logic [16*N_MASTERS-1:0]  integrator_flat,
   output logic [N_MASTERS-1:0]     saturated,
-  output logic [N_MASTERS-1:0]     hold
+  output logic [N_MASTERS-1:0]     hold,
+  output logic                     integrator_saturated
 );
 
   localparam int SLOT = 256 / N_MASTERS;
@@ -491,6 +492,8 @@ module rq_loop_filter
     end
   end
 
+  assign integrator_saturated = integrator_saturated_q;
+
   // Scale to the quantizer steps (step 12)
   logic signed [15:0] urgency_offset;
   logic signed [15:0] limit_offset;
diff --git a/rtl/rq_noc_slave.sv b/rtl/rq_noc_slave.sv
index 9299c3d..f138606 100644
--- a/rtl/rq_noc_slave.sv
+++ b/rtl/rq_noc_slave.sv
@@ -44,6 +44,9 @@ module rq_noc_slave
   // Urgency from the loop filter
   input  logic [4*N_MASTERS-1:0]    urgency_flat,
 
+  // Queue pressure from the scheduler
+  input  logic                      sch_pressure,
+
   // Read request head
   output logic                      ar_head_valid,
   output logic [MASTER_W-1:0]       ar_head_master,
@@ -106,12 +109,21 @@ module rq_noc_slave
     end
   end
 
+  // Register queue pressure beside admission. It has no reset, so the
+  // first request after a core reset sees the level of the edge before.
+  logic pressure_q;
+
+  always_ff @(posedge clk_core) begin
+    pressure_q <= sch_pressure;
+  end
+
   // Read request slice
   logic [REQUEST_W-1:0]  ar_head_data;
   logic [1:0]            ar_entry_load;
   logic [2*MASTER_W-1:0] ar_entry_master;
   logic [URGENCY_W-1:0]  ar_entry_urgency_q [2];
   logic [N_MASTERS-1:0]  ar_entry_onehot_q [2];
+  logic [1:0]            ar_entry_held;
 
   rq_slice #(
     .WIDTH(REQUEST_W),
@@ -126,6 +138,7 @@ module rq_noc_slave
     .head_valid  (ar_head_valid),
     .head_data   (ar_head_data),
     .head_pop    (ar_pop),
+    .entry_held  (ar_entry_held),
     .head_ptr    (ar_head_ptr),
     .entry_load  (ar_entry_load),
     .entry_key   (ar_entry_master)
@@ -148,6 +161,11 @@ module rq_noc_slave
 
   assign ar_head_urgency = ar_entry_urgency_q[ar_head_ptr];
 
+  // Hold an entry at urgency 0 while pressure is high
+  for (genvar i = 0; i < 2; i++) begin : g_ar_held
+    assign ar_entry_held[i] = pressure_q && (ar_entry_urgency_q[i] == '0);
+  end
+
   // Decode each entry's master as it is loaded, for admission
   always_ff @(posedge clk_core) begin
     for (int i = 0; i < 2; i++) begin
@@ -167,6 +185,7 @@ module rq_noc_slave
   logic [2*MASTER_W-1:0] aw_entry_master;
   logic [URGENCY_W-1:0]  aw_entry_urgency_q [2];
   logic [N_MASTERS-1:0]  aw_entry_onehot_q [2];
+  logic [1:0]            aw_entry_held;
 
   rq_slice #(
     .WIDTH(REQUEST_W),
@@ -181,6 +200,7 @@ module rq_noc_slave
     .head_valid  (aw_head_valid),
     .head_data   (aw_head_data),
     .head_pop    (aw_pop),
+    .entry_held  (aw_entry_held),
     .head_ptr    (aw_head_ptr),
     .entry_load  (aw_entry_load),
     .entry_key   (aw_entry_master)
@@ -201,6 +221,11 @@ module rq_noc_slave
 
   assign aw_head_urgency = aw_entry_urgency_q[aw_head_ptr];
 
+  // Hold a write entry at urgency 0 while pressure is high
+  for (genvar i = 0; i < 2; i++) begin : g_aw_held
+    assign aw_entry_held[i] = pressure_q && (aw_entry_urgency_q[i] == '0);
+  end
+
   // Decode the write entry masters
   always_ff @(posedge clk_core) begin
     for (int i = 0; i < 2; i++) begin
@@ -236,6 +261,7 @@ module rq_noc_slave
     .head_valid  (w_head_valid),
     .head_data   (w_head_beat),
     .head_pop    (w_pop),
+    .entry_held  (2'b00),
     .head_ptr    (w_head_ptr),
     .entry_load  (w_entry_load),
     .entry_key   (w_entry_last)
diff --git a/rtl/rq_regs.sv b/rtl/rq_regs.sv
index fcb57b5..a789962 100644
--- a/rtl/rq_regs.sv
+++ b/rtl/rq_regs.sv
@@ -52,6 +52,7 @@ module rq_regs
   input  logic [16*N_MASTERS-1:0]  integrator_flat,
   input  logic [N_MASTERS-1:0]     saturated,
   input  logic [N_MASTERS-1:0]     hold,
+  input  logic                     integrator_saturated,
   input  logic [13*N_MASTERS-1:0]  sum_beats_flat,
   input  logic [12*N_MASTERS-1:0]  sum_requests_flat,
   input  logic [12*N_MASTERS-1:0]  sum_completions_flat,
@@ -117,11 +118,27 @@ module rq_regs
   logic status_read_q;
   // verilator lint_on UNUSEDSIGNAL
 
+  // STATUS read in the access cycle
+  logic status_read_next;
+  logic sticky_saturated;
+
+  assign status_read_next = access_valid && !access_write && global_space && (word == 4'd2);
+
   always_ff @(posedge clk) begin
     if (reset) begin
       status_read_q <= 1'b0;
     end else begin
-      status_read_q <= access_valid && !access_write && global_space && (word == 4'd2);
+      status_read_q <= status_read_next;
+    end
+  end
+
+  // Hold any saturation until STATUS is read. A saturation in the access
+  // cycle wins over the clear, so the next read returns it.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      sticky_saturated <= 1'b0;
+    end else begin
+      sticky_saturated <= integrator_saturated || (sticky_saturated && !status_read_next);
     end
   end
 
@@ -318,7 +335,7 @@ module rq_regs
         case (word)
           4'd0: read_data <= ID_VALUE;
           4'd1: read_data <= {30'd0, restart_pending, enable};
-          4'd2: read_data <= 32'(saturated);
+          4'd2: read_data <= {15'd0, sticky_saturated && !access_write, 16'(saturated)};
           4'd3: read_data <= {8'd0, subwindow_count, phase};
           4'd4: read_data <= {19'd0, 5'(SLOT), 3'd0, 5'(N_MASTERS)};
           default: read_data <= '0;
diff --git a/rtl/rq_regulation.sv b/rtl/rq_regulation.sv
index a8d1a71..a6c76d3 100644
--- a/rtl/rq_regulation.sv
+++ b/rtl/rq_regulation.sv
@@ -109,6 +109,7 @@ module rq_regulation
   logic [16*N_MASTERS-1:0]  integrator_flat;
   logic [N_MASTERS-1:0]     saturated;
   logic [N_MASTERS-1:0]     hold;
+  logic                     integrator_saturated;
 
   // Frame tracker settings and counts
   logic [FRAME_TRACKERS-1:0]     frame_enable;
@@ -179,6 +180,7 @@ module rq_regulation
     .integrator_flat      (integrator_flat),
     .saturated            (saturated),
     .hold                 (hold),
+    .integrator_saturated (integrator_saturated),
     .sum_beats_flat       (sum_beats_flat),
     .sum_requests_flat    (sum_requests_flat),
     .sum_completions_flat (sum_completions_flat),
@@ -307,7 +309,8 @@ module rq_regulation
     .filter_limit_flat    (filter_limit_flat),
     .integrator_flat      (integrator_flat),
     .saturated            (saturated),
-    .hold                 (hold)
+    .hold                 (hold),
+    .integrator_saturated (integrator_saturated)
   );
 
 endmodule
diff --git a/rtl/rq_slice.sv b/rtl/rq_slice.sv
index 5fa64db..8910ba2 100644
--- a/rtl/rq_slice.sv
+++ b/rtl/rq_slice.sv
@@ -15,6 +15,7 @@ module rq_slice #(
   output logic               head_valid,
   output logic [WIDTH-1:0]   head_data,
   input  logic               head_pop,
+  input  logic [1:0]         entry_held,
 
   output logic               head_ptr,
   output logic [1:0]         entry_load,
@@ -73,10 +74,16 @@ module rq_slice #(
     end
   end
 
+  // Hide a held entry from the head, ahead of the head select. Only the
+  // head's reader sees it, and the valid flops keep their own next state.
+  logic [1:0] entry_open;
+
+  assign entry_open = entry_valid_q & ~entry_held;
+
   // Present the head. The payload is selected by its own copy of the head
   // pointer, so that the copy used by admission drives only a few gates.
   assign in_ready = in_ready_q;
-  assign head_valid = entry_valid_q[head_ptr_q];
+  assign head_valid = entry_open[head_ptr_q];
   assign head_data = entry_data_q[data_ptr_q];
   assign head_ptr = head_ptr_q;
   assign entry_key = {entry_data_q[1][WIDTH-1 -: KEY_W], entry_data_q[0][WIDTH-1 -: KEY_W]};
