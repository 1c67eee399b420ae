module nlf_top (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ring_clk,
  input  wire         ring_rst_n,

  // input stream from the page decoder
  input  wire [511:0] s_axis_tdata,
  input  wire         s_axis_tvalid,
  output wire         s_axis_tready,
  input  wire         s_axis_tlast,
  input  wire [7:0]   s_axis_tuser,

  // lane 0 output
  output wire [255:0] out0_index,
  output wire [7:0]   out0_keep,
  output wire [7:0]   out0_child_valid,
  output wire [7:0]   out0_window_end,
  output wire         out0_valid,
  input  wire         out0_ready,

  // lane 1 output
  output wire [255:0] out1_index,
  output wire [7:0]   out1_keep,
  output wire [7:0]   out1_child_valid,
  output wire [7:0]   out1_window_end,
  output wire         out1_valid,
  input  wire         out1_ready,

  // lane 2 output
  output wire [255:0] out2_index,
  output wire [7:0]   out2_keep,
  output wire [7:0]   out2_child_valid,
  output wire [7:0]   out2_window_end,
  output wire         out2_valid,
  input  wire         out2_ready,

  // lane 3 output
  output wire [255:0] out3_index,
  output wire [7:0]   out3_keep,
  output wire [7:0]   out3_child_valid,
  output wire [7:0]   out3_window_end,
  output wire         out3_valid,
  input  wire         out3_ready,

  // register ring
  input  wire         ring_in_valid,
  input  wire [15:0]  ring_in_data,
  output wire         ring_out_valid,
  output wire [15:0]  ring_out_data,

  // scan
  input  wire         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // scan_in[4] feeds the top's own chain, which is stitched in the layout
  input  wire [5:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [5:0]   scan_out
);

  // resets
  wire       core_rst_n;
  wire [3:0] lane_rst_n;
  wire       ring_reset_n;
  wire [3:0] lane_ring_rst_n;

  nlf_reset_sync u_core_reset (
    .clk(clk),
    .reset_in_n(rst_n),
    .reset_n(core_rst_n),
    .lane_reset_n(lane_rst_n)
  );

  nlf_reset_sync u_ring_reset (
    .clk(ring_clk),
    .reset_in_n(ring_rst_n),
    .reset_n(ring_reset_n),
    .lane_reset_n(lane_ring_rst_n)
  );

  // input register and staging FIFO
  wire [7:0]   fifo_count;
  wire         input_valid;
  wire [511:0] input_data;
  wire         input_last;
  wire [7:0]   input_user;

  nlf_input_register u_input (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .fifo_count(fifo_count),
    .beat_valid(input_valid),
    .beat_data(input_data),
    .beat_last(input_last),
    .beat_user(input_user)
  );

  wire         head_valid;
  wire         head_take;
  wire [511:0] head_data;
  wire         head_last;
  wire [7:0]   head_user;

  nlf_staging_fifo u_fifo (
    .clk(clk),
    .rst_n(core_rst_n),
    .write_valid(input_valid),
    .write_data(input_data),
    .write_last(input_last),
    .write_user(input_user),
    .count(fifo_count),
    .head_valid(head_valid),
    .head_take(head_take),
    .head_data(head_data),
    .head_last(head_last),
    .head_user(head_user)
  );

  // offset reduction
  wire         beat_valid;
  wire         beat_take;
  wire [511:0] beat_data;
  wire         beat_last;
  wire [7:0]   beat_user;
  wire [23:0]  beat_maximum;
  wire [23:0]  beat_first;
  wire [24:0]  beat_first_split;
  wire         beat_edge_decrease;
  wire         beat_beyond;
  wire         prepare_busy;

  nlf_offset_prepare u_prepare (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_take(head_take),
    .head_data(head_data),
    .head_last(head_last),
    .head_user(head_user),
    .busy(prepare_busy),
    .beat_valid(beat_valid),
    .beat_take(beat_take),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .beat_user(beat_user),
    .beat_maximum(beat_maximum),
    .beat_first(beat_first),
    .beat_first_split(beat_first_split),
    .beat_edge_decrease(beat_edge_decrease),
    .beat_beyond(beat_beyond)
  );

  // window dealer
  wire [3:0]   lane_ready;
  wire [3:0]   deal;
  wire [127:0] deal_header;
  wire [511:0] deal_offsets;
  wire         validity_push;
  wire         validity_kind;
  wire [5:0]   validity_sequence;
  wire         validity_ready;
  wire         descriptor_hold;
  wire         descriptor_write;
  wire [7:0]   descriptor_tag;
  wire         framing_valid;
  wire         framing_double;
  wire [7:0]   framing_tag;
  wire [7:0]   oldest_tag;
  wire [5:0]   oldest_parent_beat;
  wire [5:0]   oldest_child_beat;
  wire [7:0]   next_tag;
  wire [5:0]   next_parent_beat;
  wire [5:0]   next_child_beat;
  wire         chunk_open;
  wire [7:0]   chunk_tag;
  wire [5:0]   chunk_parent_beat;
  wire [5:0]   chunk_child_beat;
  wire [14:0]  chunk_parent_position;
  wire [14:0]  chunk_child_position;
  wire         chunk_done;
  wire         split_busy;
  wire [5:0]   split_parent_beat;
  wire [5:0]   split_child_beat;
  wire [15:0]  chunks;
  wire [15:0]  windows;

  nlf_window_dealer u_dealer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_take(beat_take),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .beat_user(beat_user),
    .beat_maximum(beat_maximum),
    .beat_first(beat_first),
    .beat_first_split(beat_first_split),
    .beat_edge_decrease(beat_edge_decrease),
    .beat_beyond(beat_beyond),
    .lane_ready(lane_ready),
    .deal(deal),
    .deal_header(deal_header),
    .deal_offsets(deal_offsets),
    .validity_push(validity_push),
    .validity_kind(validity_kind),
    .validity_sequence(validity_sequence),
    .validity_ready(validity_ready),
    .descriptor_hold(descriptor_hold),
    .descriptor_write(descriptor_write),
    .descriptor_tag(descriptor_tag),
    .framing_valid(framing_valid),
    .framing_double(framing_double),
    .framing_tag(framing_tag),
    .oldest_tag(oldest_tag),
    .next_tag(next_tag),
    .next_parent_beat(next_parent_beat),
    .next_child_beat(next_child_beat),
    .chunk_open(chunk_open),
    .chunk_tag(chunk_tag),
    .chunk_parent_beat(chunk_parent_beat),
    .chunk_child_beat(chunk_child_beat),
    .chunk_parent_position(chunk_parent_position),
    .chunk_child_position(chunk_child_position),
    .chunk_done(chunk_done),
    .split_busy(split_busy),
    .split_parent_beat(split_parent_beat),
    .split_child_beat(split_child_beat),
    .chunks(chunks),
    .windows(windows)
  );

  // window links
  wire [3:0]   dist_win_valid;
  wire [511:0] dist_win_data;
  wire [3:0]   dist_win_credit;
  wire [3:0]   serializer_busy;

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_link
      nlf_window_serializer u_serializer (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .load(deal[lane]),
        .load_header(deal_header),
        .load_offsets(deal_offsets),
        .ready(lane_ready[lane]),
        .busy(serializer_busy[lane]),
        .dist_win_valid(dist_win_valid[lane]),
        .dist_win_data(dist_win_data[128*lane +: 128]),
        .dist_win_credit(dist_win_credit[lane])
      );
    end
  endgenerate

  // validity links
  wire [3:0]   dist_vld_valid;
  wire [3:0]   dist_vld_kind;
  wire [3:0]   dist_vld_first;
  wire [255:0] dist_vld_data;
  wire [3:0]   dist_vld_credit;
  wire         broadcast_busy;

  nlf_validity_broadcast u_broadcast (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .push(validity_push),
    .push_kind(validity_kind),
    .push_sequence(validity_sequence),
    .push_data(beat_data),
    .ready(validity_ready),
    .busy(broadcast_busy),
    .parent_position(chunk_parent_position),
    .child_position(chunk_child_position),
    .chunk_done(chunk_done),
    .split_busy(split_busy),
    .oldest_parent_beat(oldest_parent_beat),
    .oldest_child_beat(oldest_child_beat),
    .dist_vld_valid(dist_vld_valid),
    .dist_vld_kind(dist_vld_kind),
    .dist_vld_first(dist_vld_first),
    .dist_vld_data(dist_vld_data),
    .dist_vld_credit(dist_vld_credit)
  );

  // tile and tag release
  wire [3:0]  prog_hdr_ack;
  wire [3:0]  prog_busy;
  wire [31:0] prog_tag;
  wire [23:0] prog_pseq;
  wire [23:0] prog_cseq;
  wire        unacknowledged;

  nlf_tile_tracker u_tracker (
    .clk(clk),
    .rst_n(core_rst_n),
    .deal(deal),
    .deal_tag(deal_header[117:110]),
    .deal_parent_beat(deal_header[85:80]),
    .deal_child_beat(deal_header[100:95]),
    .lane_ack(prog_hdr_ack),
    .lane_busy(prog_busy),
    .lane_tag(prog_tag),
    .lane_parent_beat(prog_pseq),
    .lane_child_beat(prog_cseq),
    .split_busy(split_busy),
    .split_tag(chunk_tag),
    .split_parent_beat(split_parent_beat),
    .split_child_beat(split_child_beat),
    .chunk_open(chunk_open),
    .chunk_tag(chunk_tag),
    .chunk_parent_beat(chunk_parent_beat),
    .chunk_child_beat(chunk_child_beat),
    .next_tag(next_tag),
    .next_parent_beat(next_parent_beat),
    .next_child_beat(next_child_beat),
    .oldest_tag(oldest_tag),
    .oldest_parent_beat(oldest_parent_beat),
    .oldest_child_beat(oldest_child_beat),
    .unacknowledged(unacknowledged)
  );

  // descriptor table and error record
  wire        lookup_valid;
  wire [7:0]  lookup_tag;
  wire        lookup_grant;
  wire        table_valid;
  wire [7:0]  table_tag;
  wire        table_grant;
  wire [63:0] table_data;

  nlf_descriptor_table u_descriptors (
    .clk(clk),
    .rst_n(core_rst_n),
    .write_hold(descriptor_hold),
    .write_valid(descriptor_write),
    .write_tag(descriptor_tag),
    .write_data(beat_data[63:0]),
    .lookup_valid(lookup_valid),
    .lookup_tag(lookup_tag),
    .lookup_grant(lookup_grant),
    .ring_valid(table_valid),
    .ring_tag(table_tag),
    .ring_grant(table_grant),
    .read_data(table_data)
  );

  wire [3:0]   err_valid;
  wire [11:0]  err_kind;
  wire [31:0]  err_tag;
  wire [127:0] err_index;
  wire         clear_errors;
  wire [63:0]  error_counts;
  wire         record_valid;
  wire [3:0]   record_kind;
  wire [7:0]   record_tag;
  wire [31:0]  record_index;
  wire         record_level_valid;
  wire [7:0]   record_level;

  nlf_error_collector u_errors (
    .clk(clk),
    .rst_n(core_rst_n),
    .clear(clear_errors),
    .lane_valid(err_valid),
    .lane_kind(err_kind),
    .lane_tag(err_tag),
    .lane_index(err_index),
    .framing_valid(framing_valid),
    .framing_double(framing_double),
    .framing_tag(framing_tag),
    .lookup_valid(lookup_valid),
    .lookup_tag(lookup_tag),
    .lookup_grant(lookup_grant),
    .table_level(table_data[63:56]),
    .counts(error_counts),
    .record_valid(record_valid),
    .record_kind(record_kind),
    .record_tag(record_tag),
    .record_index(record_index),
    .record_level_valid(record_level_valid),
    .record_level(record_level)
  );

  // register ring, node 0
  wire        reg_valid;
  wire        reg_write;
  wire [7:0]  reg_address;
  wire [15:0] reg_write_data;
  wire        reg_done;
  wire [15:0] reg_read_data;
  wire        reg_error;
  wire        node_ring_valid;
  wire [15:0] node_ring_data;

  nlf_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .node_id(3'd0),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(node_ring_valid),
    .ring_out_data(node_ring_data),
    .clk(clk),
    .rst_n(core_rst_n),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_done(reg_done),
    .reg_read_data(reg_read_data),
    .reg_error(reg_error)
  );

  wire idle = !input_valid && (fifo_count == 8'd0) && !prepare_busy && !split_busy &&
              !(|serializer_busy) && !broadcast_busy && !unacknowledged && !(|prog_busy);

  nlf_top_registers u_registers (
    .clk(clk),
    .rst_n(core_rst_n),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_done(reg_done),
    .reg_read_data(reg_read_data),
    .reg_error(reg_error),
    .idle(idle),
    .chunk_open(chunk_open),
    .chunks(chunks),
    .windows(windows),
    .counts(error_counts),
    .record_valid(record_valid),
    .record_kind(record_kind),
    .record_tag(record_tag),
    .record_index(record_index),
    .record_level_valid(record_level_valid),
    .record_level(record_level),
    .clear_errors(clear_errors),
    .table_valid(table_valid),
    .table_tag(table_tag),
    .table_grant(table_grant),
    .table_data(table_data)
  );

  // lanes
  wire [3:0]  lane_ring_valid;
  wire [63:0] lane_ring_data;
  wire [7:0]  lane_scan_out;

  nlf_lane u_lane0 (
    .clk(clk),
    .rst_n(lane_rst_n[0]),
    .ring_clk(ring_clk),
    .ring_rst_n(lane_ring_rst_n[0]),
    .dist_win_valid(dist_win_valid[0]),
    .dist_win_data(dist_win_data[127:0]),
    .dist_win_credit(dist_win_credit[0]),
    .dist_vld_valid(dist_vld_valid[0]),
    .dist_vld_kind(dist_vld_kind[0]),
    .dist_vld_first(dist_vld_first[0]),
    .dist_vld_data(dist_vld_data[63:0]),
    .dist_vld_credit(dist_vld_credit[0]),
    .prog_hdr_ack(prog_hdr_ack[0]),
    .prog_busy(prog_busy[0]),
    .prog_tag(prog_tag[7:0]),
    .prog_pseq(prog_pseq[5:0]),
    .prog_cseq(prog_cseq[5:0]),
    .out_index(out0_index),
    .out_keep(out0_keep),
    .out_child_valid(out0_child_valid),
    .out_window_end(out0_window_end),
    .out_valid(out0_valid),
    .out_ready(out0_ready),
    .err_valid(err_valid[0]),
    .err_kind(err_kind[2:0]),
    .err_tag(err_tag[7:0]),
    .err_index(err_index[31:0]),
    .ring_lane_id(2'd0),
    .ring_in_valid(node_ring_valid),
    .ring_in_data(node_ring_data),
    .ring_out_valid(lane_ring_valid[0]),
    .ring_out_data(lane_ring_data[15:0]),
    .scan_en(scan_en),
    .scan_in({scan_in[5], scan_in[0]}),
    .scan_out(lane_scan_out[1:0])
  );

  nlf_lane u_lane1 (
    .clk(clk),
    .rst_n(lane_rst_n[1]),
    .ring_clk(ring_clk),
    .ring_rst_n(lane_ring_rst_n[1]),
    .dist_win_valid(dist_win_valid[1]),
    .dist_win_data(dist_win_data[255:128]),
    .dist_win_credit(dist_win_credit[1]),
    .dist_vld_valid(dist_vld_valid[1]),
    .dist_vld_kind(dist_vld_kind[1]),
    .dist_vld_first(dist_vld_first[1]),
    .dist_vld_data(dist_vld_data[127:64]),
    .dist_vld_credit(dist_vld_credit[1]),
    .prog_hdr_ack(prog_hdr_ack[1]),
    .prog_busy(prog_busy[1]),
    .prog_tag(prog_tag[15:8]),
    .prog_pseq(prog_pseq[11:6]),
    .prog_cseq(prog_cseq[11:6]),
    .out_index(out1_index),
    .out_keep(out1_keep),
    .out_child_valid(out1_child_valid),
    .out_window_end(out1_window_end),
    .out_valid(out1_valid),
    .out_ready(out1_ready),
    .err_valid(err_valid[1]),
    .err_kind(err_kind[5:3]),
    .err_tag(err_tag[15:8]),
    .err_index(err_index[63:32]),
    .ring_lane_id(2'd1),
    .ring_in_valid(lane_ring_valid[0]),
    .ring_in_data(lane_ring_data[15:0]),
    .ring_out_valid(lane_ring_valid[1]),
    .ring_out_data(lane_ring_data[31:16]),
    .scan_en(scan_en),
    .scan_in({lane_scan_out[1], scan_in[1]}),
    .scan_out(lane_scan_out[3:2])
  );

  nlf_lane u_lane2 (
    .clk(clk),
    .rst_n(lane_rst_n[2]),
    .ring_clk(ring_clk),
    .ring_rst_n(lane_ring_rst_n[2]),
    .dist_win_valid(dist_win_valid[2]),
    .dist_win_data(dist_win_data[383:256]),
    .dist_win_credit(dist_win_credit[2]),
    .dist_vld_valid(dist_vld_valid[2]),
    .dist_vld_kind(dist_vld_kind[2]),
    .dist_vld_first(dist_vld_first[2]),
    .dist_vld_data(dist_vld_data[191:128]),
    .dist_vld_credit(dist_vld_credit[2]),
    .prog_hdr_ack(prog_hdr_ack[2]),
    .prog_busy(prog_busy[2]),
    .prog_tag(prog_tag[23:16]),
    .prog_pseq(prog_pseq[17:12]),
    .prog_cseq(prog_cseq[17:12]),
    .out_index(out2_index),
    .out_keep(out2_keep),
    .out_child_valid(out2_child_valid),
    .out_window_end(out2_window_end),
    .out_valid(out2_valid),
    .out_ready(out2_ready),
    .err_valid(err_valid[2]),
    .err_kind(err_kind[8:6]),
    .err_tag(err_tag[23:16]),
    .err_index(err_index[95:64]),
    .ring_lane_id(2'd2),
    .ring_in_valid(lane_ring_valid[1]),
    .ring_in_data(lane_ring_data[31:16]),
    .ring_out_valid(lane_ring_valid[2]),
    .ring_out_data(lane_ring_data[47:32]),
    .scan_en(scan_en),
    .scan_in({lane_scan_out[3], scan_in[2]}),
    .scan_out(lane_scan_out[5:4])
  );

  nlf_lane u_lane3 (
    .clk(clk),
    .rst_n(lane_rst_n[3]),
    .ring_clk(ring_clk),
    .ring_rst_n(lane_ring_rst_n[3]),
    .dist_win_valid(dist_win_valid[3]),
    .dist_win_data(dist_win_data[511:384]),
    .dist_win_credit(dist_win_credit[3]),
    .dist_vld_valid(dist_vld_valid[3]),
    .dist_vld_kind(dist_vld_kind[3]),
    .dist_vld_first(dist_vld_first[3]),
    .dist_vld_data(dist_vld_data[255:192]),
    .dist_vld_credit(dist_vld_credit[3]),
    .prog_hdr_ack(prog_hdr_ack[3]),
    .prog_busy(prog_busy[3]),
    .prog_tag(prog_tag[31:24]),
    .prog_pseq(prog_pseq[23:18]),
    .prog_cseq(prog_cseq[23:18]),
    .out_index(out3_index),
    .out_keep(out3_keep),
    .out_child_valid(out3_child_valid),
    .out_window_end(out3_window_end),
    .out_valid(out3_valid),
    .out_ready(out3_ready),
    .err_valid(err_valid[3]),
    .err_kind(err_kind[11:9]),
    .err_tag(err_tag[31:24]),
    .err_index(err_index[127:96]),
    .ring_lane_id(2'd3),
    .ring_in_valid(lane_ring_valid[2]),
    .ring_in_data(lane_ring_data[47:32]),
    .ring_out_valid(lane_ring_valid[3]),
    .ring_out_data(lane_ring_data[63:48]),
    .scan_en(scan_en),
    .scan_in({lane_scan_out[5], scan_in[3]}),
    .scan_out(lane_scan_out[7:6])
  );

  assign ring_out_valid = lane_ring_valid[3];
  assign ring_out_data = lane_ring_data[63:48];

  // scan: the top's own chain 4 is stitched in the layout
  assign scan_out = {lane_scan_out[7], 1'b0, lane_scan_out[6], lane_scan_out[4], lane_scan_out[2],
                     lane_scan_out[0]};

endmodule
