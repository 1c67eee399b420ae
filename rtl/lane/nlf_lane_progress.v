module nlf_lane_progress (
  input  wire       clk,
  input  wire       rst_n,

  // window rows as they enter the input buffer
  input  wire       link_valid,
  input  wire [7:0] link_tag,
  input  wire [5:0] link_parent_beat,
  input  wire [5:0] link_child_beat,

  // windows read from the queue, oldest first
  input  wire       track_push,
  input  wire [7:0] track_tag,
  input  wire [5:0] track_parent_beat,
  input  wire [5:0] track_child_beat,
  output wire       track_room,

  // windows finished in the cycle, up to three
  input  wire [1:0] win_finished,

  output reg        prog_hdr_ack,
  output reg        prog_busy,
  output reg  [7:0] prog_tag,
  output reg  [5:0] prog_pseq,
  output reg  [5:0] prog_cseq,
  output reg  [7:0] waiting
);

  localparam TRACKED = 8;

  // header rows on the link
  reg  [2:0] link_row;
  wire       header = link_valid && link_row == 3'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      link_row <= 3'd0;
      prog_hdr_ack <= 1'b0;
    end else begin
      if (link_valid) begin
        link_row <= link_row[2] ? 3'd0 : link_row + 3'd1;
      end
      prog_hdr_ack <= header;
    end
  end

  // fields of the windows between the reader and the finish
  reg  [2:0]  track_write;
  reg  [2:0]  track_read;
  reg  [3:0]  track_count;
  reg  [19:0] track_entry [0:TRACKED-1];

  wire [19:0] pushed = {track_tag, track_parent_beat, track_child_beat};
  wire [3:0]  track_left = track_count - {2'd0, win_finished};
  wire [19:0] track_head = (track_left == 4'd0) ? pushed : track_entry[track_read + {1'd0, win_finished}];
  wire        track_any = track_left != 4'd0 || track_push;

  assign track_room = track_count != 4'd8;

  always @(posedge clk) begin
    if (!rst_n) begin
      track_write <= 3'd0;
      track_read <= 3'd0;
      track_count <= 4'd0;
    end else begin
      if (track_push) begin
        track_write <= track_write + 3'd1;
      end
      track_read <= track_read + {1'd0, win_finished};
      track_count <= track_left + {3'd0, track_push};
    end
  end

  always @(posedge clk) begin
    if (track_push) begin
      track_entry[track_write] <= pushed;
    end
  end

  // acknowledged windows not yet finished
  wire [7:0] older = waiting - {6'd0, win_finished};
  wire [7:0] waiting_next = older + {7'd0, header};

  always @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 8'd0;
      prog_busy <= 1'b0;
    end else begin
      waiting <= waiting_next;
      prog_busy <= waiting_next != 8'd0;
    end
  end

  // the reported window may be older than the oldest unfinished one, never newer
  always @(posedge clk) begin
    if (older == 8'd0 && header) begin
      prog_tag <= link_tag;
      prog_pseq <= link_parent_beat;
      prog_cseq <= link_child_beat;
    end else if (track_any) begin
      {prog_tag, prog_pseq, prog_cseq} <= track_head;
    end
  end

endmodule
