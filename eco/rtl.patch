--- a/rtl/vse.sv
+++ b/rtl/vse.sv
@@ -53,6 +53,7 @@
   logic [31:0]  cfg_wr_data;
   logic [10:0]  cfg_width;
   logic [7:0]   cfg_tolerance;
+  logic [29:0]  cfg_border;
   logic [255:0] cfg_splat_kernel;
   logic [511:0] cfg_hcoef;
   logic [511:0] cfg_vcoef;
@@ -134,6 +135,7 @@
     .cfg_wr_data      (cfg_wr_data),
     .cfg_width        (cfg_width),
     .cfg_tolerance    (cfg_tolerance),
+    .cfg_border       (cfg_border),
     .cfg_splat_kernel (cfg_splat_kernel),
     .cfg_hcoef        (cfg_hcoef),
     .cfg_vcoef        (cfg_vcoef),
@@ -368,6 +370,7 @@
     .reset        (reset),
     .scan_en      (scan_en),
     .stall        (stall),
+    .cfg_border   (cfg_border),
     .drain_valid  (drain_valid),
     .drain_pos    (drain_pos),
     .drain_sum_r  (drain_sum_r),
--- a/rtl/vse_config.sv
+++ b/rtl/vse_config.sv
@@ -10,6 +10,7 @@
 
   output logic [10:0]  cfg_width,
   output logic [7:0]   cfg_tolerance,
+  output logic [29:0]  cfg_border,
   output logic [255:0] cfg_splat_kernel,
   output logic [511:0] cfg_hcoef,
   output logic [511:0] cfg_vcoef,
@@ -32,6 +33,7 @@
   localparam logic [7:0] ADDR_MATRIX_ADDR  = 8'h02;
   localparam logic [7:0] ADDR_MATRIX_DATA  = 8'h03;
   localparam logic [7:0] ADDR_STATUS_CLEAR = 8'h04;
+  localparam logic [7:0] ADDR_BORDER       = 8'h05;
   localparam logic [7:0] ADDR_SPLAT_KERNEL = 8'h10;
   localparam logic [7:0] ADDR_HCOEF        = 8'h20;
   localparam logic [7:0] ADDR_VCOEF        = 8'h30;
@@ -81,6 +83,7 @@
   // SCALAR REGISTERS
   logic width_clock;
   logic tolerance_clock;
+  logic border_clock;
 
   vse_clock_gate u_width_gate (
     .clk         (clk),
@@ -104,6 +107,17 @@
     cfg_tolerance <= bus[7:0];
   end
 
+  vse_clock_gate u_border_gate (
+    .clk         (clk),
+    .enable      ((write_valid & (write_address == ADDR_BORDER)) | bank_reset),
+    .test_enable (scan_en),
+    .gated_clk   (border_clock)
+  );
+
+  always_ff @(posedge border_clock) begin
+    cfg_border <= bus[29:0];
+  end
+
   // PHASE TABLES
   for (genvar phase = 0; phase < 16; phase++) begin : g_phase
     logic        kernel_write;
--- a/rtl/vse_normalizer.sv
+++ b/rtl/vse_normalizer.sv
@@ -4,6 +4,7 @@
   input  logic        reset,
   input  logic        scan_en,
   input  logic        stall,
+  input  logic [29:0] cfg_border,   // {blue, green, red}
 
   input  logic        drain_valid,
   input  logic [10:0] drain_pos,
@@ -168,7 +169,7 @@
     if (~partial_hole) begin
       norm_color <= color;
     end else if (partial_pos == 11'd0) begin
-      norm_color <= 30'd0;
+      norm_color <= cfg_border;
     end
   end
 
