module nlf_offset_prepare (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // staging FIFO head
  input  wire         head_valid,
  output wire         head_take,
  input  wire [511:0] head_data,
  input  wire         head_last,
  input  wire [7:0]   head_user,

  // prepared beat
  output wire         busy,

  output reg          beat_valid,
  input  wire         beat_take,
  output reg  [511:0] beat_data,
  output reg          beat_last,
  output reg  [7:0]   beat_user,
  output reg  [23:0]  beat_maximum,
  output reg  [23:0]  beat_first,
  output reg  [24:0]  beat_first_split,
  output reg          beat_edge_decrease,
  output reg          beat_beyond
);

  // raw signed offset above an unsigned 24-bit length
  function above;
    input [31:0] value;
    input [23:0] length;
    begin
      above = !value[31] && (value[30:0] > {7'd0, length});
    end
  endfunction

  function [23:0] clamp;
    input [31:0] value;
    input [23:0] length;
    begin
      if (value[31]) begin
        clamp = 24'd0;
      end else if (above(value, length)) begin
        clamp = length;
      end else begin
        clamp = value[23:0];
      end
    end
  endfunction

  function [23:0] larger;
    input [23:0] a;
    input [23:0] b;
    begin
      larger = (a < b) ? b : a;
    end
  endfunction

  // Offsets are clamped before the maximum, which equals clamping the maximum and keeps most
  // of the tree to 24-bit unsigned compares. The length is caught as a descriptor enters the
  // first stage, ahead of every offset beat of its chunk.
  reg [23:0] length;

  always @(posedge clk) begin
    if (head_take && head_user[1:0] == 2'd0) begin
      length <= head_data[23:0];
    end
  end

  // first stage: clamped offsets, maxima of pairs
  reg         early_valid;
  reg [511:0] early_data;
  reg         early_last;
  reg [7:0]   early_user;
  reg [191:0] early_pair;
  reg [23:0]  early_first;

  wire early_move = early_valid && (!beat_valid || beat_take);
  assign head_take = head_valid && (!early_valid || early_move);
  assign busy = early_valid || beat_valid;

  reg [31:0]  head_offset [0:15];
  reg [191:0] head_pair;
  integer slot;

  // Unused offsets of a last beat take the lowest value. A pair's compare of raw offsets runs
  // beside the two clamps, which give the same order.
  always @* begin
    for (slot = 0; slot < 16; slot = slot + 1) begin
      if (slot == 0 || !head_user[2] || slot < head_user[7:3]) begin
        head_offset[slot] = head_data[32*slot +: 32];
      end else begin
        head_offset[slot] = 32'h8000_0000;
      end
    end
    for (slot = 0; slot < 8; slot = slot + 1) begin
      if ($signed(head_offset[2*slot]) < $signed(head_offset[2*slot+1])) begin
        head_pair[24*slot +: 24] = clamp(head_offset[2*slot+1], length);
      end else begin
        head_pair[24*slot +: 24] = clamp(head_offset[2*slot], length);
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      early_valid <= 1'b0;
    end else if (head_take) begin
      early_valid <= 1'b1;
    end else if (early_move) begin
      early_valid <= 1'b0;
    end
  end

  wire early_clk;

  nlf_clock_gate u_early_gate (
    .clk(clk),
    .enable(head_take),
    .test_enable(scan_en),
    .gated_clk(early_clk)
  );

  always @(posedge early_clk) begin
    early_data <= head_data;
    early_last <= head_last;
    early_user <= head_user;
    early_pair <= head_pair;
    early_first <= clamp(head_data[31:0], length);
  end

  // second stage: beat maximum and edge checks
  reg [31:0] previous_last;

  always @(posedge clk) begin
    if (early_move && early_user[1:0] == 2'd1) begin
      previous_last <= early_data[511:480];
    end
  end

  wire [23:0] early_quad0 = larger(early_pair[23:0], early_pair[47:24]);
  wire [23:0] early_quad1 = larger(early_pair[71:48], early_pair[95:72]);
  wire [23:0] early_quad2 = larger(early_pair[119:96], early_pair[143:120]);
  wire [23:0] early_quad3 = larger(early_pair[167:144], early_pair[191:168]);
  wire [23:0] early_maximum = larger(larger(early_quad0, early_quad1), larger(early_quad2, early_quad3));
  // the final offset of a last beat: count 0 reads as 1 and 17 to 31 as 16
  wire [4:0]  early_user_count = early_user[7:3];
  wire [3:0]  early_count = !early_user[2] || early_user_count[4] ? 4'd15 :
                            early_user_count[3:0] == 4'd0 ? 4'd0 : early_user_count[3:0] - 4'd1;
  wire [31:0] early_final = early_data[32*early_count +: 32];

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (early_move) begin
      beat_valid <= 1'b1;
    end else if (beat_take) begin
      beat_valid <= 1'b0;
    end
  end

  wire beat_clk;

  nlf_clock_gate u_beat_gate (
    .clk(clk),
    .enable(early_move),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always @(posedge beat_clk) begin
    beat_data <= early_data;
    beat_last <= early_last;
    beat_user <= early_user;
    beat_maximum <= early_maximum;
    beat_first <= early_first;
    beat_first_split <= {1'b0, early_first} + 25'd2048;
    beat_edge_decrease <= $signed(early_data[31:0]) < $signed(previous_last);
    beat_beyond <= above(early_final, length);
  end

endmodule
