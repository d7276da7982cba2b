--- a/rtl/xcor_crossbar.v
+++ b/rtl/xcor_crossbar.v
@@ -112,6 +112,9 @@
   reg  [383:0] row_pending;
   reg  [383:0] row_next;
   reg  [383:0] row_active;
+  reg  [63:0]  row_one_pending;
+  reg  [63:0]  row_one_next;
+  reg  [63:0]  row_one_active;
   reg  [159:0] col_pending;
   reg  [159:0] col_next;
   reg  [159:0] col_active;
@@ -128,8 +131,10 @@
       localparam [15:0] ADDRESS      = 16'h0200 + index;
 
       wire [5:0] select;
+      wire       one_select;
 
-      assign select = frame_start ? row_next[6 * index +: 6] : row_active[6 * index +: 6];
+      assign select     = frame_start ? row_next[6 * index +: 6] : row_active[6 * index +: 6];
+      assign one_select = frame_start ? row_one_next[index] : row_one_active[index];
 
       always @(posedge clk_pending or negedge rst_n) begin
         if (!rst_n) begin
@@ -155,11 +160,37 @@
         end
       end
 
+      // Hold the constant-row bit beside the select
+      always @(posedge clk_pending or negedge rst_n) begin
+        if (!rst_n) begin
+          row_one_pending[index] <= 1'b0;
+        end else if (reg_wr && (reg_addr == ADDRESS)) begin
+          row_one_pending[index] <= reg_wdata[6];
+        end
+      end
+
+      always @(posedge clk_next or negedge rst_n) begin
+        if (!rst_n) begin
+          row_one_next[index] <= 1'b0;
+        end else begin
+          row_one_next[index] <= row_one_pending[index];
+        end
+      end
+
+      always @(posedge clk_active or negedge rst_n) begin
+        if (!rst_n) begin
+          row_one_active[index] <= 1'b0;
+        end else begin
+          row_one_active[index] <= row_one_next[index];
+        end
+      end
+
+      // Force the row to 1 or pass its tap
       always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
           row_x[index] <= 1'b0;
         end else begin
-          row_x[index] <= taps[select];
+          row_x[index] <= one_select | taps[select];
         end
       end
     end
@@ -240,7 +271,7 @@
     if (!rst_n) begin
       rdata <= 32'd0;
     end else if (row_space) begin
-      rdata <= {26'd0, row_pending[6 * reg_addr[5:0] +: 6]};
+      rdata <= {25'd0, row_one_pending[reg_addr[5:0]], row_pending[6 * reg_addr[5:0] +: 6]};
     end else if (col_space) begin
       rdata <= {27'd0, col_pending[5 * reg_addr[4:0] +: 5]};
     end else begin
