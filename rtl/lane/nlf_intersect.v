module nlf_intersect (
  input  wire         clk,
  input  wire         rst_n,

  // beats from the expansion
  input  wire         beat_valid,
  output wire         beat_taken,
  input  wire [31:0]  beat_parent,
  input  wire [7:0]   beat_parent_bit,
  input  wire [7:0]   beat_keep,
  input  wire [7:0]   beat_window_end,
  input  wire [7:1]   beat_first,
  input  wire [7:2]   beat_third,
  input  wire [31:0]  beat_first_index,
  input  wire [31:0]  beat_second_index,
  input  wire [31:0]  beat_third_index,
  input  wire [15:0]  beat_empties,
  input  wire [3:0]   beat_children,
  input  wire [1:0]   beat_ends,

  // child validity bits
  input  wire [7:0]   child_bits,
  input  wire [3:0]   child_bits_available,
  output wire [3:0]   child_bits_take,

  // slots to the packer
  input  wire         skid_full,
  output wire [255:0] slot_index,
  output wire [7:0]   slot_keep,
  output wire [7:0]   slot_child_valid,
  output wire [7:0]   slot_window_end,

  output wire [1:0]   win_finished
);

  localparam SLOTS = 8;

  assign beat_taken = beat_valid & ~skid_full & (beat_children <= child_bits_available);
  assign child_bits_take = beat_taken ? beat_children : 4'd0;

  // child bits come as one stream across the windows of a beat, and every empty window takes a
  // slot without one, so each slot takes its child bit as many places earlier as there are empty
  // windows ahead of it in the beat
  wire [7:0] slot_child_bit;

  genvar slot;

  /* verilator lint_off UNUSEDSIGNAL */
  // slot 0 has no window ahead of it, and slot 1 at most one
  wire [3:0] first_empties = beat_empties[3:0];
  /* verilator lint_on UNUSEDSIGNAL */

  assign slot_child_bit[0] = child_bits[0];
  assign slot_child_bit[1] = first_empties[2] ? child_bits[0] : child_bits[1];

  generate
    for (slot = 2; slot < SLOTS; slot = slot + 1) begin : g_child
      wire [1:0] empties = beat_empties[2*slot +: 2];
      assign slot_child_bit[slot] = empties[1] ? child_bits[slot-2] : (empties[0] ? child_bits[slot-1] : child_bits[slot]);
    end
  endgenerate

  assign slot_keep = beat_keep;
  assign slot_window_end = beat_window_end;
  assign slot_child_valid = beat_parent_bit & slot_child_bit;

  // parent index add
  wire [7:0] first = {beat_first, 1'b1};
  wire [7:0] third = {beat_third, 2'b00};

  generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_slot
      wire [31:0] base = first[slot] ? beat_first_index : (third[slot] ? beat_third_index : beat_second_index);
      wire [31:0] index = base + {28'd0, beat_parent[4*slot +: 4]};
      assign slot_index[32*slot +: 32] = beat_keep[slot] ? index : 32'd0;
    end
  endgenerate

  // windows finished by each taken beat, up to three, counted a cycle later
  reg  [1:0] finish_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      finish_count <= 2'd0;
    end else begin
      finish_count <= beat_taken ? beat_ends : 2'd0;
    end
  end

  assign win_finished = finish_count;

endmodule
