# ============================================================================
# revb.patch
# Revision B noise threshold, applied to a copy of revision A
# ============================================================================

diff -ruN a/rtl/descent.sv b/rtl/descent.sv
--- a/rtl/descent.sv
+++ b/rtl/descent.sv
@@ -9,6 +9,7 @@
   input  logic        start,
   input  logic        first,
   input  logic        forward,
+  input  logic [3:0]  delta,
   output logic        busy,
   output logic        done,
   output logic        again,
@@ -70,6 +71,7 @@
   logic [4:0]  start_row;
   logic        first_pass;
   logic        forward_pass;
+  logic [3:0]  region_delta;
   logic [15:0] marked;
   logic [15:0] marking;
   logic [15:0] marked_order;
@@ -91,11 +93,15 @@
       first_pass   <= 1'b0;
       forward_pass <= 1'b1;
       marked       <= '0;
+      region_delta <= '0;
     end else if (begin_pass) begin
       busy         <= 1'b1;
       first_pass   <= first;
       forward_pass <= forward;
       marked       <= start_rows;
+      if (first) begin
+        region_delta <= delta;
+      end
     end else if (done) begin
       busy         <= 1'b0;
     end
@@ -282,6 +288,7 @@
     .window_valid   (window_valid),
     .window_address (window_address),
     .window         (window),
+    .delta          (region_delta),
     .quad_valid     (quad_valid),
     .quad_address   (quad_address),
     .descending     (quad_descending),
diff -ruN a/rtl/descent_classify.sv b/rtl/descent_classify.sv
--- a/rtl/descent_classify.sv
+++ b/rtl/descent_classify.sv
@@ -10,6 +10,7 @@
   input  logic                  window_valid,
   input  logic [8:0]            window_address,
   input  logic [3:0][3:0][7:0]  window,
+  input  logic [3:0]            delta,
   output logic                  quad_valid,
   output logic [8:0]            quad_address,
   output logic [3:0]            descending,
@@ -53,13 +54,14 @@
   // Stage 1: relations
   // ==========================================================================
 
-  // A neighbour is lower when the 9-bit difference exceeds the threshold,
-  // which is zero here. Revision B drives it from delta in this stage.
+  // A neighbour is lower when the 9-bit difference exceeds delta. An 8-bit
+  // compare against g - delta would wrap and let two pixels point at each
+  // other.
   logic signed [8:0] threshold;
   logic [3:0]        exists_row;
   logic [3:0]        exists_column;
 
-  assign threshold     = '0;
+  assign threshold     = {5'd0, delta};
   assign exists_row    = {window_address[8:5] != 4'd15, 2'b11, window_address[8:5] != 4'd0};
   assign exists_column = {window_address[4:0] != 5'd31, 2'b11, window_address[4:0] != 5'd0};
 
diff -ruN a/rtl/dormer.sv b/rtl/dormer.sv
--- a/rtl/dormer.sv
+++ b/rtl/dormer.sv
@@ -179,6 +179,7 @@
   // ==========================================================================
 
   logic        control_enable_core;
+  logic [3:0]  control_delta_core;
   logic        store_write;
   logic        store_write_buffer;
   logic [7:0]  store_write_address;
@@ -253,6 +254,7 @@
     .start             (descent_start),
     .first             (descent_first),
     .forward           (descent_forward),
+    .delta             (control_delta_core),
     .busy              (),
     .done              (descent_done),
     .again             (descent_again),
@@ -514,6 +516,7 @@
   // ==========================================================================
 
   logic                    control_enable;
+  logic [3:0]              control_delta;
   logic [STATUS_WIDTH-1:0] status_core;
   logic [STATUS_WIDTH-1:0] status_hclk;
   logic                    core_ready;
@@ -521,14 +524,14 @@
   logic [EVENTS-1:0]       event_hclk;
 
   cdc_handshake #(
-    .WIDTH (1)
+    .WIDTH (5)
   ) u_cdc_config (
     .source_clk        (hclk_domain),
     .source_rst_n      (hclk_crossing_reset_n),
-    .source_data       (control_enable),
+    .source_data       ({control_delta, control_enable}),
     .destination_clk   (control_clock),
     .destination_rst_n (core_crossing_reset_n),
-    .destination_data  (control_enable_core),
+    .destination_data  ({control_delta_core, control_enable_core}),
     .destination_valid ()
   );
 
@@ -583,6 +586,7 @@
     .hreadyout          (s_ahb_hreadyout),
     .hresp              (s_ahb_hresp),
     .control_enable     (control_enable),
+    .control_delta      (control_delta),
     .core_ready         (core_ready),
     .status_busy        (status_hclk[0]),
     .status_input_full  (status_hclk[1]),
diff -ruN a/rtl/regs.sv b/rtl/regs.sv
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -19,6 +19,7 @@
   output logic        hresp,
 
   output logic        control_enable,
+  output logic [3:0]  control_delta,
 
   input  logic        core_ready,
   input  logic        status_busy,
@@ -44,7 +45,7 @@
   localparam logic [2:0]  OFFSET_LAST_CYCLES = 3'd6;
   localparam logic [2:0]  OFFSET_ERRORS      = 3'd7;
 
-  localparam logic [31:0] ID_VALUE           = 32'h5457_0041;
+  localparam logic [31:0] ID_VALUE           = 32'h5457_0042;
   localparam logic [2:0]  SIZE_WORD          = 3'b010;
 
   logic       transfer;
@@ -121,10 +122,12 @@
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
       control_enable <= 1'b0;
+      control_delta  <= 4'd0;
       irq_enable     <= 4'd0;
     end else begin
       if (write_control) begin
         control_enable <= hwdata[0];
+        control_delta  <= hwdata[11:8];
       end
       if (write_irq_enable) begin
         irq_enable <= hwdata[3:0];
@@ -164,7 +167,7 @@
     if (access_read) begin
       case (access_offset)
         OFFSET_ID          : hrdata = ID_VALUE;
-        OFFSET_CONTROL     : hrdata = {31'd0, control_enable};
+        OFFSET_CONTROL     : hrdata = {20'd0, control_delta, 7'd0, control_enable};
         OFFSET_STATUS      : hrdata = {29'd0, core_ready, core_ready & status_input_full, core_ready & status_busy};
         OFFSET_IRQ_STATUS  : hrdata = {28'd0, irq_status};
         OFFSET_IRQ_ENABLE  : hrdata = {28'd0, irq_enable};
diff -ruN a/tb/dormer_tb_pkg.sv b/tb/dormer_tb_pkg.sv
--- a/tb/dormer_tb_pkg.sv
+++ b/tb/dormer_tb_pkg.sv
@@ -14,9 +14,9 @@
   // Revision B reads 0x5457_0042, keeps CONTROL.DELTA (mask 0x0000_0F01) and
   // takes its functional region from the delta-15 case. Revision A runs the
   // same region from the delta-0 case with DELTA written as 15.
-  localparam logic [31:0] ID_VALUE          = 32'h5457_0041;
-  localparam logic [31:0] CONTROL_MASK      = 32'h0000_0001;
-  localparam string       REVISION_CASE     = "revb_d0";
+  localparam logic [31:0] ID_VALUE          = 32'h5457_0042;
+  localparam logic [31:0] CONTROL_MASK      = 32'h0000_0F01;
+  localparam string       REVISION_CASE     = "revb_d15";
   localparam int          REVISION_REGION   = 0;
 
   localparam bit          DELTA_IMPLEMENTED = (CONTROL_MASK[11:8] != 4'h0);
