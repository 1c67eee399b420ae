module nlf_window_reader (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // processed window rows, whose top byte is never used
  input  wire         row_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [127:0] row_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire         row_take,

  // child range to the streamer
  output wire         range_push,
  output wire [14:0]  range_address,
  output wire [11:0]  range_total,
  input  wire         range_room,

  // window fields to the progress tracker
  output wire         track_push,
  output wire [7:0]   track_tag,
  output wire [5:0]   track_parent_beat,
  output wire [5:0]   track_child_beat,
  input  wire         track_room,

  // window records
  output wire         win_valid,
  input  wire         win_ready,
  output wire [11:0]  win_total,
  output wire [191:0] win_ends,
  output wire [31:0]  win_index,
  output wire [15:0]  win_parent_valid
);

  // rows filled into the record: header, ends 0 to 9, ends 10 to 14 with the parent bits. While a
  // complete record waits to be taken, the next window's header row is taken into a header
  // register of its own, so that the next record's first row of ends can follow in the cycle the
  // record is taken.
  reg  [1:0]   filled;
  reg  [31:0]  record_index;
  reg  [11:0]  record_total;
  reg  [119:0] record_low;
  reg  [59:0]  record_high;
  reg  [15:0]  record_parent_valid;
  reg          header_pending;
  reg  [31:0]  pending_index;
  reg  [11:0]  pending_total;

  wire taken = win_valid && win_ready;
  wire holding = filled == 2'd3;
  wire header_room = range_room && track_room;
  // a header row goes into the record when it is empty or taken with no header pending, and into
  // the header register while the record waits
  wire header_to_record = (filled == 2'd0) || (holding && taken && !header_pending);
  wire header_to_pending = holding && !taken && !header_pending;
  wire header_next = header_to_record || header_to_pending;
  wire low_next = (filled == 2'd1) || (holding && taken && header_pending);
  wire accept = (header_next && header_room) || low_next || (filled == 2'd2);

  assign row_take = row_valid && accept;
  assign win_valid = holding;

  wire header_take = row_take && header_next;
  wire low_take = row_take && low_next;

  always @(posedge clk) begin
    if (!rst_n) begin
      filled <= 2'd0;
      header_pending <= 1'b0;
    end else begin
      if (taken) begin
        filled <= header_pending ? (low_take ? 2'd2 : 2'd1) : (header_take ? 2'd1 : 2'd0);
      end else if (row_take && !header_to_pending) begin
        filled <= filled + 2'd1;
      end
      header_pending <= (header_pending && !taken) || (header_take && header_to_pending);
    end
  end

  always @(posedge clk) begin
    if (header_take && header_to_record) begin
      record_index <= row_data[31:0];
      record_total <= row_data[72:61];
    end else if (taken && header_pending) begin
      record_index <= pending_index;
      record_total <= pending_total;
    end
  end

  always @(posedge clk) begin
    if (header_take && header_to_pending) begin
      pending_index <= row_data[31:0];
      pending_total <= row_data[72:61];
    end
  end

  wire low_clk;
  wire high_clk;

  nlf_clock_gate u_low_gate (
    .clk(clk),
    .enable(low_take),
    .test_enable(scan_en),
    .gated_clk(low_clk)
  );

  nlf_clock_gate u_high_gate (
    .clk(clk),
    .enable(row_take && filled == 2'd2),
    .test_enable(scan_en),
    .gated_clk(high_clk)
  );

  always @(posedge low_clk) begin
    record_low <= row_data[119:0];
  end

  always @(posedge high_clk) begin
    record_high <= row_data[59:0];
    record_parent_valid <= row_data[75:60];
  end

  assign range_push = header_take;
  assign range_address = {row_data[43:38], row_data[52:44]};
  assign range_total = row_data[72:61];

  assign track_push = header_take;
  assign track_tag = row_data[60:53];
  assign track_parent_beat = row_data[37:32];
  assign track_child_beat = row_data[43:38];

  assign win_total = record_total;
  assign win_ends = {record_total, record_high, record_low};
  assign win_index = record_index;
  assign win_parent_valid = record_parent_valid;

endmodule
