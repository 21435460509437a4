--- a/rtl/rae_regs.sv
+++ b/rtl/rae_regs.sv
@@ -22,6 +22,7 @@
   output logic [23:0]           reject,
   output logic [16:0]           llr_offset,
   output logic [2:0]            llr_shift,
+  output logic [4:0]            dwell_limit,
 
   // counted events
   input  logic [PARTS-1:0]      decision,
@@ -30,6 +31,7 @@
   input  logic                  reload_valid,
   input  logic [7:0]            reload_cycles,
   input  logic                  result_sent,
+  input  logic [PARTS-1:0]      truncated,
 
   // status
   input  logic                  fe_lost,
@@ -53,6 +55,7 @@
   localparam logic [15:0] ADDR_DECISIONS  = 16'h0006;
   localparam logic [15:0] ADDR_RELOAD_MAX = 16'h0007;
   localparam logic [15:0] ADDR_RESULTS    = 16'h0008;
+  localparam logic [15:0] ADDR_DWELL      = 16'h0009;
 
   localparam logic [31:0] DESIGN_ID       = 32'h5241_4531;
   localparam logic [23:0] ACCEPT_RESET    = 24'h00_0800;
@@ -162,6 +165,16 @@
     end
   end
 
+  // The dwell limit shares the port's gated clock, so it needs no gate of
+  // its own.
+  always_ff @(posedge port_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      dwell_limit <= 5'd0;
+    end else if (write && addr_pin == ADDR_DWELL) begin
+      dwell_limit <= wdata_pin[4:0];
+    end
+  end
+
   assign accept     = accept_delta ^ ACCEPT_RESET;
   assign reject     = reject_delta ^ REJECT_RESET;
   assign llr_offset = offset_delta ^ OFFSET_RESET;
@@ -171,12 +184,12 @@
   // ==========================================================================
 
   // A sticky event in the cycle of a STATUS read is kept for the next read.
-  logic [3:0] sticky;
-  logic [3:0] sticky_event;
+  logic [4:0] sticky;
+  logic [4:0] sticky_event;
   logic       status_read;
   logic       status_clk;
 
-  assign sticky_event = {window_done, block_overflow, sat_overflow, fe_lost};
+  assign sticky_event = {(|truncated), window_done, block_overflow, sat_overflow, fe_lost};
   assign status_read  = read && addr_pin == ADDR_STATUS;
 
   rae_clock_gate u_status_gate (
@@ -190,7 +203,7 @@
     if (!rst_n) begin
       sticky <= '0;
     end else begin
-      sticky <= (status_read ? 4'd0 : sticky) | sticky_event;
+      sticky <= (status_read ? 5'd0 : sticky) | sticky_event;
     end
   end
 
@@ -361,11 +374,12 @@
       ADDR_ACCEPT:     read_word = {8'd0, accept};
       ADDR_REJECT:     read_word = {8'd0, reject};
       ADDR_LLR:        read_word = {5'd0, llr_shift, 7'd0, llr_offset};
-      ADDR_STATUS:     read_word = {22'd0, building, searching, 4'd0, sticky};
+      ADDR_STATUS:     read_word = {22'd0, building, searching, 3'd0, sticky};
       ADDR_OVERRUN:    read_word = overrun;
       ADDR_DECISIONS:  read_word = {16'd0, decisions};
       ADDR_RELOAD_MAX: read_word = {24'd0, reload_max};
       ADDR_RESULTS:    read_word = results;
+      ADDR_DWELL:      read_word = {27'd0, dwell_limit};
       default:         read_word = 32'd0;
     endcase
   end
--- a/rtl/rae_sprt.sv
+++ b/rtl/rae_sprt.sv
@@ -28,6 +28,7 @@
   input  logic [23:0]               reject,
   input  logic [16:0]               llr_offset,
   input  logic [2:0]                llr_shift,
+  input  logic [4:0]                dwell_limit,
 
   // lane records
   input  logic [LANES-1:0]          lane_map,
@@ -51,6 +52,7 @@
   output logic [2:0]                decided_lane,
   output logic                      decided_live,
   output logic                      decision,
+  output logic                      truncated,
 
   // result request
   output logic                      res_req_valid,
@@ -190,6 +192,7 @@
   logic                        is_reject;
   logic [1:0]                  new_state;
   logic [4:0]                  new_dwell;
+  logic                        at_limit;
   logic                        update;
   logic                        cell_live;
   logic [LANES-1:0]            lane_live_acc;
@@ -546,8 +549,10 @@
     end
   end
 
-  assign new_state = is_accept ? STATE_ACCEPT : (is_reject ? STATE_REJECT : STATE_OPEN);
+  // An undecided cell at the dwell limit is rejected (truncated test).
   assign new_dwell = (inc_dwell == 5'd31) ? 5'd31 : inc_dwell + 5'd1;
+  assign at_limit  = (dwell_limit != 5'd0) && (new_dwell >= dwell_limit);
+  assign new_state = is_accept ? STATE_ACCEPT : ((is_reject || at_limit) ? STATE_REJECT : STATE_OPEN);
   assign update    = inc_valid && !inc_skip;
   assign cell_live = update && (new_state == STATE_OPEN);
 
@@ -555,9 +560,11 @@
     if (!rst_n) begin
       bank_wr_en <= 1'b0;
       decision   <= 1'b0;
+      truncated  <= 1'b0;
     end else begin
       bank_wr_en <= update || clearing;
       decision   <= update;
+      truncated  <= update && !is_accept && !is_reject && at_limit;
     end
   end
 
--- a/rtl/rae_top.sv
+++ b/rtl/rae_top.sv
@@ -393,7 +393,9 @@
   logic [23:0] reject;
   logic [16:0] llr_offset;
   logic [2:0]  llr_shift;
+  logic [4:0]  dwell_limit;
   logic [PARTS-1:0] decision;
+  logic [PARTS-1:0] truncated;
   logic        result_sent;
 
   rae_regs u_regs (
@@ -410,12 +412,14 @@
     .reject            (reject),
     .llr_offset        (llr_offset),
     .llr_shift         (llr_shift),
+    .dwell_limit       (dwell_limit),
     .decision          (decision),
     .epoch_wrap        (epoch_wrap),
     .overrun_count_inc (overrun_count_inc),
     .reload_valid      (reload_valid),
     .reload_cycles     (reload_cycles),
     .result_sent       (result_sent),
+    .truncated         (truncated),
     .fe_lost           (fe_lost),
     .sat_overflow      (sat_overflow),
     .block_overflow    (block_overflow),
@@ -468,6 +472,7 @@
     .reject        (reject),
     .llr_offset    (llr_offset),
     .llr_shift     (llr_shift),
+    .dwell_limit   (dwell_limit),
     .lane_map      (lane_map[0]),
     .lane_gen      (lane_gen[0]),
     .lane_sat      (lane_sat[0]),
@@ -485,6 +490,7 @@
     .decided_lane  (decided_lane[0]),
     .decided_live  (decided_live[0]),
     .decision      (decision[0]),
+    .truncated     (truncated[0]),
     .res_req_valid (res_req_valid[0]),
     .res_req_ready (res_req_ready[0]),
     .res_req_map   (res_req_map[0]),
@@ -517,6 +523,7 @@
     .reject        (reject),
     .llr_offset    (llr_offset),
     .llr_shift     (llr_shift),
+    .dwell_limit   (dwell_limit),
     .lane_map      (lane_map[1]),
     .lane_gen      (lane_gen[1]),
     .lane_sat      (lane_sat[1]),
@@ -534,6 +541,7 @@
     .decided_lane  (decided_lane[1]),
     .decided_live  (decided_live[1]),
     .decision      (decision[1]),
+    .truncated     (truncated[1]),
     .res_req_valid (res_req_valid[1]),
     .res_req_ready (res_req_ready[1]),
     .res_req_map   (res_req_map[1]),
@@ -566,6 +574,7 @@
     .reject        (reject),
     .llr_offset    (llr_offset),
     .llr_shift     (llr_shift),
+    .dwell_limit   (dwell_limit),
     .lane_map      (lane_map[2]),
     .lane_gen      (lane_gen[2]),
     .lane_sat      (lane_sat[2]),
@@ -583,6 +592,7 @@
     .decided_lane  (decided_lane[2]),
     .decided_live  (decided_live[2]),
     .decision      (decision[2]),
+    .truncated     (truncated[2]),
     .res_req_valid (res_req_valid[2]),
     .res_req_ready (res_req_ready[2]),
     .res_req_map   (res_req_map[2]),
@@ -615,6 +625,7 @@
     .reject        (reject),
     .llr_offset    (llr_offset),
     .llr_shift     (llr_shift),
+    .dwell_limit   (dwell_limit),
     .lane_map      (lane_map[3]),
     .lane_gen      (lane_gen[3]),
     .lane_sat      (lane_sat[3]),
@@ -632,6 +643,7 @@
     .decided_lane  (decided_lane[3]),
     .decided_live  (decided_live[3]),
     .decision      (decision[3]),
+    .truncated     (truncated[3]),
     .res_req_valid (res_req_valid[3]),
     .res_req_ready (res_req_ready[3]),
     .res_req_map   (res_req_map[3]),
