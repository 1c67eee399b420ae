--- a/rtl/lane/nlf_lane_registers.v
+++ b/rtl/lane/nlf_lane_registers.v
@@ -32,6 +32,8 @@
 
   reg  [15:0] windows;
   reg  [31:0] children;
+  // bits 31:16 of the count, taken by each read of LANE_CHILDREN_LO and returned by LANE_CHILDREN_HI
+  reg  [15:0] children_hold;
   reg  [15:0] errors;
   reg  [15:0] scratch;
   reg  [3:0]  accepted;
@@ -41,17 +43,22 @@
                   + {3'd0, out_keep[4]} + {3'd0, out_keep[5]} + {3'd0, out_keep[6]} + {3'd0, out_keep[7]};
 
   wire scratch_write = reg_valid && reg_write && reg_address == LANE_SCRATCH;
+  wire children_lo_read = reg_valid && !reg_write && reg_address == LANE_CHILDREN_LO;
 
   always @(posedge clk) begin
     if (!rst_n) begin
       windows <= 16'd0;
       children <= 32'd0;
+      children_hold <= 16'd0;
       errors <= 16'd0;
       scratch <= 16'd0;
       accepted <= 4'd0;
     end else begin
       accepted <= (out_valid && out_ready) ? kept : 4'd0;
       children <= children + {28'd0, accepted};
+      if (children_lo_read) begin
+        children_hold <= children[31:16];
+      end
       if (win_finished) begin
         windows <= windows + 16'd1;
       end
@@ -74,7 +81,7 @@
       LANE_STATUS: reg_read_data = {waiting, 7'd0, busy};
       LANE_WINDOWS: reg_read_data = windows;
       LANE_CHILDREN_LO: reg_read_data = children[15:0];
-      LANE_CHILDREN_HI: reg_read_data = children[31:16];
+      LANE_CHILDREN_HI: reg_read_data = children_hold;
       LANE_ERRORS: reg_read_data = errors;
       LANE_SCRATCH: reg_read_data = scratch;
       default: begin
