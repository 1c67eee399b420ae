module nlf_lane_back (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // window records
  input  wire         win_valid,
  output wire         win_ready,
  input  wire [11:0]  win_total,
  /* verilator lint_off UNUSEDSIGNAL */
  // the last parent always ends at win_total, which is used instead
  input  wire [191:0] win_ends,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [31:0]  win_index,
  input  wire [15:0]  win_parent_valid,

  // child validity bits
  input  wire [7:0]   child_bits,
  input  wire [3:0]   child_bits_available,
  output wire [3:0]   child_bits_take,

  // windows finished in the cycle, up to three
  output wire [1:0]   win_finished,

  // output stream
  output wire [255:0] out_index,
  output wire [7:0]   out_keep,
  output wire [7:0]   out_child_valid,
  output wire [7:0]   out_window_end,
  output wire         out_valid,
  input  wire         out_ready
);

  wire         beat_valid;
  wire         beat_taken;
  wire [31:0]  beat_parent;
  wire [7:0]   beat_parent_bit;
  wire [7:0]   beat_keep;
  wire [7:0]   beat_window_end;
  wire [7:1]   beat_first;
  wire [7:2]   beat_third;
  wire [31:0]  beat_first_index;
  wire [31:0]  beat_second_index;
  wire [31:0]  beat_third_index;
  wire [15:0]  beat_empties;
  wire [3:0]   beat_children;
  wire [1:0]   beat_ends;

  wire         skid_full;
  wire [255:0] slot_index;
  wire [7:0]   slot_keep;
  wire [7:0]   slot_child_valid;
  wire [7:0]   slot_window_end;

  nlf_expand u_expand (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .win_valid(win_valid),
    .win_ready(win_ready),
    .win_total(win_total),
    .win_ends(win_ends[179:0]),
    .win_index(win_index),
    .win_parent_valid(win_parent_valid),
    .beat_valid(beat_valid),
    .beat_taken(beat_taken),
    .beat_parent(beat_parent),
    .beat_parent_bit(beat_parent_bit),
    .beat_keep(beat_keep),
    .beat_window_end(beat_window_end),
    .beat_first(beat_first),
    .beat_third(beat_third),
    .beat_first_index(beat_first_index),
    .beat_second_index(beat_second_index),
    .beat_third_index(beat_third_index),
    .beat_empties(beat_empties),
    .beat_children(beat_children),
    .beat_ends(beat_ends)
  );

  nlf_intersect u_intersect (
    .clk(clk),
    .rst_n(rst_n),
    .beat_valid(beat_valid),
    .beat_taken(beat_taken),
    .beat_parent(beat_parent),
    .beat_parent_bit(beat_parent_bit),
    .beat_keep(beat_keep),
    .beat_window_end(beat_window_end),
    .beat_first(beat_first),
    .beat_third(beat_third),
    .beat_first_index(beat_first_index),
    .beat_second_index(beat_second_index),
    .beat_third_index(beat_third_index),
    .beat_empties(beat_empties),
    .beat_children(beat_children),
    .beat_ends(beat_ends),
    .child_bits(child_bits),
    .child_bits_available(child_bits_available),
    .child_bits_take(child_bits_take),
    .skid_full(skid_full),
    .slot_index(slot_index),
    .slot_keep(slot_keep),
    .slot_child_valid(slot_child_valid),
    .slot_window_end(slot_window_end),
    .win_finished(win_finished)
  );

  nlf_out_packer u_out_packer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .slot_valid(beat_taken),
    .slot_index(slot_index),
    .slot_keep(slot_keep),
    .slot_child_valid(slot_child_valid),
    .slot_window_end(slot_window_end),
    .skid_full(skid_full),
    .out_index(out_index),
    .out_keep(out_keep),
    .out_child_valid(out_child_valid),
    .out_window_end(out_window_end),
    .out_valid(out_valid),
    .out_ready(out_ready)
  );

endmodule
