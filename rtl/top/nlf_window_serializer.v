module nlf_window_serializer (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         load,
  input  wire [127:0] load_header,
  input  wire [511:0] load_offsets,
  output wire         ready,
  output wire         busy,

  output reg          dist_win_valid,
  output reg  [127:0] dist_win_data,
  input  wire         dist_win_credit
);

  reg [2:0]   credits;
  reg [2:0]   rows_left;
  reg [511:0] offsets;
  reg         header_pending;
  reg [127:0] header_held;

  // A window is taken while the last row of the one before goes out, and its header waits a cycle in
  // a register of its own.
  wire has_credit = credits != 3'd0;
  wire waiting = header_pending;
  wire send_header = header_pending && has_credit;
  wire send_row = (rows_left != 3'd0) && has_credit;
  wire direct_load = load && (rows_left == 3'd0);
  wire early_load = load && (rows_left != 3'd0);
  wire spend = direct_load || send_row || send_header;

  assign ready = has_credit && !waiting && (rows_left <= 3'd1);
  assign busy = (rows_left != 3'd0) || waiting || (credits != 3'd4);

  always @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'd4;
      rows_left <= 3'd0;
      header_pending <= 1'b0;
      dist_win_valid <= 1'b0;
    end else begin
      credits <= credits - {2'd0, spend} + {2'd0, dist_win_credit};
      dist_win_valid <= spend;
      if (direct_load || send_header) begin
        rows_left <= 3'd4;
      end else if (early_load) begin
        rows_left <= 3'd0;
      end else if (send_row) begin
        rows_left <= rows_left - 3'd1;
      end
      if (early_load) begin
        header_pending <= 1'b1;
      end else if (send_header) begin
        header_pending <= 1'b0;
      end
    end
  end

  // offset row r carries offsets 4r-4 to 4r-1
  wire [1:0]   row = 2'd0 - rows_left[1:0];
  wire [127:0] next_row = offsets[128*row +: 128];

  wire offsets_clk;

  nlf_clock_gate u_offsets_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(offsets_clk)
  );

  always @(posedge offsets_clk) begin
    offsets <= load_offsets;
  end

  wire held_clk;

  nlf_clock_gate u_held_gate (
    .clk(clk),
    .enable(early_load),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always @(posedge held_clk) begin
    header_held <= load_header;
  end

  wire row_clk;

  nlf_clock_gate u_row_gate (
    .clk(clk),
    .enable(spend),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  always @(posedge row_clk) begin
    if (direct_load) begin
      dist_win_data <= load_header;
    end else if (send_header) begin
      dist_win_data <= header_held;
    end else begin
      dist_win_data <= next_row;
    end
  end

endmodule
