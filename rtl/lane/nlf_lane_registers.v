module nlf_lane_registers (
  input  wire        clk,
  input  wire        rst_n,

  // core side of the ring node
  input  wire        reg_valid,
  input  wire        reg_write,
  input  wire [7:0]  reg_address,
  input  wire [15:0] reg_write_data,
  output wire        reg_done,
  output reg  [15:0] reg_read_data,
  output reg         reg_error,

  // lane state
  input  wire [1:0]  lane_id,
  input  wire        busy,
  input  wire [7:0]  waiting,
  input  wire [1:0]  win_finished,
  input  wire        err_valid,
  input  wire        out_valid,
  input  wire        out_ready,
  input  wire [7:0]  out_keep
);

  localparam LANE_ID = 8'h00;
  localparam LANE_STATUS = 8'h01;
  localparam LANE_WINDOWS = 8'h02;
  localparam LANE_CHILDREN_LO = 8'h03;
  localparam LANE_CHILDREN_HI = 8'h04;
  localparam LANE_ERRORS = 8'h05;
  localparam LANE_SCRATCH = 8'h06;
  // LANE_ID bits 7:4: the lane's revision, 1 from release 2.1 (LANE_ERRORS cleared by a write), 0 before
  localparam REVISION = 4'd1;

  reg  [15:0] windows;
  reg  [31:0] children;
  // bits 31:16 of the count, taken by each read of LANE_CHILDREN_LO and returned by LANE_CHILDREN_HI
  reg  [15:0] children_hold;
  reg  [15:0] errors;
  reg  [15:0] scratch;
  reg  [3:0]  accepted;

  // kept slots of each beat that leaves, added a cycle later
  wire [3:0] kept = {3'd0, out_keep[0]} + {3'd0, out_keep[1]} + {3'd0, out_keep[2]} + {3'd0, out_keep[3]}
                  + {3'd0, out_keep[4]} + {3'd0, out_keep[5]} + {3'd0, out_keep[6]} + {3'd0, out_keep[7]};

  wire scratch_write = reg_valid && reg_write && reg_address == LANE_SCRATCH;
  wire children_lo_read = reg_valid && !reg_write && reg_address == LANE_CHILDREN_LO;
  // a write to LANE_ERRORS with bit 0 set clears the count; an error in the same cycle counts after it
  wire errors_clear = reg_valid && reg_write && reg_address == LANE_ERRORS && reg_write_data[0];

  always @(posedge clk) begin
    if (!rst_n) begin
      windows <= 16'd0;
      children <= 32'd0;
      children_hold <= 16'd0;
      errors <= 16'd0;
      scratch <= 16'd0;
      accepted <= 4'd0;
    end else begin
      accepted <= (out_valid && out_ready) ? kept : 4'd0;
      children <= children + {28'd0, accepted};
      if (children_lo_read) begin
        children_hold <= children[31:16];
      end
      windows <= windows + {14'd0, win_finished};
      if (errors_clear) begin
        errors <= {15'd0, err_valid};
      end else if (err_valid && errors != 16'hFFFF) begin
        errors <= errors + 16'd1;
      end
      if (scratch_write) begin
        scratch <= reg_write_data;
      end
    end
  end

  // every access is answered in the cycle it arrives
  assign reg_done = reg_valid;

  always @(*) begin
    reg_error = 1'b0;
    case (reg_address)
      LANE_ID: reg_read_data = {8'h4C, REVISION, 2'd0, lane_id};
      LANE_STATUS: reg_read_data = {waiting, 7'd0, busy};
      LANE_WINDOWS: reg_read_data = windows;
      LANE_CHILDREN_LO: reg_read_data = children[15:0];
      LANE_CHILDREN_HI: reg_read_data = children_hold;
      LANE_ERRORS: reg_read_data = errors;
      LANE_SCRATCH: reg_read_data = scratch;
      default: begin
        reg_read_data = 16'd0;
        reg_error = 1'b1;
      end
    endcase
    if (reg_write) begin
      reg_read_data = reg_write_data;
      reg_error = reg_address != LANE_SCRATCH && reg_address != LANE_ERRORS;
    end
  end

endmodule
