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
  output wire [7:2]   beat_third,
  output wire [31:0]  beat_first_index,
  output wire [31:0]  beat_second_index,
  output wire [31:0]  beat_third_index,
  output wire [15:0]  beat_empties,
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

  // active window is being allocated, waiting window follows it, and the window reader's held
  // record follows the waiting window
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

  // counts of the held record for each room of 1 to 7 slots that the active and waiting windows
  // can leave in a beat: what remains of the record after the room, as its eighths (less one on a
  // borrow) and the low bits of slots less room, and whether it fits. The reader writes the
  // record's total with its header row, at least one edge before the record is complete, and
  // keeps total and record until the record is taken, so counts loaded while no record is
  // complete match the record from its first cycle.
  reg  [8:0]   held_eighths;
  reg  [8:0]   held_eighths_less;
  reg  [2:0]   held_low [1:7];
  reg  [7:1]   held_borrow;
  reg  [7:1]   held_fits;

  wire held_clk;

  nlf_clock_gate u_held_gate (
    .clk(clk),
    .enable(~win_valid),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always @(posedge held_clk) begin
    held_eighths <= record_slots[11:3];
    held_eighths_less <= record_slots[11:3] - 9'd1;
  end

  genvar room;

  generate
    for (room = 1; room < SLOTS; room = room + 1) begin : g_held
      localparam [2:0] ROOM = room;
      always @(posedge held_clk) begin
        held_low[room] <= record_slots[2:0] - ROOM;
        held_borrow[room] <= record_slots[2:0] < ROOM;
        held_fits[room] <= record_slots <= {9'd0, ROOM};
      end
    end
  endgenerate

  // allocation loop
  wire        active_closes = active_remaining <= 12'd8;
  wire [12:0] next_left = {next_excess[11], next_excess} + {9'd0, active_remaining[3:0]};
  wire        next_closes = next_left[12] | (next_left == 13'd0);
  wire        second_used = active_closes & next_valid & ~active_remaining[3];
  wire        second_closes = second_used & next_closes;
  wire [3:0]  first_count = active_closes ? active_remaining[3:0] : 4'd8;
  // slots up to the end of the second window when it closes: 8 less the room it leaves
  wire [3:0]  second_end = {~next_left[3], next_left[2:0]};
  wire [3:0]  upto_second_count = second_closes ? second_end : (second_used ? 4'd8 : first_count);

  // the held record is the third window when the waiting window closes in the beat with room
  // behind it; its registered counts are selected one-hot on the room
  wire [7:1]  room_is;
  wire [2:0]  third_low;
  wire        third_borrow;
  wire        third_fits;

  generate
    for (room = 1; room < SLOTS; room = room + 1) begin : g_room
      localparam integer ROOM_END = 8 - room;
      assign room_is[room] = next_left[2:0] == ROOM_END[2:0];
    end
  endgenerate

  assign third_low = ({3{room_is[1]}} & held_low[1]) | ({3{room_is[2]}} & held_low[2])
                   | ({3{room_is[3]}} & held_low[3]) | ({3{room_is[4]}} & held_low[4])
                   | ({3{room_is[5]}} & held_low[5]) | ({3{room_is[6]}} & held_low[6])
                   | ({3{room_is[7]}} & held_low[7]);
  assign third_borrow = |(room_is & held_borrow);
  assign third_fits = |(room_is & held_fits);

  wire [11:0] third_rest = {third_borrow ? held_eighths_less : held_eighths, third_low};

  wire        record_held = waiting_valid & record_valid;
  wire        third_used = second_closes & waiting_valid & record_valid & (next_left[2:0] != 3'd0);
  wire        third_closes = third_used & third_fits;
  // slots up to the end of the third window when it closes: 8 less the room it leaves
  wire [3:0]  third_end = {~third_rest[3], third_rest[2:0]};
  wire [3:0]  used_count = third_used ? (third_fits ? third_end : 4'd8) : upto_second_count;
  wire [3:0]  room_count = 4'd0 - next_left[3:0];

  // record routing
  // a record held back by a beat that closes both the active and the waiting window joins the beat
  // as its third window or, with no room left, is copied into the active window. the reader keeps
  // it unchanged while win_ready is low and it is taken a cycle later, so win_ready can stay
  // independent of beat_taken.
  wire        record_take = win_valid & ~waiting_valid;
  wire        record_new = record_valid & ~waiting_valid;
  wire        active_done = step & active_closes;
  wire        waiting_continues = waiting_valid & ~next_closes;
  wire        next_moves = active_done & next_valid & ~next_closes;
  wire        record_copy = active_done & record_held & second_closes;
  wire        third_moves = active_done & third_used & ~third_fits;
  wire        record_restarts = record_copy & ~third_used;
  wire        record_to_active = (record_new & ~active_valid) | record_restarts;
  wire        record_to_waiting = record_new & active_valid & ~active_done;
  wire        active_load = record_to_active | next_moves | third_moves;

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
      end else if (third_moves) begin
        active_position <= {8'd0, room_count};
        active_remaining <= third_rest;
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
  wire [7:0] upto_second_mask;
  wire [7:0] used_mask;

  genvar slot;
  genvar bound;

  generate
    for (slot = 1; slot < SLOTS; slot = slot + 1) begin : g_mask
      localparam [3:0] SLOT = slot;
      assign first_mask[slot] = first_count > SLOT;
      assign upto_second_mask[slot] = upto_second_count > SLOT;
      assign used_mask[slot] = used_count > SLOT;
    end
  endgenerate

  // slot 0 always holds the active window
  assign first_mask[0] = 1'b1;
  assign upto_second_mask[0] = 1'b1;
  assign used_mask[0] = 1'b1;

  // Slots at or after the end of a closing second window belong to the third window or to none, and
  // unused slots are cleared by keep, so the compare and the parent selects take the third window's
  // side from the adder's sign and low bits alone instead of the exact mask.
  wire [7:0] third_side;

  assign third_side[1:0] = 2'b00;
  assign third_side[7] = next_left[12];

  generate
    for (slot = 2; slot < SLOTS - 1; slot = slot + 1) begin : g_side
      localparam [2:0] SLOT_LOW = slot;
      assign third_side[slot] = next_left[12] & (next_left[2:0] <= SLOT_LOW);
    end
  endgenerate

  wire [7:0] second_mask = upto_second_mask & ~first_mask;
  wire [7:0] third_mask = used_mask & ~upto_second_mask;
  wire [7:0] first_last = first_mask & ~{1'b0, first_mask[7:1]};
  wire [7:0] second_last = upto_second_mask & ~{1'b0, upto_second_mask[7:1]};
  wire [7:0] used_last = used_mask & ~{1'b0, used_mask[7:1]};
  wire [7:0] keep = (first_mask & {SLOTS{~active_empty}}) | (second_mask & {SLOTS{~next_empty}})
                  | (third_mask & {SLOTS{~record_empty}});
  wire [7:0] window_end = (first_last & {SLOTS{active_closes}}) | (second_last & {SLOTS{second_closes}})
                        | (used_last & {SLOTS{third_closes}});
  wire [1:0] ends = {1'b0, active_closes} + {1'b0, second_closes} + {1'b0, third_closes};
  // an empty second window ahead of the third window's slots
  wire       second_skip = third_used & next_empty;

  // subtract and compare: parent i has ended at a slot when its end is at or before the slot's child
  wire [119:0] ended;

  generate
    for (bound = 0; bound < BOUNDS; bound = bound + 1) begin : g_bound
      wire [12:0] distance = {1'b0, active_ends[12*bound +: 12]} - {1'b0, active_position};
      wire        distance_near = distance[12:3] == 10'd0;
      wire        next_near = next_ends[12*bound+3 +: 9] == 9'd0;
      wire [3:0]  next_shift = {1'b0, next_ends[12*bound +: 3]} + first_count;
      wire        third_near = win_ends[12*bound+3 +: 9] == 9'd0;
      wire [3:0]  third_shift = {1'b0, win_ends[12*bound +: 3]} + second_end;
      for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_slot
        localparam [3:0] SLOT = slot;
        wire first_ended = distance[12] | (distance_near & ({1'b0, distance[2:0]} <= SLOT));
        wire second_ended = next_near & (next_shift <= SLOT);
        wire third_ended = third_near & (third_shift <= SLOT);
        assign ended[BOUNDS*slot+bound] = first_mask[slot] ? first_ended
                                        : (third_side[slot] ? third_ended : second_ended);
      end
    end
  endgenerate

  // compare stage
  reg  [119:0] compare_ended;
  reg  [7:1]   compare_first;
  reg  [7:2]   compare_third;
  reg  [7:0]   compare_keep;
  reg  [7:0]   compare_window_end;
  reg  [31:0]  compare_first_index;
  reg  [31:0]  compare_second_index;
  reg  [31:0]  compare_third_index;
  reg  [15:0]  compare_first_parent_valid;
  reg  [15:0]  compare_second_parent_valid;
  reg  [15:0]  compare_third_parent_valid;
  reg          compare_skip;
  reg          compare_second_skip;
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
    compare_third <= third_side[7:2];
    compare_keep <= keep;
    compare_window_end <= window_end;
    compare_first_index <= active_index;
    compare_second_index <= next_index;
    compare_third_index <= win_index;
    compare_first_parent_valid <= active_parent_valid;
    compare_second_parent_valid <= next_parent_valid;
    compare_third_parent_valid <= win_parent_valid;
    compare_skip <= active_empty;
    compare_second_skip <= second_skip;
    compare_ends <= ends;
  end

  // encode: parent number and parent bit of every slot
  wire [7:0]  compare_first_mask = {compare_first, 1'b1};
  wire [7:0]  compare_third_mask = {compare_third, 2'b00};
  wire [31:0] parent;
  wire [7:0]  parent_bit;

  generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_encode
      wire [15:0] parent_valid = compare_first_mask[slot] ? compare_first_parent_valid
                               : (compare_third_mask[slot] ? compare_third_parent_valid : compare_second_parent_valid);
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
  reg  [7:2]  encode_third;
  reg  [31:0] encode_first_index;
  reg  [31:0] encode_second_index;
  reg  [31:0] encode_third_index;
  reg         encode_skip;
  reg         encode_second_skip;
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
    encode_third <= compare_third;
    encode_first_index <= compare_first_index;
    encode_second_index <= compare_second_index;
    encode_third_index <= compare_third_index;
    encode_skip <= compare_skip;
    encode_second_skip <= compare_second_skip;
    encode_children <= ones(compare_keep);
    encode_ends <= compare_ends;
  end

  // empty windows ahead of each slot in its beat (0 to 2): an empty active window, which holds
  // slot 0, is ahead of every later slot, and an empty second window is ahead of the third
  // window's slots
  assign beat_empties[1:0] = 2'd0;
  assign beat_empties[3:2] = {1'b0, encode_skip};

  generate
    for (slot = 2; slot < SLOTS; slot = slot + 1) begin : g_empties
      assign beat_empties[2*slot +: 2] = {1'b0, encode_skip} + {1'b0, encode_third[slot] & encode_second_skip};
    end
  endgenerate

  assign beat_valid = encode_valid;
  assign beat_parent = encode_parent;
  assign beat_parent_bit = encode_parent_bit;
  assign beat_keep = encode_keep;
  assign beat_window_end = encode_window_end;
  assign beat_first = encode_first;
  assign beat_third = encode_third;
  assign beat_first_index = encode_first_index;
  assign beat_second_index = encode_second_index;
  assign beat_third_index = encode_third_index;
  assign beat_children = encode_children;
  assign beat_ends = encode_ends;

endmodule
