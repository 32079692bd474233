diff --git a/rtl/wfcc_bin_scheduler.sv b/rtl/wfcc_bin_scheduler.sv
index 8a6c897..4302922 100644
--- a/rtl/wfcc_bin_scheduler.sv
+++ b/rtl/wfcc_bin_scheduler.sv
@@ -130,7 +130,8 @@ module wfcc_bin_scheduler
       shadow_start <= bank.carrier_start;
       shadow_size <= bank.carrier_size;
       parity <= blocks[0];
-      loop_en <= bank.loop_en;
+      // A pilot in bin 0 gives the loop no error to act on, so the block runs with the loop off
+      loop_en <= bank.loop_en && (bank.pilot_bin != 8'd0);
       pilot_negative <= bank.pilot_bin[7];
       kp <= bank.kp;
       ki <= bank.ki;
diff --git a/rtl/wfcc_bist_seq.sv b/rtl/wfcc_bist_seq.sv
index db7c994..dc066ef 100644
--- a/rtl/wfcc_bist_seq.sv
+++ b/rtl/wfcc_bist_seq.sv
@@ -53,6 +53,7 @@ module wfcc_bist_seq (
   state_t      state;
   state_t      state_next;
   logic        start_seen;
+  logic        start_held;
   logic [1:0]  settle;
   logic        armed;
   logic [10:0] selected;
@@ -102,12 +103,16 @@ module wfcc_bist_seq (
       armed <= 1'b0;
     end else begin
       settle <= {settle[0], 1'b1};
-      if (settle[1] && !start_seen) begin
+      if (settle[1] && !start_held) begin
         armed <= 1'b1;
       end
     end
   end
 
+  // Hold the start while the datapath stops. An abort there must wait for the output to go idle,
+  // so that a packet stalled by m_axis_tready is finished before the datapath is reset.
+  assign start_held = start_seen || (state == STATE_STOP && idle_run != IDLE_CYCLES);
+
   // Register the incoming levels
   always_ff @(posedge clk or negedge clk_rst_n) begin
     if (!clk_rst_n) begin
@@ -136,12 +141,12 @@ module wfcc_bist_seq (
     state_next = state;
     case (state)
       STATE_IDLE: begin
-        if (armed && start_seen) begin
+        if (armed && start_held) begin
           state_next = STATE_SELECT;
         end
       end
       STATE_SELECT: begin
-        if (!start_seen) begin
+        if (!start_held) begin
           state_next = STATE_IDLE;
         end else if (selected == '0) begin
           state_next = STATE_NONE;
@@ -150,32 +155,32 @@ module wfcc_bist_seq (
         end
       end
       STATE_NONE: begin
-        if (!start_seen) begin
+        if (!start_held) begin
           state_next = STATE_IDLE;
         end
       end
       STATE_STOP: begin
-        if (!start_seen) begin
+        if (!start_held) begin
           state_next = STATE_RESTART;
         end else if (idle_run == IDLE_CYCLES) begin
           state_next = STATE_HOLD;
         end
       end
       STATE_HOLD: begin
-        state_next = start_seen ? STATE_ENABLE : STATE_EN_OFF;
+        state_next = start_held ? STATE_ENABLE : STATE_EN_OFF;
       end
       STATE_ENABLE: begin
-        state_next = start_seen ? STATE_MARCH : STATE_DRAIN;
+        state_next = start_held ? STATE_MARCH : STATE_DRAIN;
       end
       STATE_MARCH: begin
-        if (!start_seen) begin
+        if (!start_held) begin
           state_next = STATE_DRAIN;
         end else if (last_op) begin
           state_next = (!port_b && two_port_selected) ? STATE_SWITCH : STATE_DRAIN;
         end
       end
       STATE_SWITCH: begin
-        if (!start_seen) begin
+        if (!start_held) begin
           state_next = STATE_DRAIN;
         end else if (count_end) begin
           state_next = STATE_MARCH;
@@ -203,11 +208,11 @@ module wfcc_bist_seq (
       end
       STATE_RELEASE: begin
         if (count_end) begin
-          state_next = (complete && start_seen) ? STATE_DONE : STATE_IDLE;
+          state_next = (complete && start_held) ? STATE_DONE : STATE_IDLE;
         end
       end
       default: begin
-        if (!start_seen) begin
+        if (!start_held) begin
           state_next = STATE_IDLE;
         end
       end
@@ -248,7 +253,7 @@ module wfcc_bist_seq (
       end
 
       // Mark a completed run
-      if (state == STATE_IDLE || !start_seen) begin
+      if (state == STATE_IDLE || !start_held) begin
         complete <= 1'b0;
       end else if (state == STATE_MARCH && last_op && state_next == STATE_DRAIN) begin
         complete <= 1'b1;
@@ -289,7 +294,8 @@ module wfcc_bist_seq (
     end else begin
       stop_req <= (state_next != STATE_IDLE) && (state_next != STATE_SELECT) && (state_next != STATE_NONE) && (state_next != STATE_DONE);
       bist_restart <= (state_next == STATE_RESTART);
-      bist_done <= (state_next == STATE_DONE);
+      // An empty selection ends at once, with nothing failed
+      bist_done <= (state_next == STATE_DONE) || (state_next == STATE_NONE);
       if (state == STATE_IDLE) begin
         bist_result <= '0;
       end else if (state == STATE_SETTLE && count_end && complete) begin
