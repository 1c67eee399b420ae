--- a/rtl/lane/nlf_lane_registers.v
+++ b/rtl/lane/nlf_lane_registers.v
@@ -29,6 +29,8 @@
   localparam LANE_CHILDREN_HI = 8'h04;
   localparam LANE_ERRORS = 8'h05;
   localparam LANE_SCRATCH = 8'h06;
+  // metal revision in LANE_ID bits 7:4: 1 from ECO 2 (release 2.1), 0 before
+  localparam METAL_REVISION = 4'd1;
 
   reg  [15:0] windows;
   reg  [31:0] children;
@@ -44,6 +46,8 @@
 
   wire scratch_write = reg_valid && reg_write && reg_address == LANE_SCRATCH;
   wire children_lo_read = reg_valid && !reg_write && reg_address == LANE_CHILDREN_LO;
+  // a write to LANE_ERRORS with bit 0 set clears the count; an error in the same cycle counts after it
+  wire errors_clear = reg_valid && reg_write && reg_address == LANE_ERRORS && reg_write_data[0];
 
   always @(posedge clk) begin
     if (!rst_n) begin
@@ -60,7 +64,9 @@
         children_hold <= children[31:16];
       end
       windows <= windows + {14'd0, win_finished};
-      if (err_valid && errors != 16'hFFFF) begin
+      if (errors_clear) begin
+        errors <= {15'd0, err_valid};
+      end else if (err_valid && errors != 16'hFFFF) begin
         errors <= errors + 16'd1;
       end
       if (scratch_write) begin
@@ -75,7 +81,7 @@
   always @(*) begin
     reg_error = 1'b0;
     case (reg_address)
-      LANE_ID: reg_read_data = {8'h4C, 6'd0, lane_id};
+      LANE_ID: reg_read_data = {8'h4C, METAL_REVISION, 2'd0, lane_id};
       LANE_STATUS: reg_read_data = {waiting, 7'd0, busy};
       LANE_WINDOWS: reg_read_data = windows;
       LANE_CHILDREN_LO: reg_read_data = children[15:0];
@@ -89,7 +95,7 @@
     endcase
     if (reg_write) begin
       reg_read_data = reg_write_data;
-      reg_error = reg_address != LANE_SCRATCH;
+      reg_error = reg_address != LANE_SCRATCH && reg_address != LANE_ERRORS;
     end
   end
 
