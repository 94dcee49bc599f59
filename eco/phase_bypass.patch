diff --git a/rtl/frome_tic.sv b/rtl/frome_tic.sv
index 55416f0..ef6da3a 100644
--- a/rtl/frome_tic.sv
+++ b/rtl/frome_tic.sv
@@ -81,7 +81,7 @@ module frome_tic (
   logic [3:0]  partition_fail [4];
 
   logic        kernel_swap;
-  logic        bypass;
+  logic [3:0]  bypass;             // one per phase
   logic        mbist_hold;
   logic        mbist_en;
   logic        mbist_req;
@@ -132,7 +132,7 @@ module frome_tic (
     .rsp_e_out_data  (rsp_data[0]),
 
     .kernel_swap     (kernel_swap),
-    .bypass          (bypass),
+    .bypass          (bypass[0]),
     .mbist_hold      (mbist_hold),
     .mbist_en        (mbist_en),
     .mbist_req       (mbist_req),
@@ -183,7 +183,7 @@ module frome_tic (
     .rsp_e_out_data  (rsp_data[1]),
 
     .kernel_swap     (kernel_swap),
-    .bypass          (bypass),
+    .bypass          (bypass[1]),
     .mbist_hold      (mbist_hold),
     .mbist_en        (mbist_en),
     .mbist_req       (mbist_req),
@@ -234,7 +234,7 @@ module frome_tic (
     .rsp_e_out_data  (rsp_data[2]),
 
     .kernel_swap     (kernel_swap),
-    .bypass          (bypass),
+    .bypass          (bypass[2]),
     .mbist_hold      (mbist_hold),
     .mbist_en        (mbist_en),
     .mbist_req       (mbist_req),
@@ -285,7 +285,7 @@ module frome_tic (
     .rsp_e_out_data  (rsp_data[3]),
 
     .kernel_swap     (kernel_swap),
-    .bypass          (bypass),
+    .bypass          (bypass[3]),
     .mbist_hold      (mbist_hold),
     .mbist_en        (mbist_en),
     .mbist_req       (mbist_req),
@@ -314,13 +314,15 @@ module frome_tic (
   );
 
   // OUTPUT COMBINER
-  logic bypass_enable;
+  logic       bypass_enable;
+  logic [3:0] phase_bypass;
 
   ftic_combiner u_combiner (
     .clk           (clk),
     .rst_n         (rst_sync_n),
     .chain         (out_e_out[3]),
     .bypass_enable (bypass_enable),
+    .phase_bypass  (phase_bypass),
     .out_data      (out_data),
     .out_valid     (out_valid),
     .bypass        (bypass)
@@ -507,6 +509,7 @@ module frome_tic (
     .acknowledge    (acknowledge),
     .read_data      (read_data),
     .bypass_enable  (bypass_enable),
+    .phase_bypass   (phase_bypass),
     .lms_enable     (lms_enable),
     .lms_delay      (lms_delay),
     .lms_step       (lms_step),
diff --git a/rtl/ftic_combiner.sv b/rtl/ftic_combiner.sv
index 43a0114..8a78bbf 100644
--- a/rtl/ftic_combiner.sv
+++ b/rtl/ftic_combiner.sv
@@ -1,12 +1,13 @@
-// Output register, out_valid and the bypass broadcast.
+// Output register, out_valid and the bypass pins of the four phases.
 module ftic_combiner (
   input  logic        clk,
   input  logic        rst_n,
   input  logic [63:0] chain,        // P3 out_e_out
   input  logic        bypass_enable,
+  input  logic [3:0]  phase_bypass,
   output logic [63:0] out_data,
   output logic        out_valid,
-  output logic        bypass
+  output logic [3:0]  bypass
 );
 
   logic [3:0] cycle;
@@ -39,9 +40,9 @@ module ftic_combiner (
   // BYPASS
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      bypass <= 1'b0;
+      bypass <= '0;
     end else begin
-      bypass <= bypass_enable;
+      bypass <= phase_bypass | {4{bypass_enable}};
     end
   end
 
diff --git a/rtl/ftic_regfile.sv b/rtl/ftic_regfile.sv
index 87050ef..4e78fc7 100644
--- a/rtl/ftic_regfile.sv
+++ b/rtl/ftic_regfile.sv
@@ -12,6 +12,7 @@ module ftic_regfile (
   output logic [31:0] read_data,
 
   output logic        bypass_enable,
+  output logic [3:0]  phase_bypass,
   output logic        lms_enable,
   output logic [7:0]  lms_delay,
   output logic [4:0]  lms_step,
@@ -121,7 +122,7 @@ module ftic_regfile (
   always_comb begin
     case (command_addr)
       16'h0000: register_value = ID;
-      16'h0001: register_value = {30'd0, lms_enable, bypass_enable};
+      16'h0001: register_value = {24'd0, phase_bypass, 2'd0, lms_enable, bypass_enable};
       16'h0002: register_value = {24'd0, active_index};
       16'h0003: register_value = {27'd0, refused, bist_fail, bist_done, bist_active, seq_busy};
       16'h0004: register_value = {24'd0, lms_delay};
@@ -248,6 +249,7 @@ module ftic_regfile (
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       bypass_enable <= 1'b0;
+      phase_bypass <= '0;
       lms_enable <= 1'b0;
       lms_delay <= 8'd32;
       lms_step <= 5'd16;
@@ -258,6 +260,7 @@ module ftic_regfile (
           16'h0001: begin
             bypass_enable <= command_wdata[0];
             lms_enable <= command_wdata[1];
+            phase_bypass <= command_wdata[7:4];
           end
           16'h0003: begin
             if (command_wdata[4]) begin
