module nlf_lane (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ring_clk,
  input  wire         ring_rst_n,

  // window rows from the distributor
  input  wire         dist_win_valid,
  input  wire [127:0] dist_win_data,
  output wire         dist_win_credit,

  // validity rows from the distributor
  input  wire         dist_vld_valid,
  input  wire         dist_vld_kind,
  input  wire         dist_vld_first,
  input  wire [63:0]  dist_vld_data,
  output wire         dist_vld_credit,

  // progress back to the distributor
  output wire         prog_hdr_ack,
  output wire         prog_busy,
  output wire [7:0]   prog_tag,
  output wire [5:0]   prog_pseq,
  output wire [5:0]   prog_cseq,

  // output stream
  output wire [255:0] out_index,
  output wire [7:0]   out_keep,
  output wire [7:0]   out_child_valid,
  output wire [7:0]   out_window_end,
  output wire         out_valid,
  input  wire         out_ready,

  // error events
  output wire         err_valid,
  output wire [2:0]   err_kind,
  output wire [7:0]   err_tag,
  output wire [31:0]  err_index,

  // register ring
  input  wire [1:0]   ring_lane_id,
  input  wire         ring_in_valid,
  input  wire [15:0]  ring_in_data,
  output wire         ring_out_valid,
  output wire [15:0]  ring_out_data,

  // scan
  input  wire         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // the chains reach scan_in once the layout has stitched them
  input  wire [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [1:0]   scan_out
);

  // input buffers
  wire         window_head_valid;
  wire [127:0] window_head_data;
  wire         window_head_pop;

  nlf_lane_input_buffer #(
    .WIDTH(128)
  ) u_window_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push_valid(dist_win_valid),
    .push_data(dist_win_data),
    .head_valid(window_head_valid),
    .head_data(window_head_data),
    .pop(window_head_pop),
    .credit(dist_win_credit)
  );

  // rows wait by kind, because a row held up by a read of its own tile must not block writes to
  // the other tile. the eight credits are shared and either buffer can take all eight rows.
  wire        parent_head_valid;
  wire        parent_head_first;
  wire [63:0] parent_head_data;
  wire        parent_head_pop;
  wire        parent_credit;
  wire        child_head_valid;
  wire        child_head_first;
  wire [63:0] child_head_data;
  wire        child_head_pop;
  wire        child_credit;

  nlf_lane_input_buffer #(
    .WIDTH(65),
    .DEPTH(8),
    .POINTER_BITS(3)
  ) u_parent_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push_valid(dist_vld_valid && !dist_vld_kind),
    .push_data({dist_vld_first, dist_vld_data}),
    .head_valid(parent_head_valid),
    .head_data({parent_head_first, parent_head_data}),
    .pop(parent_head_pop),
    .credit(parent_credit)
  );

  nlf_lane_input_buffer #(
    .WIDTH(65),
    .DEPTH(8),
    .POINTER_BITS(3)
  ) u_child_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push_valid(dist_vld_valid && dist_vld_kind),
    .push_data({dist_vld_first, dist_vld_data}),
    .head_valid(child_head_valid),
    .head_data({child_head_first, child_head_data}),
    .pop(child_head_pop),
    .credit(child_credit)
  );

  // both buffers can free a row in one cycle, and the second credit then follows a cycle later
  reg  [3:0] credits_owed;
  reg        validity_credit;
  wire [3:0] credits_due = credits_owed + {3'd0, parent_credit} + {3'd0, child_credit};
  wire       credit_now = credits_due != 4'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= 4'd0;
      validity_credit <= 1'b0;
    end else begin
      credits_owed <= credits_due - {3'd0, credit_now};
      validity_credit <= credit_now;
    end
  end

  assign dist_vld_credit = validity_credit;

  // validity tiles
  wire        parent_request;
  wire [8:0]  parent_row;
  wire        parent_grant;
  wire [63:0] parent_data;
  wire        child_request;
  wire [8:0]  child_row;
  wire        child_grant;
  wire [63:0] child_data;
  wire        child_next_valid;
  wire [8:0]  child_next_row;

  nlf_validity_tiles u_tiles (
    .clk(clk),
    .rst_n(rst_n),
    .parent_row_valid(parent_head_valid),
    .parent_row_first(parent_head_first),
    .parent_row_data(parent_head_data),
    .parent_row_pop(parent_head_pop),
    .child_row_valid(child_head_valid),
    .child_row_first(child_head_first),
    .child_row_data(child_head_data),
    .child_row_pop(child_head_pop),
    .parent_request(parent_request),
    .parent_row(parent_row),
    .parent_grant(parent_grant),
    .parent_data(parent_data),
    .child_request(child_request),
    .child_row(child_row),
    .child_grant(child_grant),
    .child_data(child_data),
    .child_next_valid(child_next_valid),
    .child_next_row(child_next_row)
  );

  // offset checks, clamp and parent bits
  wire        fetch_start;
  wire [14:0] fetch_address;
  wire [4:0]  fetch_parents;
  wire        fetch_free;
  wire        fetch_ready;
  wire [15:0] fetch_bits;
  wire        fetch_consume;

  nlf_parent_fetch u_parent_fetch (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(fetch_start),
    .start_address(fetch_address),
    .start_parents(fetch_parents),
    .free(fetch_free),
    .ready(fetch_ready),
    .parent_bits(fetch_bits),
    .consume(fetch_consume),
    .tile_request(parent_request),
    .tile_row(parent_row),
    .tile_grant(parent_grant),
    .tile_data(parent_data)
  );

  wire         checked_valid;
  wire [127:0] checked_data;
  wire         checked_take;

  nlf_offset_checker u_checker (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .head_valid(window_head_valid),
    .head_data(window_head_data),
    .head_pop(window_head_pop),
    .fetch_start(fetch_start),
    .fetch_address(fetch_address),
    .fetch_parents(fetch_parents),
    .fetch_free(fetch_free),
    .fetch_ready(fetch_ready),
    .fetch_bits(fetch_bits),
    .fetch_consume(fetch_consume),
    .row_valid(checked_valid),
    .row_data(checked_data),
    .row_take(checked_take),
    .err_valid(err_valid),
    .err_kind(err_kind),
    .err_tag(err_tag),
    .err_index(err_index)
  );

  // window queue
  wire         queued_valid;
  wire [127:0] queued_data;
  wire         queued_take;

  nlf_window_queue u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(checked_valid),
    .in_data(checked_data),
    .in_take(checked_take),
    .out_valid(queued_valid),
    .out_data(queued_data),
    .out_take(queued_take)
  );

  // window reader
  wire         range_push;
  wire [14:0]  range_address;
  wire [11:0]  range_total;
  wire         range_room;
  wire         track_push;
  wire [7:0]   track_tag;
  wire [5:0]   track_parent_beat;
  wire [5:0]   track_child_beat;
  wire         track_room;
  wire         win_valid;
  wire         win_ready;
  wire [11:0]  win_total;
  wire [191:0] win_ends;
  wire [31:0]  win_index;
  wire [15:0]  win_parent_valid;

  nlf_window_reader u_reader (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .row_valid(queued_valid),
    .row_data(queued_data),
    .row_take(queued_take),
    .range_push(range_push),
    .range_address(range_address),
    .range_total(range_total),
    .range_room(range_room),
    .track_push(track_push),
    .track_tag(track_tag),
    .track_parent_beat(track_parent_beat),
    .track_child_beat(track_child_beat),
    .track_room(track_room),
    .win_valid(win_valid),
    .win_ready(win_ready),
    .win_total(win_total),
    .win_ends(win_ends),
    .win_index(win_index),
    .win_parent_valid(win_parent_valid)
  );

  // child bits
  wire [7:0] child_bits;
  wire [3:0] child_bits_available;
  wire [3:0] child_bits_take;

  nlf_child_streamer u_streamer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .range_push(range_push),
    .range_address(range_address),
    .range_total(range_total),
    .range_room(range_room),
    .tile_request(child_request),
    .tile_row(child_row),
    .tile_grant(child_grant),
    .tile_data(child_data),
    .next_valid(child_next_valid),
    .next_row(child_next_row),
    .next_data(child_head_data),
    .child_bits(child_bits),
    .child_bits_available(child_bits_available),
    .child_bits_take(child_bits_take)
  );

  // expansion, intersect and output
  wire [1:0] win_finished;

  nlf_lane_back u_back (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .win_valid(win_valid),
    .win_ready(win_ready),
    .win_total(win_total),
    .win_ends(win_ends),
    .win_index(win_index),
    .win_parent_valid(win_parent_valid),
    .child_bits(child_bits),
    .child_bits_available(child_bits_available),
    .child_bits_take(child_bits_take),
    .win_finished(win_finished),
    .out_index(out_index),
    .out_keep(out_keep),
    .out_child_valid(out_child_valid),
    .out_window_end(out_window_end),
    .out_valid(out_valid),
    .out_ready(out_ready)
  );

  // progress
  wire [7:0] waiting;

  nlf_lane_progress u_progress (
    .clk(clk),
    .rst_n(rst_n),
    .link_valid(dist_win_valid),
    .link_tag(dist_win_data[117:110]),
    .link_parent_beat(dist_win_data[85:80]),
    .link_child_beat(dist_win_data[100:95]),
    .track_push(track_push),
    .track_tag(track_tag),
    .track_parent_beat(track_parent_beat),
    .track_child_beat(track_child_beat),
    .track_room(track_room),
    .win_finished(win_finished),
    .prog_hdr_ack(prog_hdr_ack),
    .prog_busy(prog_busy),
    .prog_tag(prog_tag),
    .prog_pseq(prog_pseq),
    .prog_cseq(prog_cseq),
    .waiting(waiting)
  );

  // lane registers
  wire        reg_valid;
  wire        reg_write;
  wire [7:0]  reg_address;
  wire [15:0] reg_write_data;
  wire        reg_done;
  wire [15:0] reg_read_data;
  wire        reg_error;

  nlf_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .node_id({1'b0, ring_lane_id} + 3'd1),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .clk(clk),
    .rst_n(rst_n),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_done(reg_done),
    .reg_read_data(reg_read_data),
    .reg_error(reg_error)
  );

  nlf_lane_registers u_registers (
    .clk(clk),
    .rst_n(rst_n),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_done(reg_done),
    .reg_read_data(reg_read_data),
    .reg_error(reg_error),
    .lane_id(ring_lane_id),
    .busy(prog_busy),
    .waiting(waiting),
    .win_finished(win_finished),
    .err_valid(err_valid),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_keep(out_keep)
  );

  // scan chains are stitched in the layout
  assign scan_out = 2'b00;

endmodule
