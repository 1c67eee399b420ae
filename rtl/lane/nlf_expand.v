module nlf_expand (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // window records
  input  wire         win_valid,
  output wire         win_ready,
  input  wire [11:0]  win_total,
  input  wire [179:0] win_ends,
  input  wire [31:0]  win_index,
  input  wire [15:0]  win_parent_valid,

  // beats to the intersect
  output wire         beat_valid,
  input  wire         beat_taken,
  output wire [31:0]  beat_parent,
  output wire [7:0]   beat_parent_bit,
  output wire [7:0]   beat_keep,
  output wire [7:0]   beat_window_end,
  output wire [7:1]   beat_first,
  output wire [31:0]  beat_first_index,
  output wire [31:0]  beat_second_index,
  output wire         beat_skip,
  output wire [3:0]   beat_children,
  output wire [1:0]   beat_ends
);

  localparam SLOTS = 8;
  localparam BOUNDS = 15;

  // parent count from the ended flags of one slot, which form a thermometer code
  // because the parent ends never decrease
  function [3:0] parent_number;
    input [14:0] ended;
    begin
      parent_number[3] = ended[7];
      parent_number[2] = ended[11] | (ended[3] & ~ended[7]);
      parent_number[1] = ended[13] | (ended[9] & ~ended[11]) | (ended[5] & ~ended[7]) | (ended[1] & ~ended[3]);
      parent_number[0] = ended[14] | (ended[12] & ~ended[13]) | (ended[10] & ~ended[11]) | (ended[8] & ~ended[9])
                       | (ended[6] & ~ended[7]) | (ended[4] & ~ended[5]) | (ended[2] & ~ended[3]) | (ended[0] & ~ended[1]);
    end
  endfunction

  function [3:0] ones;
    input [7:0] bits;
    integer i;
    begin
      ones = 4'd0;
      for (i = 0; i < SLOTS; i = i + 1) begin
        ones = ones + {3'd0, bits[i]};
      end
    end
  endfunction

  // active window is being allocated, waiting window follows it
  reg          active_valid;
  reg  [11:0]  active_position;
  reg  [11:0]  active_remaining;
  reg  [179:0] active_ends;
  reg  [31:0]  active_index;
  reg  [15:0]  active_parent_valid;
  reg          active_empty;

  reg          waiting_valid;
  reg  [11:0]  waiting_excess;  // slots minus 8, negative when the window fits in a beat
  reg  [179:0] waiting_ends;
  reg  [31:0]  waiting_index;
  reg  [15:0]  waiting_parent_valid;
  reg          waiting_empty;

  reg          record_copied;
  reg          compare_valid;
  reg          encode_valid;

  // stage handshake
  wire encode_hold = encode_valid & ~beat_taken;
  wire compare_hold = compare_valid & encode_hold;
  wire step = active_valid & ~compare_hold;

  // next window, which is the record itself while none waits, so that a record completed in the
  // cycle the active window closes still fills the rest of that beat
  wire         record_empty = win_total == 12'd0;
  wire [11:0]  record_slots = {win_total[11:1], win_total[0] | record_empty};
  wire [11:0]  record_excess = record_slots - 12'd8;
  wire         record_valid = win_valid & ~record_copied;
  wire         next_valid = waiting_valid | record_valid;
  wire [11:0]  next_excess = waiting_valid ? waiting_excess : record_excess;
  wire [179:0] next_ends = waiting_valid ? waiting_ends : win_ends;
  wire [31:0]  next_index = waiting_valid ? waiting_index : win_index;
  wire [15:0]  next_parent_valid = waiting_valid ? waiting_parent_valid : win_parent_valid;
  wire         next_empty = waiting_valid ? waiting_empty : record_empty;

  // allocation loop
  wire        active_closes = active_remaining <= 12'd8;
  wire [12:0] next_left = {next_excess[11], next_excess} + {9'd0, active_remaining[3:0]};
  wire        next_closes = next_left[12] | (next_left == 13'd0);
  wire        second_used = active_closes & next_valid & ~active_remaining[3];
  wire        second_closes = second_used & next_closes;
  wire [3:0]  first_count = active_closes ? active_remaining[3:0] : 4'd8;
  wire [3:0]  used_count = second_closes ? {~next_left[3], next_left[2:0]} : (second_used ? 4'd8 : first_count);

  // record routing
  // a record held back by a beat that closes both windows is copied into the active window in that
  // cycle and taken a cycle later. the reader keeps it unchanged while win_ready is low, so win_ready
  // can stay independent of beat_taken.
  wire        record_take = win_valid & ~waiting_valid;
  wire        record_new = record_valid & ~waiting_valid;
  wire        active_done = step & active_closes;
  wire        waiting_continues = waiting_valid & ~next_closes;
  wire        next_moves = active_done & next_valid & ~next_closes;
  wire        record_copy = active_done & waiting_valid & second_closes & win_valid;
  wire        record_to_active = (record_new & ~active_valid) | record_copy;
  wire        record_to_waiting = record_new & active_valid & ~active_done;
  wire        active_load = record_to_active | next_moves;

  assign win_ready = ~waiting_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      active_valid <= 1'b0;
      waiting_valid <= 1'b0;
      record_copied <= 1'b0;
      active_position <= 12'd0;
      active_remaining <= 12'd0;
    end else begin
      active_valid <= (active_valid & ~active_done) | active_load;
      waiting_valid <= (waiting_valid & ~active_done) | record_to_waiting;
      record_copied <= record_copy;
      if (record_to_active) begin
        active_position <= 12'd0;
        active_remaining <= record_slots;
      end else if (next_moves) begin
        active_position <= {8'd0, 4'd8 - active_remaining[3:0]};
        active_remaining <= next_left[11:0];
      end else if (step) begin
        active_position <= active_position + 12'd8;
        active_remaining <= active_remaining - 12'd8;
      end
    end
  end

  wire active_clk;
  wire waiting_clk;

  nlf_clock_gate u_active_gate (
    .clk(clk),
    .enable(active_load),
    .test_enable(scan_en),
    .gated_clk(active_clk)
  );

  nlf_clock_gate u_waiting_gate (
    .clk(clk),
    .enable(record_to_waiting),
    .test_enable(scan_en),
    .gated_clk(waiting_clk)
  );

  always @(posedge active_clk) begin
    active_ends <= waiting_continues ? waiting_ends : win_ends;
    active_index <= waiting_continues ? waiting_index : win_index;
    active_parent_valid <= waiting_continues ? waiting_parent_valid : win_parent_valid;
    active_empty <= waiting_continues ? waiting_empty : record_empty;
  end

  always @(posedge waiting_clk) begin
    waiting_excess <= record_excess;
    waiting_ends <= win_ends;
    waiting_index <= win_index;
    waiting_parent_valid <= win_parent_valid;
    waiting_empty <= record_empty;
  end

  // slot masks of the beat
  wire [7:0] first_mask;
  wire [7:0] used_mask;

  genvar slot;
  genvar bound;

  generate
    for (slot = 1; slot < SLOTS; slot = slot + 1) begin : g_mask
      localparam [3:0] SLOT = slot;
      assign first_mask[slot] = first_count > SLOT;
      assign used_mask[slot] = used_count > SLOT;
    end
  endgenerate

  // slot 0 always holds the active window
  assign first_mask[0] = 1'b1;
  assign used_mask[0] = 1'b1;

  wire [7:0] first_last = first_mask & ~{1'b0, first_mask[7:1]};
  wire [7:0] used_last = used_mask & ~{1'b0, used_mask[7:1]};
  wire [7:0] keep = (first_mask & {SLOTS{~active_empty}}) | (used_mask & ~first_mask & {SLOTS{~next_empty}});
  wire [7:0] window_end = (first_last & {SLOTS{active_closes}}) | (used_last & {SLOTS{second_closes}});
  wire [1:0] ends = {1'b0, active_closes} + {1'b0, second_closes};

  // subtract and compare: parent i has ended at a slot when its end is at or before the slot's child
  wire [119:0] ended;

  generate
    for (bound = 0; bound < BOUNDS; bound = bound + 1) begin : g_bound
      wire [12:0] distance = {1'b0, active_ends[12*bound +: 12]} - {1'b0, active_position};
      wire        distance_near = distance[12:3] == 10'd0;
      wire        next_near = next_ends[12*bound+3 +: 9] == 9'd0;
      wire [3:0]  next_shift = {1'b0, next_ends[12*bound +: 3]} + first_count;
      for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_slot
        localparam [3:0] SLOT = slot;
        wire first_ended = distance[12] | (distance_near & ({1'b0, distance[2:0]} <= SLOT));
        wire second_ended = next_near & (next_shift <= SLOT);
        assign ended[BOUNDS*slot+bound] = first_mask[slot] ? first_ended : second_ended;
      end
    end
  endgenerate

  // compare stage
  reg  [119:0] compare_ended;
  reg  [7:1]   compare_first;
  reg  [7:0]   compare_keep;
  reg  [7:0]   compare_window_end;
  reg  [31:0]  compare_first_index;
  reg  [31:0]  compare_second_index;
  reg  [15:0]  compare_first_parent_valid;
  reg  [15:0]  compare_second_parent_valid;
  reg          compare_skip;
  reg  [1:0]   compare_ends;

  wire compare_clk;

  nlf_clock_gate u_compare_gate (
    .clk(clk),
    .enable(step),
    .test_enable(scan_en),
    .gated_clk(compare_clk)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else if (!compare_hold) begin
      compare_valid <= active_valid;
    end
  end

  always @(posedge compare_clk) begin
    compare_ended <= ended;
    compare_first <= first_mask[7:1];
    compare_keep <= keep;
    compare_window_end <= window_end;
    compare_first_index <= active_index;
    compare_second_index <= next_index;
    compare_first_parent_valid <= active_parent_valid;
    compare_second_parent_valid <= next_parent_valid;
    compare_skip <= active_empty;
    compare_ends <= ends;
  end

  // encode: parent number and parent bit of every slot
  wire [7:0]  compare_first_mask = {compare_first, 1'b1};
  wire [31:0] parent;
  wire [7:0]  parent_bit;

  generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_encode
      wire [15:0] parent_valid = compare_first_mask[slot] ? compare_first_parent_valid : compare_second_parent_valid;
      assign parent[4*slot +: 4] = parent_number(compare_ended[BOUNDS*slot +: BOUNDS]);
      assign parent_bit[slot] = compare_keep[slot] & parent_valid[parent[4*slot +: 4]];
    end
  endgenerate

  // encode stage
  reg  [31:0] encode_parent;
  reg  [7:0]  encode_parent_bit;
  reg  [7:0]  encode_keep;
  reg  [7:0]  encode_window_end;
  reg  [7:1]  encode_first;
  reg  [31:0] encode_first_index;
  reg  [31:0] encode_second_index;
  reg         encode_skip;
  reg  [3:0]  encode_children;
  reg  [1:0]  encode_ends;

  wire encode_clk;

  nlf_clock_gate u_encode_gate (
    .clk(clk),
    .enable(compare_valid & ~encode_hold),
    .test_enable(scan_en),
    .gated_clk(encode_clk)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      encode_valid <= 1'b0;
    end else if (!encode_hold) begin
      encode_valid <= compare_valid;
    end
  end

  always @(posedge encode_clk) begin
    encode_parent <= parent;
    encode_parent_bit <= parent_bit;
    encode_keep <= compare_keep;
    encode_window_end <= compare_window_end;
    encode_first <= compare_first;
    encode_first_index <= compare_first_index;
    encode_second_index <= compare_second_index;
    encode_skip <= compare_skip;
    encode_children <= ones(compare_keep);
    encode_ends <= compare_ends;
  end

  assign beat_valid = encode_valid;
  assign beat_parent = encode_parent;
  assign beat_parent_bit = encode_parent_bit;
  assign beat_keep = encode_keep;
  assign beat_window_end = encode_window_end;
  assign beat_first = encode_first;
  assign beat_first_index = encode_first_index;
  assign beat_second_index = encode_second_index;
  assign beat_skip = encode_skip;
  assign beat_children = encode_children;
  assign beat_ends = encode_ends;

endmodule
