module nlf_window_dealer (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // prepared beat
  input  wire         beat_valid,
  output wire         beat_take,
  input  wire [511:0] beat_data,
  input  wire         beat_last,
  input  wire [7:0]   beat_user,
  input  wire [23:0]  beat_maximum,
  input  wire [23:0]  beat_first,
  input  wire [24:0]  beat_first_split,
  input  wire         beat_edge_decrease,
  input  wire         beat_beyond,

  // window serializers
  input  wire [3:0]   lane_ready,
  output wire [3:0]   deal,
  output wire [127:0] deal_header,
  output wire [511:0] deal_offsets,

  // validity broadcast
  output wire         validity_push,
  output wire         validity_kind,
  output wire [5:0]   validity_sequence,
  input  wire         validity_ready,

  // descriptor table
  input  wire         descriptor_hold,
  output wire         descriptor_write,
  output wire [7:0]   descriptor_tag,

  // framing errors
  output wire         framing_valid,
  output wire         framing_double,
  output wire [7:0]   framing_tag,

  // beats and tags still needed
  input  wire [7:0]   oldest_tag,
  output reg  [7:0]   next_tag,
  output reg  [5:0]   next_parent_beat,
  output reg  [5:0]   next_child_beat,
  output reg          chunk_open,
  output reg  [7:0]   chunk_tag,
  output wire [5:0]   chunk_parent_beat,
  output wire [5:0]   chunk_child_beat,
  output wire [14:0]  chunk_parent_position,
  output wire [14:0]  chunk_child_position,
  output wire         chunk_done,
  output reg          split_busy,
  output wire [5:0]   split_parent_beat,
  output wire [5:0]   split_child_beat,

  // counters
  output reg  [15:0]  chunks,
  output reg  [15:0]  windows
);

  localparam [23:0] SPLIT = 24'd2048;

  // chunk state
  reg        last_seen;
  reg        first_pending;
  reg [23:0] first_child;
  reg [31:0] parent_index;
  reg [14:0] parent_position;
  reg [14:0] child_base;
  reg [14:0] child_position;
  reg [23:0] carry;
  reg [24:0] carry_split;
  reg [16:0] child_reach;
  reg [1:0]  lane;

  // beat decode
  wire [1:0] kind = beat_user[1:0];
  wire       last_offsets = beat_user[2];
  wire       is_descriptor = kind == 2'd0;
  wire       is_offsets = kind == 2'd1;
  wire       is_validity = kind[1];
  wire       keep_offsets = is_offsets && chunk_open && !last_seen;
  wire       keep_validity = is_validity && chunk_open;
  wire       dropped = !is_descriptor && !keep_offsets && !keep_validity;

  wire [7:0] tags_unfinished = next_tag - oldest_tag;
  wire       tag_room = tags_unfinished < 8'd128;
  wire       lane_free = lane_ready[lane];

  reg can_take;

  always @* begin
    if (is_descriptor) begin
      can_take = !split_busy && tag_room && !descriptor_hold;
    end else if (keep_offsets) begin
      can_take = !split_busy && lane_free;
    end else if (keep_validity) begin
      can_take = validity_ready;
    end else begin
      can_take = 1'b1;
    end
  end

  assign beat_take = beat_valid && can_take;

  wire take_descriptor = beat_take && is_descriptor;
  wire take_offsets = beat_take && keep_offsets;
  wire take_validity = beat_take && keep_validity;

  // framing
  wire framing_open = (is_descriptor && chunk_open) || dropped;
  wire framing_last = beat_last && (is_descriptor || (keep_offsets && !last_offsets) ||
                                    (keep_validity && !last_seen));

  assign framing_valid = beat_take && (framing_open || framing_last);
  assign framing_double = framing_open && framing_last;
  assign framing_tag = chunk_tag;

  assign descriptor_write = take_descriptor;
  assign descriptor_tag = next_tag;

  // carry loop
  wire        first = first_pending;
  wire [23:0] low = first ? beat_first : carry;
  wire [24:0] low_split = first ? beat_first_split : carry_split;
  wire [23:0] high = (beat_maximum > low) ? beat_maximum : low;
  wire        split = {1'b0, beat_maximum} > low_split;
  wire        split_load = take_offsets && split;
  wire [23:0] part_high = split ? low_split[23:0] : high;
  wire [14:0] base = first ? child_position - beat_first[14:0] : child_base;
  // index of the window's final offset: count 0 reads as 1 and 17 to 31 as 16
  wire [4:0]  user_count = beat_user[7:3];
  wire [3:0]  final_offset = !last_offsets || user_count[4] ? 4'd15 :
                             user_count[3:0] == 4'd0 ? 4'd0 : user_count[3:0] - 4'd1;
  wire [4:0]  count = {1'b0, final_offset};
  wire [4:0]  parents = first ? 5'd15 : 5'd16;

  wire [127:0] beat_header = {
    last_offsets && beat_beyond,
    !first && beat_edge_decrease,
    1'b1,
    count,
    last_offsets,
    first,
    chunk_tag,
    child_position[8:0],
    child_position[14:9],
    parent_position[8:0],
    parent_position[14:9],
    parent_index,
    part_high,
    low
  };

  // split generator
  reg [23:0]  split_low;
  reg [23:0]  split_distance;
  reg [24:0]  split_low_next;
  reg [23:0]  split_high;
  reg [14:0]  split_child_position;
  reg [31:0]  split_parent_index;
  reg [14:0]  split_parent_position;
  reg         split_first;
  reg         split_last;
  reg [4:0]   split_count;
  reg         split_edge_decrease;
  reg         split_beyond;
  reg [511:0] split_offsets;

  wire        split_final = split_low_next >= {1'b0, split_high};
  wire [23:0] split_part_high = split_final ? split_high : split_low_next[23:0];

  // A part waits until its first child beat is at most 16 ahead of the next one to arrive, so
  // every beat number in use stays within reach of modulo-64 compares. The compare is
  // registered and made again after each part, and a held result stays true because child
  // beats only add to the reach.
  reg  split_near;
  wire split_deal = split_busy && lane_free && split_near;

  wire [127:0] split_header = {
    split_beyond,
    split_edge_decrease,
    1'b0,
    split_count,
    split_last,
    split_first,
    chunk_tag,
    split_child_position[8:0],
    split_child_position[14:9],
    split_parent_position[8:0],
    split_parent_position[14:9],
    split_parent_index,
    split_part_high,
    split_low
  };

  // dealing
  wire any_deal = take_offsets || split_deal;

  assign deal = {4{any_deal}} & (4'b0001 << lane);
  assign deal_header = split_busy ? split_header : beat_header;
  assign deal_offsets = split_busy ? split_offsets : beat_data;

  assign validity_push = take_validity;
  assign validity_kind = kind[0];
  assign validity_sequence = kind[0] ? next_child_beat : next_parent_beat;

  assign chunk_parent_beat = parent_position[14:9];
  assign chunk_child_beat = child_position[14:9];
  assign chunk_parent_position = parent_position;
  assign chunk_child_position = child_position;
  assign chunk_done = !chunk_open || last_seen;
  assign split_parent_beat = split_parent_position[14:9];
  assign split_child_beat = split_child_position[14:9];

  // control state
  always @(posedge clk) begin
    if (!rst_n) begin
      chunk_open <= 1'b0;
      last_seen <= 1'b0;
      first_pending <= 1'b0;
      chunk_tag <= 8'd0;
      next_tag <= 8'd0;
      next_parent_beat <= 6'd0;
      next_child_beat <= 6'd0;
      child_reach <= 17'd17;
      parent_position <= 15'd0;
      child_position <= 15'd0;
      split_busy <= 1'b0;
      split_near <= 1'b0;
      lane <= 2'd0;
      chunks <= 16'd0;
      windows <= 16'd0;
    end else begin
      if (beat_take && beat_last) begin
        chunk_open <= 1'b0;
      end else if (take_descriptor) begin
        chunk_open <= 1'b1;
      end

      if (take_descriptor) begin
        last_seen <= 1'b0;
        first_pending <= 1'b1;
        chunk_tag <= next_tag;
        next_tag <= next_tag + 8'd1;
        chunks <= chunks + 16'd1;
        child_reach <= 17'd17;
        parent_position <= {next_parent_beat, 9'd0};
        child_position <= {next_child_beat, 9'd0};
      end

      if (take_offsets) begin
        last_seen <= last_offsets;
        first_pending <= 1'b0;
        parent_position <= parent_position + {10'd0, parents};
        child_position <= base + high[14:0];
      end

      if (take_validity && kind[0]) begin
        next_child_beat <= next_child_beat + 6'd1;
        child_reach <= child_reach + 17'd1;
      end
      if (take_validity && !kind[0]) begin
        next_parent_beat <= next_parent_beat + 6'd1;
      end

      if (any_deal) begin
        lane <= lane + 2'd1;
        windows <= windows + 16'd1;
      end

      split_near <= split_busy && !split_deal && ({2'b00, split_distance} < {child_reach, 9'd0});

      if (split_load) begin
        split_busy <= 1'b1;
      end else if (split_deal && split_final) begin
        split_busy <= 1'b0;
      end
    end
  end

  // chunk data
  always @(posedge clk) begin
    if (take_descriptor) begin
      parent_index <= beat_data[55:24];
    end
    if (take_offsets) begin
      parent_index <= parent_index + {27'd0, parents};
      carry <= high;
      carry_split <= {1'b0, high} + {1'b0, SPLIT};
      child_base <= base;
    end
    if (take_offsets && first) begin
      first_child <= beat_first;
    end
  end

  // split parts
  wire split_fields_clk;

  nlf_clock_gate u_split_fields_gate (
    .clk(clk),
    .enable(split_load || split_deal),
    .test_enable(scan_en),
    .gated_clk(split_fields_clk)
  );

  always @(posedge split_fields_clk) begin
    if (split_busy) begin
      split_low <= split_low_next[23:0];
      split_low_next <= split_low_next + {1'b0, SPLIT};
      split_distance <= split_distance + SPLIT;
      split_child_position <= split_child_position + 15'd2048;
    end else begin
      split_low <= low_split[23:0];
      split_low_next <= low_split + {1'b0, SPLIT};
      split_distance <= low_split[23:0] - (first ? beat_first : first_child);
      split_high <= high;
      split_child_position <= child_position + 15'd2048;
      split_parent_index <= parent_index;
      split_parent_position <= parent_position;
      split_first <= first;
      split_last <= last_offsets;
      split_count <= count;
      split_edge_decrease <= !first && beat_edge_decrease;
      split_beyond <= last_offsets && beat_beyond;
    end
  end

  wire split_offsets_clk;

  nlf_clock_gate u_split_offsets_gate (
    .clk(clk),
    .enable(split_load),
    .test_enable(scan_en),
    .gated_clk(split_offsets_clk)
  );

  always @(posedge split_offsets_clk) begin
    split_offsets <= beat_data;
  end

endmodule
