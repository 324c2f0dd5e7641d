diff --git a/rtl/ctu_event_builder.sv b/rtl/ctu_event_builder.sv
index 14d2b7b..6cc1462 100644
--- a/rtl/ctu_event_builder.sv
+++ b/rtl/ctu_event_builder.sv
@@ -12,11 +12,13 @@ module ctu_event_builder (
   input  logic [15:0]  event_time,
   input  logic         record_taken,
   input  logic [3:0]   tag_taken,
+  input  logic [15:0]  holdoff_length,
   output logic         record_valid,
   output logic [63:0]  record_data,
   output logic [3:0]   tag_valid,
   output logic [127:0] tag_data,
   output logic         veto,
+  output logic         holdoff_veto,
   output logic [23:0]  event_number
 );
 
@@ -43,12 +45,32 @@ module ctu_event_builder (
   end
 
   // Decision
+  logic no_room;
+  logic holdoff_running;
   logic vetoed;
   logic accept;
 
-  assign vetoed = test_hit && (store_full || ((needs_tag & queue_full) != 4'd0));
+  assign no_room = store_full || ((needs_tag & queue_full) != 4'd0);
+  assign vetoed = test_hit && (no_room || holdoff_running);
   assign accept = test_hit && !vetoed;
 
+  // Camera hold-off
+  // The running state is a register of its own, so the decision above waits on one flop and not on the count.
+  logic [15:0] holdoff_left;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      holdoff_left <= '0;
+      holdoff_running <= 1'b0;
+    end else if (accept) begin
+      holdoff_left <= holdoff_length;
+      holdoff_running <= (holdoff_length != 16'd0);
+    end else if (holdoff_running) begin
+      holdoff_left <= holdoff_left - 16'd1;
+      holdoff_running <= (holdoff_left != 16'd1);
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       store_count <= '0;
@@ -82,10 +104,12 @@ module ctu_event_builder (
     if (!rst_n) begin
       event_number <= '0;
       veto <= 1'b0;
+      holdoff_veto <= 1'b0;
       record_valid <= 1'b0;
       tag_valid <= '0;
     end else begin
       veto <= vetoed;
+      holdoff_veto <= test_hit && holdoff_running && !no_room;
       record_valid <= accept;
       tag_valid <= needs_tag & {4{accept}};
       if (accept) begin
diff --git a/rtl/ctu_ring_master.sv b/rtl/ctu_ring_master.sv
index 47d71ae..5b28601 100644
--- a/rtl/ctu_ring_master.sv
+++ b/rtl/ctu_ring_master.sv
@@ -27,8 +27,10 @@ module ctu_ring_master (
   output logic [7:0]      window_width,
   output logic [7:0][31:0] sub_mask,
   output logic [7:0][5:0] sub_threshold,
+  output logic [15:0]     holdoff_length,
   input  logic [23:0]     event_number,
   input  logic            veto,
+  input  logic            holdoff_veto,
   input  logic [3:0][1:0] late_increment
 );
 
@@ -101,6 +103,14 @@ module ctu_ring_master (
     end
   end
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      holdoff_length <= '0;
+    end else if (top_write && index == 6'd12) begin
+      holdoff_length <= request_data[15:0];
+    end
+  end
+
   for (genvar j = 0; j < 8; j++) begin : g_subarray
     logic mask_clk;
     logic threshold_clk;
@@ -147,6 +157,7 @@ module ctu_ring_master (
   // Counters and status. Each counter's gate opens on its clearing write or
   // its increment, the only cycles in which it can change.
   logic [15:0]      veto_count;
+  logic [15:0]      holdoff_vetoes;
   logic [3:0][15:0] sector_late;
   logic             veto_clear;
   logic             veto_clk;
@@ -170,6 +181,16 @@ module ctu_ring_master (
     end
   end
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      holdoff_vetoes <= '0;
+    end else if (top_write && index == 6'd13) begin
+      holdoff_vetoes <= '0;
+    end else if (holdoff_veto && holdoff_vetoes != 16'hFFFF) begin
+      holdoff_vetoes <= holdoff_vetoes + 16'd1;
+    end
+  end
+
   for (genvar k = 0; k < 4; k++) begin : g_sector
     logic [16:0] late_sum;
     logic        late_clear;
@@ -231,6 +252,8 @@ module ctu_ring_master (
       6'd9: top_read[15:0] = sector_late[1];
       6'd10: top_read[15:0] = sector_late[2];
       6'd11: top_read[15:0] = sector_late[3];
+      6'd12: top_read[15:0] = holdoff_length;
+      6'd13: top_read[15:0] = holdoff_vetoes;
       default: begin
         if (index[5:3] == 3'd2) begin
           top_read = sub_mask[index[2:0]];
diff --git a/rtl/ctu_top.sv b/rtl/ctu_top.sv
index 196f11f..83d40ca 100644
--- a/rtl/ctu_top.sv
+++ b/rtl/ctu_top.sv
@@ -99,6 +99,8 @@ module ctu_top (
   logic [7:0][5:0]  sub_threshold;
   logic [23:0]      event_number;
   logic             veto;
+  logic             holdoff_veto;
+  logic [15:0]      holdoff_length;
   logic [3:0][1:0]  late_increment;
   logic [4:0]       ring_valid;
   logic [4:0][7:0]  ring_data;
@@ -148,8 +150,10 @@ module ctu_top (
     .window_width    (window_width),
     .sub_mask        (sub_mask),
     .sub_threshold   (sub_threshold),
+    .holdoff_length  (holdoff_length),
     .event_number    (event_number),
     .veto            (veto),
+    .holdoff_veto    (holdoff_veto),
     .late_increment  (late_increment)
   );
 
@@ -360,11 +364,13 @@ module ctu_top (
     .event_time   (event_time),
     .record_taken (record_taken),
     .tag_taken    (queue_taken),
+    .holdoff_length (holdoff_length),
     .record_valid (record_valid),
     .record_data  (record_data),
     .tag_valid    (queue_valid),
     .tag_data     (queue_data),
     .veto         (veto),
+    .holdoff_veto (holdoff_veto),
     .event_number (event_number)
   );
 
