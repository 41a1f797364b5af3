diff -ruN a/rtl/bank_controller.v b/rtl/bank_controller.v
--- a/rtl/bank_controller.v
+++ b/rtl/bank_controller.v
@@ -40,6 +40,9 @@
     input  wire        close_grant,
     output wire        close_pending,
 
+    // Status
+    output wire [7:0]  expected_frame,
+
     // Error injection
     input  wire [15:0] ecc_inject,
     output reg         ecc_inject_done,
@@ -363,6 +366,7 @@
     end
 
     assign holding = newest_valid;
+    assign expected_frame = expected;
     assign close_request = (queue_count != 2'd0);
     assign close_pending = (queue_count != 2'd0);
     assign close_frame = queue_entry_0[48:41];
@@ -464,9 +468,21 @@
         .fail                   (bist_fail)
     );
 
+    // Assertions armed by the first reset
+    // The assertions wait until a clock edge has seen the reset low, because before that the
+    // state is arbitrary and the synchronized reset may read high. Synthesis leaves this
+    // block out.
+    reg assertions_armed;
+
+    initial begin
+        assertions_armed = 1'b0;
+        @(posedge clk iff !rst_n);
+        assertions_armed = 1'b1;
+    end
+
     // Buffer invariants
     always @(posedge clk) begin
-        if (rst_n) begin
+        if (rst_n && assertions_armed) begin
             assert ((write_pointer - release_pointer) <= BUFFER_WORDS)
                 else $error("lane %0d write pointer passed the release pointer", LANE);
             assert (!(close_now && queue_count == 2'd2 && !close_grant))
diff -ruN a/rtl/config_registers.v b/rtl/config_registers.v
--- a/rtl/config_registers.v
+++ b/rtl/config_registers.v
@@ -24,6 +24,9 @@
     input  wire        bist_done,
     input  wire        bist_fail,
     input  wire [4:0]  bist_failing,
+    input  wire [7:0]  send_frame,
+    input  wire        send_busy,
+    input  wire [31:0] expected_frame,
     input  wire        ecc_inject_done,
     output wire [3:0]  lane_enable,
     output wire [15:0] timeout,
@@ -38,6 +41,11 @@
     localparam [6:0] ADDRESS_ECC_INJECT = 7'h03;
     localparam [6:0] ADDRESS_VOTE_STATUS = 7'h04;
     localparam [6:0] ADDRESS_BIST_STATUS = 7'h05;
+    localparam [6:0] ADDRESS_SEND_STATUS = 7'h06;
+    localparam [6:0] ADDRESS_EXPECTED_0 = 7'h08;
+    localparam [6:0] ADDRESS_EXPECTED_1 = 7'h09;
+    localparam [6:0] ADDRESS_EXPECTED_2 = 7'h0A;
+    localparam [6:0] ADDRESS_EXPECTED_3 = 7'h0B;
     localparam [6:0] ADDRESS_FIRST_COUNTER = 7'h10;
     localparam [6:0] ADDRESS_LAST_COUNTER = 7'h22;
 
@@ -258,6 +266,11 @@
             ADDRESS_ECC_INJECT: read_value = ecc_inject;
             ADDRESS_VOTE_STATUS: read_value = {11'd0, vote_status};
             ADDRESS_BIST_STATUS: read_value = {9'd0, bist_failing, bist_fail, bist_done};
+            ADDRESS_SEND_STATUS: read_value = {7'd0, send_busy, send_frame};
+            ADDRESS_EXPECTED_0: read_value = {8'd0, expected_frame[7:0]};
+            ADDRESS_EXPECTED_1: read_value = {8'd0, expected_frame[15:8]};
+            ADDRESS_EXPECTED_2: read_value = {8'd0, expected_frame[23:16]};
+            ADDRESS_EXPECTED_3: read_value = {8'd0, expected_frame[31:24]};
             default: begin
                 if (counter_selected) begin
                     read_value = counter_table[counter_offset[4:0]*16 +: 16];
diff -ruN a/rtl/encoding_selector.v b/rtl/encoding_selector.v
--- a/rtl/encoding_selector.v
+++ b/rtl/encoding_selector.v
@@ -104,8 +104,20 @@
         end
     end
 
+    // Assertions armed by the first reset
+    // The assertions wait until a clock edge has seen the reset low, because before that the
+    // state is arbitrary and the synchronized reset may read high. Synthesis leaves this
+    // block out.
+    reg assertions_armed;
+
+    initial begin
+        assertions_armed = 1'b0;
+        @(posedge clk iff !rst_n);
+        assertions_armed = 1'b1;
+    end
+
     always @(posedge clk) begin
-        if (rst_n) begin
+        if (rst_n && assertions_armed) begin
             assert (!(totals_valid && selected && !decide)) else $error("region selected while the previous one waits");
         end
     end
@@ -185,7 +197,7 @@
     end
 
     always @(posedge clk) begin
-        if (rst_n) begin
+        if (rst_n && assertions_armed) begin
             assert (!(queue_push && queue_count == QUEUE_DEPTH)) else $error("trailer queue overflow");
             assert (!(trailer_read && region_cut)) else $error("trailer and cut in one cycle");
             assert (!(trailer_issue && decide)) else $error("trailer and region decided in one cycle");
diff -ruN a/rtl/ijroc_core.v b/rtl/ijroc_core.v
--- a/rtl/ijroc_core.v
+++ b/rtl/ijroc_core.v
@@ -75,6 +75,7 @@
     wire [95:0]  close_count_word;
     wire [3:0]   close_grant;
     wire [3:0]   close_pending;
+    wire [31:0]  expected_frame;
     wire [3:0]   lane_inject_done;
     wire [3:0]   bank_bist_fail;
 
@@ -228,6 +229,7 @@
                 .close_count_word   (close_count_word[24*group +: 24]),
                 .close_grant        (close_grant[group]),
                 .close_pending      (close_pending[group]),
+                .expected_frame     (expected_frame[8*group +: 8]),
                 .ecc_inject         (ecc_inject),
                 .ecc_inject_done    (lane_inject_done[group]),
                 .bist_select        (bist_select[group]),
@@ -372,6 +374,9 @@
         .bist_done            (bist_done),
         .bist_fail            (bist_fail),
         .bist_failing         (bist_failing),
+        .send_frame           (send_frame),
+        .send_busy            (send_busy),
+        .expected_frame       (expected_frame),
         .ecc_inject_done      (|lane_inject_done),
         .lane_enable          (lane_enable),
         .timeout              (timeout),
diff -ruN a/rtl/lane.v b/rtl/lane.v
--- a/rtl/lane.v
+++ b/rtl/lane.v
@@ -195,8 +195,20 @@
     // The selector never issues a cut in the cycle of an admit drop.
     assign region_drop = selector_drop | cut_drop;
 
+    // Assertions armed by the first reset
+    // The assertions wait until a clock edge has seen the reset low, because before that the
+    // state is arbitrary and the synchronized reset may read high. Synthesis leaves this
+    // block out.
+    reg assertions_armed;
+
+    initial begin
+        assertions_armed = 1'b0;
+        @(posedge core_clk iff !core_rst_n);
+        assertions_armed = 1'b1;
+    end
+
     always @(posedge core_clk) begin
-        if (core_rst_n) begin
+        if (core_rst_n && assertions_armed) begin
             assert (!(selector_drop && cut_drop)) else $error("lane %0d: cut and admit drop in one cycle", LANE);
         end
     end
@@ -224,7 +236,7 @@
     end
 
     always @(posedge core_clk) begin
-        if (core_rst_n && (region_commit || selector_drop)) begin
+        if (core_rst_n && assertions_armed && (region_commit || selector_drop)) begin
             assert (commit_waiting && commit_age <= 4'd6) else $error("lane %0d: commit %0d cycles after the last byte", LANE, commit_age);
         end
     end
diff -ruN a/rtl/link_receiver.v b/rtl/link_receiver.v
--- a/rtl/link_receiver.v
+++ b/rtl/link_receiver.v
@@ -86,8 +86,20 @@
         end
     end
 
+    // Assertions armed by the first reset
+    // The assertions wait until a clock edge has seen the reset low, because before that the
+    // state is arbitrary and the synchronized reset may read high. Synthesis leaves this
+    // block out.
+    reg assertions_armed;
+
+    initial begin
+        assertions_armed = 1'b0;
+        @(posedge clk iff !rst_n);
+        assertions_armed = 1'b1;
+    end
+
     always @(posedge clk) begin
-        if (rst_n) begin
+        if (rst_n && assertions_armed) begin
             assert (!(fifo_write && fifo_full)) else $error("lane FIFO overflow");
         end
     end
diff -ruN a/rtl/output_framer.v b/rtl/output_framer.v
--- a/rtl/output_framer.v
+++ b/rtl/output_framer.v
@@ -589,9 +589,21 @@
     // Release
     assign release_frame = (state == RELEASE);
 
+    // Assertions armed by the first reset
+    // The assertions wait until a clock edge has seen the reset low, because before that the
+    // state is arbitrary and the synchronized reset may read high. Synthesis leaves this
+    // block out.
+    reg assertions_armed;
+
+    initial begin
+        assertions_armed = 1'b0;
+        @(posedge clk iff !rst_n);
+        assertions_armed = 1'b1;
+    end
+
     // The frame-left notice is cleared by a link reset, so it can only come while draining.
     always @(posedge clk) begin
-        if (rst_n) begin
+        if (rst_n && assertions_armed) begin
             assert (!(frame_left && state != DRAIN))
                 else $error("frame-left notice outside the drain state");
         end
