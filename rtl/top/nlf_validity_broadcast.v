module nlf_validity_broadcast (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         push,
  input  wire         push_kind,
  input  wire [5:0]   push_sequence,
  input  wire [511:0] push_data,
  output wire         ready,
  output wire         busy,

  // reach of the windows dealt so far, as {beat, bit}
  input  wire [14:0]  parent_position,
  input  wire [14:0]  child_position,
  input  wire         chunk_done,
  input  wire         split_busy,

  input  wire [5:0]   oldest_parent_beat,
  input  wire [5:0]   oldest_child_beat,

  output reg  [3:0]   dist_vld_valid,
  output reg  [3:0]   dist_vld_kind,
  output reg  [3:0]   dist_vld_first,
  output reg  [255:0] dist_vld_data,
  input  wire [3:0]   dist_vld_credit
);

  // A beat goes out only while it is less than 32 ahead of the oldest beat still needed, so it
  // never lands in a tile slot that an unfinished window reads. Distances of 48 and more are
  // beats behind the oldest.
  function in_reach;
    input       kind;
    input [5:0] sequence_number;
    input [5:0] oldest_parent;
    input [5:0] oldest_child;
    reg   [5:0] ahead;
    begin
      ahead = sequence_number - (kind ? oldest_child : oldest_parent);
      in_reach = ahead < 6'd32 || ahead >= 6'd48;
    end
  endfunction

  // Rows of a beat that hold a parent or child below the position. A beat that the position has
  // not reached yet keeps the rows it has. While a window is split the carry can run any number of
  // beats ahead, which the six-bit compare cannot tell, so every row is taken as needed.
  function [3:0] rows_reached;
    input [14:0] position;
    input [5:0]  sequence_number;
    input [3:0]  rows;
    input        all_rows;
    reg   [5:0]  ahead;
    reg   [3:0]  count;
    begin
      ahead = position[14:9] - sequence_number;
      count = {1'b0, position[8:6]} + {3'd0, position[5:0] != 6'd0};
      if (all_rows || (ahead != 6'd0 && ahead < 6'd32)) begin
        rows_reached = 4'd8;
      end else if (ahead == 6'd0 && count > rows) begin
        rows_reached = count;
      end else begin
        rows_reached = rows;
      end
    end
  endfunction

  // credits, every lane in lockstep
  reg [3:0] credits [0:3];
  reg [3:0] has_credit;
  reg [3:0] full_credit;
  integer lane;

  always @* begin
    for (lane = 0; lane < 4; lane = lane + 1) begin
      has_credit[lane] = credits[lane] != 4'd0 || dist_vld_credit[lane];
      full_credit[lane] = credits[lane] == 4'd8;
    end
  end

  // two beats of each kind
  wire [1:0]   room;
  wire [1:0]   empty;
  wire [1:0]   head_ready;
  wire [1:0]   head_waiting;
  wire [1:0]   head_first;
  wire [127:0] head_row;

  wire push_reach = in_reach(push_kind, push_sequence, oldest_parent_beat, oldest_child_beat);
  wire bypass_ready = push && empty[push_kind] && push_reach;
  wire take_push = !head_ready[0] && !head_ready[1];

  // parent rows go ahead of child rows, and row 0 of a beat pushed into its empty buffer goes out
  // at once when neither buffer has a row ready
  wire send = (&has_credit) && (head_ready[0] || head_ready[1] || bypass_ready);
  wire send_kind = take_push ? push_kind : !head_ready[0];

  assign ready = room[push_kind];
  assign busy = (|(~empty & ~head_waiting)) || !(&full_credit);

  genvar kind;
  generate
    for (kind = 0; kind < 2; kind = kind + 1) begin : g_kind
      localparam [0:0] KIND = kind;

      wire [14:0] position = KIND ? child_position : parent_position;
      wire        all_rows = KIND && split_busy;
      wire        load = push && (push_kind == KIND);

      reg         write_pointer;
      reg         read_pointer;
      reg [1:0]   count;
      reg [2:0]   row;
      reg [5:0]   sequence0;
      reg [5:0]   sequence1;
      reg [511:0] data0;
      reg [511:0] data1;
      reg [3:0]   limit0;
      reg [3:0]   limit1;
      reg         final0;
      reg         final1;
      reg         reach0;
      reg         reach1;

      wire [511:0] data_head = read_pointer ? data1 : data0;
      wire [3:0]   limit_head = read_pointer ? limit1 : limit0;
      wire         final_head = read_pointer ? final1 : final0;
      wire         reach = read_pointer ? reach1 : reach0;

      wire from_head = (&has_credit) && head_ready[kind] && (KIND == 1'b0 || !head_ready[0]);
      wire bypassed = send && take_push && (push_kind == KIND);
      wire last_row = (row == 3'd7) || (final_head && ({1'b0, row} + 4'd1 == limit_head));

      // A beat whose chunk is done leaves once its needed rows are out. The last of them may have
      // gone before the chunk was known to be done, and the beat is then dropped without a row.
      wire drop = (count != 2'd0) && final_head && ({1'b0, row} == limit_head);
      wire pop = (from_head && last_row) || drop;

      assign room[kind] = count != 2'd2;
      assign empty[kind] = count == 2'd0;
      assign head_ready[kind] = (count != 2'd0) && ({1'b0, row} < limit_head) && ((row != 3'd0) || reach);
      assign head_waiting[kind] = (count == 2'd1) && ({1'b0, row} == limit_head);
      assign head_first[kind] = row == 3'd0;
      assign head_row[64*kind +: 64] = data_head[64*row +: 64];

      always @(posedge clk) begin
        if (!rst_n) begin
          write_pointer <= 1'b0;
          read_pointer <= 1'b0;
          count <= 2'd0;
          row <= 3'd0;
        end else begin
          write_pointer <= write_pointer ^ load;
          read_pointer <= read_pointer ^ pop;
          count <= count + {1'b0, load} - {1'b0, pop};
          row <= pop ? 3'd0 : row + {2'd0, from_head || bypassed};
        end
      end

      // rows needed so far, until the chunk is done
      always @(posedge clk) begin
        if (!rst_n) begin
          final0 <= 1'b1;
          final1 <= 1'b1;
        end else begin
          if (load && !write_pointer) begin
            limit0 <= rows_reached(position, push_sequence, 4'd1, all_rows);
            final0 <= chunk_done;
          end else if (!final0) begin
            limit0 <= rows_reached(position, sequence0, limit0, all_rows);
            final0 <= chunk_done;
          end
          if (load && write_pointer) begin
            limit1 <= rows_reached(position, push_sequence, 4'd1, all_rows);
            final1 <= chunk_done;
          end else if (!final1) begin
            limit1 <= rows_reached(position, sequence1, limit1, all_rows);
            final1 <= chunk_done;
          end
        end
      end

      // The reach of each beat is registered to keep the compare off the send path. A beat only
      // comes into reach as the oldest need moves on, so a value a cycle old holds row 0 back at
      // most one cycle and never lets it out early.
      wire reach_stored0 = in_reach(KIND, sequence0, oldest_parent_beat, oldest_child_beat);
      wire reach_stored1 = in_reach(KIND, sequence1, oldest_parent_beat, oldest_child_beat);

      always @(posedge clk) begin
        reach0 <= (load && !write_pointer) ? push_reach : reach_stored0;
        reach1 <= (load && write_pointer) ? push_reach : reach_stored1;
      end

      wire entry0_clk;
      wire entry1_clk;

      nlf_clock_gate u_entry0_gate (
        .clk(clk),
        .enable(load && !write_pointer),
        .test_enable(scan_en),
        .gated_clk(entry0_clk)
      );

      nlf_clock_gate u_entry1_gate (
        .clk(clk),
        .enable(load && write_pointer),
        .test_enable(scan_en),
        .gated_clk(entry1_clk)
      );

      always @(posedge entry0_clk) begin
        sequence0 <= push_sequence;
        data0 <= push_data;
      end

      always @(posedge entry1_clk) begin
        sequence1 <= push_sequence;
        data1 <= push_data;
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      dist_vld_valid <= 4'd0;
      for (lane = 0; lane < 4; lane = lane + 1) begin
        credits[lane] <= 4'd8;
      end
    end else begin
      dist_vld_valid <= {4{send}};
      for (lane = 0; lane < 4; lane = lane + 1) begin
        credits[lane] <= credits[lane] - {3'd0, send} + {3'd0, dist_vld_credit[lane]};
      end
    end
  end

  // one row register beside each lane
  wire [63:0] row_data = take_push ? push_data[63:0] : head_ready[0] ? head_row[63:0] : head_row[127:64];
  wire        row_first = take_push || (head_ready[0] ? head_first[0] : head_first[1]);

  // A plain load enable rather than a clock gate, so the credit pulses from the lanes can be
  // used in the cycle they arrive without meeting the gate's early enable time.
  always @(posedge clk) begin
    if (send) begin
      dist_vld_kind <= {4{send_kind}};
      dist_vld_first <= {4{row_first}};
      dist_vld_data <= {4{row_data}};
    end
  end

endmodule
