`timescale 1ns/1ps

package nlf_idle_causes;

  localparam int CHILD = 0;
  localparam int EMPTY_WINDOW = 1;
  localparam int TWO_ENDS = 2;
  localparam int THREE_ENDS = 3;
  localparam int TWO_ENDS_RELOAD = 4;
  localparam int LATE_RECORD = 5;
  localparam int DEAL_INPUT = 6;
  localparam int DEAL_STREAM = 7;
  localparam int DEAL_CREDIT_OWN = 8;
  localparam int DEAL_CREDIT_OTHER = 9;
  localparam int DEAL_VALIDITY = 10;
  localparam int DEAL_TAGS = 11;
  localparam int DEAL_SPLIT = 12;
  localparam int LINK_CREDIT = 13;
  localparam int PARENT_BITS = 14;
  localparam int READER_ROOM = 15;
  localparam int FRONT_END = 16;
  localparam int CHILD_BEAT = 17;
  localparam int CHILD_STREAM = 18;
  localparam int OUTPUT_HELD = 19;
  localparam int REMAINDER = 20;
  localparam int CAUSES = 21;

  // a taken beat that closes two or three windows: the edges at which the expansion made it and the
  // output took it, whether a window waited and the next record was held at the expansion's input
  // then, the children of its windows (with the slots of the first in the beat, -1 for no third) and
  // of the next window (-1 for none)
  typedef struct {
    longint taken;
    longint made;
    int     ends;
    bit     record_ready;
    int     first_children;
    int     first_slots;
    int     second_children;
    int     third_children;
    int     next_children;
  } ends_beat_t;

  function automatic string cause_name(input int cause);
    case (cause)
      CHILD: return "child";
      EMPTY_WINDOW: return "empty_window";
      TWO_ENDS: return "two_ends";
      THREE_ENDS: return "three_ends";
      TWO_ENDS_RELOAD: return "two_ends_reload";
      LATE_RECORD: return "late_record";
      DEAL_INPUT: return "deal_input";
      DEAL_STREAM: return "deal_stream";
      DEAL_CREDIT_OWN: return "deal_credit_own";
      DEAL_CREDIT_OTHER: return "deal_credit_other";
      DEAL_VALIDITY: return "deal_validity";
      DEAL_TAGS: return "deal_tags";
      DEAL_SPLIT: return "deal_split";
      LINK_CREDIT: return "link_credit";
      PARENT_BITS: return "parent_bits";
      READER_ROOM: return "reader_room";
      FRONT_END: return "front_end";
      CHILD_BEAT: return "child_beat";
      CHILD_STREAM: return "child_stream";
      OUTPUT_HELD: return "output_held";
      default: return "remainder";
    endcase
  endfunction

endpackage

// Follows one lane's beats from the expansion to the output with a cause for every slot, so that
// each slot that leaves without a child carries the reason it was left empty.
module nlf_lane_idle
  import nlf_idle_causes::*;
#(
  parameter int LANE = 0,
  // cycles from the deal of a window to the expansion taking its record, with nothing in the way
  parameter int FRONT_LATENCY = 9
) (
  input  wire        clk,
  input  wire        rst_n,

  // expansion
  input  wire        active_valid,
  input  wire        step,
  input  wire        active_closes,
  input  wire        second_closes,
  input  wire        third_closes,
  input  wire [7:0]  used_mask,
  input  wire [7:0]  keep,
  input  wire        compare_hold,
  input  wire        encode_hold,
  input  wire        encode_valid,
  input  wire        record_valid,
  input  wire        waiting_valid,
  input  wire        record_take,

  // held record and what remains of it after each room, from room 7 down to room 1
  input  wire        counts_checked,
  input  wire        win_valid,
  input  wire [11:0] win_total,
  input  wire [83:0] held_rest,
  input  wire [7:1]  held_fits,

  // intersect, child bits and output
  input  wire        beat_taken,
  input  wire [7:0]  beat_window_end,
  input  wire [1:0]  win_finished,
  input  wire        skid_full,
  input  wire        child_request,
  input  wire        child_grant,
  input  wire        child_forward,
  input  wire        out_valid,
  input  wire        out_ready,
  input  wire [7:0]  out_keep,
  input  wire [7:0]  out_window_end,

  // finished windows in the progress tracker and LANE_WINDOWS
  input  wire        header,
  input  wire [7:0]  waiting,
  input  wire [15:0] windows,

  // front end
  input  wire        reader_row_valid,
  input  wire        reader_header_next,
  input  wire        reader_header_room,
  input  wire        checker_clamp_valid,
  input  wire [2:0]  checker_clamp_row,
  input  wire        checker_fetch_ready,
  input  wire [2:0]  serializer_rows_left,
  input  wire [2:0]  serializer_credits,

  // distributor
  input  wire        deal,
  input  wire        dealer_beat_valid,
  input  wire        dealer_beat_take,
  input  wire        dealer_keep_offsets,
  input  wire        dealer_keep_validity,
  input  wire        dealer_is_descriptor,
  input  wire        dealer_split_busy,
  input  wire        dealer_split_near,
  input  wire        dealer_split_deal,
  input  wire [1:0]  dealer_lane,
  input  wire [3:0]  dealer_lane_ready,

  input  longint     cycle,
  output logic [39:0] edge_codes,
  output logic        edge_error,
  output logic        ends_error,
  output logic        held_error,
  output logic        finish_error,
  output logic        waiting_error,
  output logic        windows_error
);

  typedef logic [39:0] codes_t;

  function automatic codes_t all_slots(input int cause);
    codes_t codes;
    for (int slot = 0; slot < 8; slot++) codes[5*slot +: 5] = 5'(cause);
    return codes;
  endfunction

  // what holds the distributor in this cycle
  function automatic int dealer_cause();
    int credit = dealer_lane == 2'(LANE) ? DEAL_CREDIT_OWN : DEAL_CREDIT_OTHER;
    if (dealer_split_busy) begin
      if (!dealer_split_near) return DEAL_SPLIT;
      if (!dealer_lane_ready[dealer_lane]) return credit;
      return DEAL_STREAM;
    end
    if (!dealer_beat_valid) return DEAL_INPUT;
    if (dealer_beat_take || dealer_split_deal) return DEAL_STREAM;
    if (dealer_keep_offsets) return credit;
    if (dealer_keep_validity) return DEAL_VALIDITY;
    if (dealer_is_descriptor) return DEAL_TAGS;
    return REMAINDER;
  endfunction

  // Windows dealt to the lane and not yet taken by the expansion, and what the distributor did in
  // the last cycles. A window dealt later than one front-end latency before it is needed is late
  // because of whatever held the distributor in the cycle that it would have had to be dealt.
  longint dealt_cycle[$];
  int     dealer_history[FRONT_LATENCY + 1];

  function automatic int next_window_cause();
    if (dealt_cycle.size() == 0 || cycle - dealt_cycle[0] <= longint'(FRONT_LATENCY))
      return dealer_history[cycle % (FRONT_LATENCY + 1)];
    if (reader_row_valid && reader_header_next && !reader_header_room) return READER_ROOM;
    if (checker_clamp_valid && checker_clamp_row == 3'd4 && !checker_fetch_ready) return PARENT_BITS;
    if (serializer_rows_left != 3'd0 && serializer_credits == 3'd0) return LINK_CREDIT;
    return FRONT_END;
  endfunction

  // shadow of the compare, encode, skid and output registers
  codes_t compare_codes;
  codes_t encode_codes;
  codes_t skid_codes;
  codes_t out_codes;
  logic   two_ends_before;
  logic   record_error = 1'b0;

  // for each beat, the windows that the expansion closed in it, whether the next record was held at
  // the expansion's input in that cycle, and the cycle, through the same registers as the codes
  typedef struct packed {
    logic [1:0]  ends;
    logic        record_ready;
    logic [63:0] made;
  } info_t;

  info_t compare_info;
  info_t encode_info;
  info_t skid_info;
  info_t out_info;

  // every taken beat that closes two or three windows
  ends_beat_t     ends_beats[$];
  longint         last_end_edge = -1;
  int             open_children = 0;
  bit             next_wanted = 1'b0;
  logic           info_error = 1'b0;

  always @(posedge clk) begin
    codes_t expand_codes;
    codes_t slot_codes;
    int     starved;

    info_t  expand_info;
    info_t  slot_info;
    int     closed;
    int     sizes[3];
    int     first_slots;

    if (!rst_n) begin
      two_ends_before <= 1'b0;
      compare_codes <= all_slots(REMAINDER);
      encode_codes <= all_slots(REMAINDER);
      skid_codes <= all_slots(REMAINDER);
      out_codes <= all_slots(REMAINDER);
      compare_info <= '0;
      encode_info <= '0;
      skid_info <= '0;
      out_info <= '0;
      open_children = 0;
      next_wanted = 1'b0;
      info_error <= 1'b0;
      record_error <= 1'b0;
      dealt_cycle.delete();
      foreach (dealer_history[position]) dealer_history[position] = REMAINDER;
    end else begin
      // expansion: used slots, then the reason for the rest
      starved = next_window_cause();
      if (active_valid) begin
        for (int slot = 0; slot < 8; slot++) begin
          if (used_mask[slot]) expand_codes[5*slot +: 5] = keep[slot] ? 5'(CHILD) : 5'(EMPTY_WINDOW);
          else if (third_closes) expand_codes[5*slot +: 5] = 5'(THREE_ENDS);
          else if (second_closes) expand_codes[5*slot +: 5] = 5'(TWO_ENDS);
          else if (record_valid) expand_codes[5*slot +: 5] = 5'(LATE_RECORD);
          else expand_codes[5*slot +: 5] = 5'(starved);
        end
      end else if (two_ends_before && record_valid) begin
        expand_codes = all_slots(TWO_ENDS_RELOAD);
      end else begin
        expand_codes = all_slots(starved);
      end

      expand_info.ends = active_valid ? {1'b0, active_closes} + {1'b0, second_closes} + {1'b0, third_closes} : 2'd0;
      // with no window waiting, the record is the beat's own second window
      expand_info.record_ready = waiting_valid && record_valid;
      expand_info.made = 64'(cycle);

      // intersect
      slot_info = '0;
      if (beat_taken || !encode_valid) begin
        slot_codes = encode_codes;
        slot_info = encode_info;
      end
      else if (skid_full) slot_codes = all_slots(OUTPUT_HELD);
      else if (child_request && !child_grant && !child_forward) slot_codes = all_slots(CHILD_BEAT);
      else slot_codes = all_slots(CHILD_STREAM);

      two_ends_before <= step && active_closes && second_closes;
      if (!compare_hold) begin
        compare_codes <= expand_codes;
        compare_info <= expand_info;
      end
      if (!encode_hold) begin
        encode_codes <= compare_codes;
        encode_info <= compare_info;
      end
      if (beat_taken) begin
        skid_codes <= slot_codes;
        skid_info <= slot_info;
      end
      if (out_ready || !out_valid) begin
        out_codes <= skid_full ? skid_codes : slot_codes;
        out_info <= skid_full ? skid_info : slot_info;
      end

      // windows closed by the taken beat: the first closure fills in the next window of the last
      // beat with two or three ends, and the count must be the one that the expansion made
      if (out_valid && out_ready) begin
        closed = 0;
        first_slots = 0;
        for (int slot = 0; slot < 8; slot++) begin
          if (out_keep[slot]) open_children++;
          if (closed == 0 && (out_keep[slot] || out_window_end[slot])) first_slots++;
          if (out_window_end[slot]) begin
            if (closed < 3) sizes[closed] = open_children;
            if (closed == 0 && next_wanted) begin
              ends_beats[ends_beats.size() - 1].next_children = open_children;
              next_wanted = 1'b0;
            end
            closed++;
            open_children = 0;
          end
        end
        if (closed != 0) last_end_edge = cycle;
        if (closed > 3 || closed != int'(out_info.ends)) info_error <= 1'b1;
        if (closed == 2 || closed == 3) begin
          ends_beats.push_back('{taken: cycle, made: longint'(out_info.made), ends: closed,
                                 record_ready: out_info.record_ready, first_children: sizes[0],
                                 first_slots: first_slots, second_children: sizes[1],
                                 third_children: closed == 3 ? sizes[2] : -1, next_children: -1});
          next_wanted = 1'b1;
        end
      end

      // window bookkeeping, which fails on a record that was never dealt or outran the front end
      if (record_take) begin
        if (dealt_cycle.size() == 0 || cycle - dealt_cycle[0] < longint'(FRONT_LATENCY)) record_error <= 1'b1;
        if (dealt_cycle.size() != 0) void'(dealt_cycle.pop_front());
      end
      if (deal) dealt_cycle.push_back(cycle);
      dealer_history[cycle % (FRONT_LATENCY + 1)] = dealer_cause();
    end
  end

  // The held record's counts must match its total whenever it is complete, and one edge after each
  // beat that the intersect takes the finish count must equal the window ends of that beat. The
  // progress tracker's waiting count and LANE_WINDOWS are checked to move by the same count.
  int          finish_due;
  logic [7:0]  waiting_due;
  logic [15:0] windows_due;
  logic        counts_known;
  logic        held_wrong = 1'b0;
  logic        finish_wrong = 1'b0;
  logic        waiting_wrong = 1'b0;
  logic        windows_wrong = 1'b0;

  always @(posedge clk) begin
    int slots;
    int taken_ends;

    if (!rst_n) begin
      finish_due <= 0;
      counts_known <= 1'b0;
      held_wrong <= 1'b0;
      finish_wrong <= 1'b0;
      waiting_wrong <= 1'b0;
      windows_wrong <= 1'b0;
    end else if (counts_checked) begin
      slots = win_total == 12'd0 ? 1 : int'(win_total);
      if (win_valid)
        for (int room = 1; room < 8; room++)
          if (held_rest[12*(room-1) +: 12] !== 12'(slots - room) || held_fits[room] !== (slots <= room))
            held_wrong <= 1'b1;

      if (counts_known) begin
        if (finish_due > 3 || win_finished !== 2'(finish_due)) finish_wrong <= 1'b1;
        if (waiting !== waiting_due) waiting_wrong <= 1'b1;
        if (windows !== windows_due) windows_wrong <= 1'b1;
      end

      taken_ends = 0;
      if (beat_taken)
        for (int slot = 0; slot < 8; slot++) taken_ends += int'(beat_window_end[slot]);
      waiting_due <= waiting - 8'(finish_due) + {7'd0, header};
      windows_due <= windows + 16'(finish_due);
      finish_due <= taken_ends;
      counts_known <= 1'b1;
    end
  end

  // codes of the slots that leave at this edge, checked against the beat itself
  always_comb begin
    edge_error = record_error;
    ends_error = info_error & rst_n;
    held_error = held_wrong & rst_n;
    finish_error = finish_wrong & rst_n;
    waiting_error = waiting_wrong & rst_n;
    windows_error = windows_wrong & rst_n;
    if (!out_valid) begin
      edge_codes = out_codes;
      for (int slot = 0; slot < 8; slot++)
        if (out_codes[5*slot +: 5] inside {CHILD, EMPTY_WINDOW}) edge_error = 1'b1;
    end else if (!out_ready) begin
      edge_codes = all_slots(OUTPUT_HELD);
    end else begin
      edge_codes = out_codes;
      for (int slot = 0; slot < 8; slot++) begin
        if ((out_codes[5*slot +: 5] == 5'(CHILD)) != out_keep[slot]) edge_error = 1'b1;
        if ((out_codes[5*slot +: 5] == 5'(EMPTY_WINDOW)) != (!out_keep[slot] && out_window_end[slot]))
          edge_error = 1'b1;
      end
    end
    if (!rst_n) edge_error = 1'b0;
  end

endmodule

// The expansion's signal for a new record at its input; release 1.0's RTL, which has no record
// copy, names it win_valid.
`ifndef NLF_IDLE_RECORD_VALID
`define NLF_IDLE_RECORD_VALID record_valid
`endif

// the third window, the held record's counts and the finish count, which release 1.0's RTL lacks
`ifndef NLF_IDLE_THIRD_WINDOW
`define NLF_IDLE_THIRD_WINDOW(n) \
    .third_closes(u_bench.dut.u_lane``n.u_back.u_expand.third_closes), \
    .counts_checked(1'b1), \
    .held_rest({{u_bench.dut.u_lane``n.u_back.u_expand.held_borrow[7] ? u_bench.dut.u_lane``n.u_back.u_expand.held_eighths_less : u_bench.dut.u_lane``n.u_back.u_expand.held_eighths, u_bench.dut.u_lane``n.u_back.u_expand.held_low[7]}, \
                {u_bench.dut.u_lane``n.u_back.u_expand.held_borrow[6] ? u_bench.dut.u_lane``n.u_back.u_expand.held_eighths_less : u_bench.dut.u_lane``n.u_back.u_expand.held_eighths, u_bench.dut.u_lane``n.u_back.u_expand.held_low[6]}, \
                {u_bench.dut.u_lane``n.u_back.u_expand.held_borrow[5] ? u_bench.dut.u_lane``n.u_back.u_expand.held_eighths_less : u_bench.dut.u_lane``n.u_back.u_expand.held_eighths, u_bench.dut.u_lane``n.u_back.u_expand.held_low[5]}, \
                {u_bench.dut.u_lane``n.u_back.u_expand.held_borrow[4] ? u_bench.dut.u_lane``n.u_back.u_expand.held_eighths_less : u_bench.dut.u_lane``n.u_back.u_expand.held_eighths, u_bench.dut.u_lane``n.u_back.u_expand.held_low[4]}, \
                {u_bench.dut.u_lane``n.u_back.u_expand.held_borrow[3] ? u_bench.dut.u_lane``n.u_back.u_expand.held_eighths_less : u_bench.dut.u_lane``n.u_back.u_expand.held_eighths, u_bench.dut.u_lane``n.u_back.u_expand.held_low[3]}, \
                {u_bench.dut.u_lane``n.u_back.u_expand.held_borrow[2] ? u_bench.dut.u_lane``n.u_back.u_expand.held_eighths_less : u_bench.dut.u_lane``n.u_back.u_expand.held_eighths, u_bench.dut.u_lane``n.u_back.u_expand.held_low[2]}, \
                {u_bench.dut.u_lane``n.u_back.u_expand.held_borrow[1] ? u_bench.dut.u_lane``n.u_back.u_expand.held_eighths_less : u_bench.dut.u_lane``n.u_back.u_expand.held_eighths, u_bench.dut.u_lane``n.u_back.u_expand.held_low[1]}}), \
    .held_fits(u_bench.dut.u_lane``n.u_back.u_expand.held_fits), \
    .win_finished(u_bench.dut.u_lane``n.u_back.u_intersect.win_finished), \
    .header(u_bench.dut.u_lane``n.u_progress.header), \
    .waiting(u_bench.dut.u_lane``n.u_progress.waiting), \
    .windows(u_bench.dut.u_lane``n.u_registers.windows),
`endif

// Runs the testbench and counts every lane's idle output slots by cause, over exactly the edges
// that the testbench counts in its throughput figure.
module nlf_idle_monitor
  import nlf_idle_causes::*;
;

  localparam int LANES = 4;
  localparam int PHASE_RUNNING = 1;

  nlf_tb u_bench ();

  wire clk = u_bench.clk;

  // the testbench's count of core clock edges, which it raises at each edge before its checks
  longint cycle = 1;

  always @(posedge clk) cycle <= cycle + 1;

  wire [3:0][39:0] edge_codes;
  wire [3:0]       edge_error;
  wire [3:0]       ends_error;
  wire [3:0]       held_error;
  wire [3:0]       finish_error;
  wire [3:0]       waiting_error;
  wire [3:0]       windows_error;

`define NLF_LANE_IDLE(n) \
  nlf_lane_idle #(.LANE(n)) u_lane``n ( \
    .clk(clk), \
    .rst_n(u_bench.dut.u_lane``n.rst_n), \
    .active_valid(u_bench.dut.u_lane``n.u_back.u_expand.active_valid), \
    .step(u_bench.dut.u_lane``n.u_back.u_expand.step), \
    .active_closes(u_bench.dut.u_lane``n.u_back.u_expand.active_closes), \
    .second_closes(u_bench.dut.u_lane``n.u_back.u_expand.second_closes), \
    .used_mask(u_bench.dut.u_lane``n.u_back.u_expand.used_mask), \
    .keep(u_bench.dut.u_lane``n.u_back.u_expand.keep), \
    .compare_hold(u_bench.dut.u_lane``n.u_back.u_expand.compare_hold), \
    .encode_hold(u_bench.dut.u_lane``n.u_back.u_expand.encode_hold), \
    .encode_valid(u_bench.dut.u_lane``n.u_back.u_expand.encode_valid), \
    .record_valid(u_bench.dut.u_lane``n.u_back.u_expand.`NLF_IDLE_RECORD_VALID), \
    .waiting_valid(u_bench.dut.u_lane``n.u_back.u_expand.waiting_valid), \
    .record_take(u_bench.dut.u_lane``n.u_back.u_expand.record_take), \
    `NLF_IDLE_THIRD_WINDOW(n) \
    .win_valid(u_bench.dut.u_lane``n.u_back.u_expand.win_valid), \
    .win_total(u_bench.dut.u_lane``n.u_back.u_expand.win_total), \
    .beat_taken(u_bench.dut.u_lane``n.u_back.u_intersect.beat_taken), \
    .beat_window_end(u_bench.dut.u_lane``n.u_back.u_intersect.beat_window_end), \
    .skid_full(u_bench.dut.u_lane``n.u_back.u_out_packer.skid_full), \
    .child_request(u_bench.dut.u_lane``n.u_streamer.tile_request), \
    .child_grant(u_bench.dut.u_lane``n.u_streamer.tile_grant), \
    .child_forward(u_bench.dut.u_lane``n.u_streamer.forward), \
    .out_valid(u_bench.dut.u_lane``n.out_valid), \
    .out_ready(u_bench.dut.u_lane``n.out_ready), \
    .out_keep(u_bench.dut.u_lane``n.out_keep), \
    .out_window_end(u_bench.dut.u_lane``n.out_window_end), \
    .reader_row_valid(u_bench.dut.u_lane``n.u_reader.row_valid), \
    .reader_header_next(u_bench.dut.u_lane``n.u_reader.header_next), \
    .reader_header_room(u_bench.dut.u_lane``n.u_reader.header_room), \
    .checker_clamp_valid(u_bench.dut.u_lane``n.u_checker.clamp_valid), \
    .checker_clamp_row(u_bench.dut.u_lane``n.u_checker.clamp_row), \
    .checker_fetch_ready(u_bench.dut.u_lane``n.u_checker.fetch_ready), \
    .serializer_rows_left(u_bench.dut.g_link[n].u_serializer.rows_left), \
    .serializer_credits(u_bench.dut.g_link[n].u_serializer.credits), \
    .deal(u_bench.dut.u_dealer.deal[n]), \
    .dealer_beat_valid(u_bench.dut.u_dealer.beat_valid), \
    .dealer_beat_take(u_bench.dut.u_dealer.beat_take), \
    .dealer_keep_offsets(u_bench.dut.u_dealer.keep_offsets), \
    .dealer_keep_validity(u_bench.dut.u_dealer.keep_validity), \
    .dealer_is_descriptor(u_bench.dut.u_dealer.is_descriptor), \
    .dealer_split_busy(u_bench.dut.u_dealer.split_busy), \
    .dealer_split_near(u_bench.dut.u_dealer.split_near), \
    .dealer_split_deal(u_bench.dut.u_dealer.split_deal), \
    .dealer_lane(u_bench.dut.u_dealer.lane), \
    .dealer_lane_ready(u_bench.dut.u_dealer.lane_ready), \
    .cycle(cycle), \
    .edge_codes(edge_codes[n]), \
    .edge_error(edge_error[n]), \
    .ends_error(ends_error[n]), \
    .held_error(held_error[n]), \
    .finish_error(finish_error[n]), \
    .waiting_error(waiting_error[n]), \
    .windows_error(windows_error[n]) \
  );

  `NLF_LANE_IDLE(0)
  `NLF_LANE_IDLE(1)
  `NLF_LANE_IDLE(2)
  `NLF_LANE_IDLE(3)

`undef NLF_LANE_IDLE

  // the slots of each edge, held for the falling edge that follows
  logic [3:0][39:0] taken_codes;
  longint           taken_edge;
  logic             checking = 1'b0;

  always @(posedge clk) begin
    taken_codes <= edge_codes;
    taken_edge <= cycle;
    checking <= u_bench.phase == PHASE_RUNNING;
    if (checking && edge_error != 4'b0)
      stop($sformatf("lanes %b: slots %h disagree with their causes, or a record was not dealt or came faster than the front end allows",
                     edge_error, edge_codes));
    if (checking && ends_error != 4'b0)
      stop($sformatf("lanes %b: a taken beat's window ends disagree with the expansion's count of ends", ends_error));
    if (checking && held_error != 4'b0)
      stop($sformatf("lanes %b: the expansion's counts of the held record disagree with its total", held_error));
    if (checking && finish_error != 4'b0)
      stop($sformatf("lanes %b: the intersect's finish count disagrees with the window ends of the beat taken before",
                     finish_error));
    if (checking && waiting_error != 4'b0)
      stop($sformatf("lanes %b: the progress tracker's waiting count did not move by the finish count", waiting_error));
    if (checking && windows_error != 4'b0)
      stop($sformatf("lanes %b: LANE_WINDOWS did not move by the finish count", windows_error));
  end

  // what the distributor does at each edge, and the rows on the validity links
  localparam int DEALER_STATES = 10;
  localparam string DEALER_NAMES[DEALER_STATES] = '{"dealing", "no_beat", "credit_lane0", "credit_lane1",
                                                   "credit_lane2", "credit_lane3", "validity", "tags",
                                                   "split_wait", "other"};

  int     dealer_state;
  int     taken_dealer_state;
  logic   validity_row;

  always_comb begin
    if (u_bench.dut.u_dealer.split_busy && !u_bench.dut.u_dealer.split_near) dealer_state = 8;
    else if (u_bench.dut.u_dealer.split_busy && !u_bench.dut.u_dealer.split_deal)
      dealer_state = 2 + int'(u_bench.dut.u_dealer.lane);
    else if (u_bench.dut.u_dealer.split_deal || u_bench.dut.u_dealer.beat_take) dealer_state = 0;
    else if (!u_bench.dut.u_dealer.beat_valid) dealer_state = 1;
    else if (u_bench.dut.u_dealer.keep_offsets) dealer_state = 2 + int'(u_bench.dut.u_dealer.lane);
    else if (u_bench.dut.u_dealer.keep_validity) dealer_state = 6;
    else if (u_bench.dut.u_dealer.is_descriptor) dealer_state = 7;
    else dealer_state = 9;
  end

  always @(posedge clk) begin
    taken_dealer_state <= dealer_state;
    validity_row <= u_bench.dut.dist_vld_valid[0];
  end

  function automatic void stop(input string reason);
    $display("BENCH FAIL %s: idle monitor: %s (time %0t)", u_bench.test_name, reason, $time);
    $error("%s", reason);
    $finish;
  endfunction

  // Every edge that the testbench counts while it measures, in order. The testbench's span ends
  // before the drain, so the figure covers the first of these edges, and the rest are the drain.
  typedef struct {
    longint           edge_cycle;
    logic [3:0][39:0] codes;
    int               dealer;
    logic             validity_row;
  } covered_edge_t;

  covered_edge_t covered[$];
  int            covered_at[longint];
  longint        last_busy_cycles = 0;
  bit            was_measuring = 1'b0;

  function automatic string cause_list(input longint causes[CAUSES]);
    string line = "";
    for (int cause = 1; cause < CAUSES; cause++)
      if (causes[cause] != 0) line = {line, $sformatf(" %s %0d", cause_name(cause), causes[cause])};
    return line;
  endfunction

  // slots by cause of the covered edges from first to last - 1, checked to add up to eight a lane
  function automatic void count_edges(input int first, input int last, input string label, input bit all_lanes,
                                      output longint children);
    longint counts[LANES][CAUSES];
    longint idle_total = 0;
    children = 0;
    foreach (counts[lane, cause]) counts[lane][cause] = 0;
    for (int index = first; index < last; index++)
      for (int lane = 0; lane < LANES; lane++)
        for (int slot = 0; slot < 8; slot++)
          counts[lane][int'(covered[index].codes[lane][5*slot +: 5])]++;
    for (int lane = 0; lane < LANES; lane++) begin
      longint idle = 0;
      for (int cause = 1; cause < CAUSES; cause++) idle += counts[lane][cause];
      if (counts[lane][CHILD] + idle != 8 * (last - first))
        stop($sformatf("lane %0d has %0d slots over %0d cycles", lane, counts[lane][CHILD] + idle, last - first));
      children += counts[lane][CHILD];
      idle_total += idle;
      if (all_lanes || idle != 0)
        $display("IDLE %slane %0d cycles %0d children %0d idle %0d:%s", label, lane, last - first, counts[lane][CHILD],
                 idle, cause_list(counts[lane]));
    end
    $display("IDLE %stotal cycles %0d children %0d idle %0d", label, last - first, children, idle_total);
  endfunction

  // each beat of the span that left slots unused because it closed two or three windows, with the
  // sizes of its windows and the next one, and whether the next record was ready when the expansion
  // made the beat
  function automatic void list_ends(input int span);
    longint beats[2:3] = '{0, 0}, slots[2:3] = '{0, 0};
    longint ready_beats = 0, ready_slots = 0, third_slots = 0, fourth_slots = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      ends_beat_t list[$];
      case (lane)
        0: list = u_lane0.ends_beats;
        1: list = u_lane1.ends_beats;
        2: list = u_lane2.ends_beats;
        default: list = u_lane3.ends_beats;
      endcase
      foreach (list[entry]) begin
        int    index, idle, next_slots, fills, ends, cause;
        string next, ready, windows;
        if (!covered_at.exists(list[entry].taken)) continue;
        index = covered_at[list[entry].taken];
        if (index >= span) continue;
        ends = list[entry].ends;
        cause = ends == 3 ? THREE_ENDS : TWO_ENDS;
        idle = 0;
        for (int slot = 0; slot < 8; slot++) idle += int'(covered[index].codes[lane][5*slot +: 5] == 5'(cause));
        if (idle == 0) continue;
        next_slots = list[entry].next_children > 0 ? list[entry].next_children : 1;
        fills = list[entry].next_children < 0 ? 0 : (next_slots < idle ? next_slots : idle);
        if (list[entry].next_children < 0) next = "none";
        else next = $sformatf("%0d", list[entry].next_children);
        if (list[entry].record_ready) ready = "ready";
        else ready = "not ready";
        if (ends == 3)
          windows = $sformatf("%0d (%0d slots in the beat), %0d and %0d", list[entry].first_children,
                              list[entry].first_slots, list[entry].second_children, list[entry].third_children);
        else
          windows = $sformatf("%0d (%0d slots in the beat) and %0d", list[entry].first_children,
                              list[entry].first_slots, list[entry].second_children);
        $display("IDLE %s lane %0d made at edge %0d taken at %0d, windows %s, idle %0d, next window %s, next record %s",
                 cause_name(cause), lane, list[entry].made, list[entry].taken, windows, idle, next, ready);
        beats[ends]++;
        slots[ends] += idle;
        if (ends == 3) begin
          fourth_slots += fills;
        end else if (list[entry].record_ready) begin
          ready_beats++;
          ready_slots += idle;
          third_slots += fills;
        end
      end
    end
    $display("IDLE two_ends total beats %0d slots %0d, next record ready in %0d beats (%0d slots), a third window fills %0d of them; three_ends beats %0d slots %0d, a fourth window fills %0d of them",
             beats[2], slots[2], ready_beats, ready_slots, third_slots, beats[3], slots[3], fourth_slots);
  endfunction

  // the first lane to finish takes its final beat at the first edge after the span
  function automatic void check_span_end(input longint span, input longint start);
    longint first_end = -1;
    longint own_span = 0;
    longint last_ends[LANES] = '{u_lane0.last_end_edge, u_lane1.last_end_edge, u_lane2.last_end_edge,
                                 u_lane3.last_end_edge};
    for (int lane = 0; lane < LANES; lane++)
      if (last_ends[lane] >= start && u_bench.dealt[lane] == u_bench.ends[lane]
          && (first_end < 0 || last_ends[lane] < first_end))
        first_end = last_ends[lane];
    foreach (covered[index])
      if (first_end < 0 || covered[index].edge_cycle < first_end) own_span++;
    if (own_span != span)
      stop($sformatf("the span has %0d cycles, and %0d covered edges come before edge %0d, at which the first lane to finish took its final beat",
                     span, own_span, first_end));
  endfunction

  function automatic void report(input longint start);
    longint children;
    longint drain_children;
    longint span = u_bench.span_cycles;
    longint dealer_counts[DEALER_STATES];
    longint validity_rows = 0;
    if (span > covered.size())
      stop($sformatf("the span has %0d cycles, and only %0d were covered", span, covered.size()));
    if (covered.size() != u_bench.ended_busy_cycles)
      stop($sformatf("%0d covered edges counted against the testbench's %0d", covered.size(), u_bench.ended_busy_cycles));
    count_edges(0, int'(span), "", 1'b1, children);
    if (children != u_bench.span_indices)
      stop($sformatf("%0d children counted against the figure's %0d", children, u_bench.span_indices));
    check_span_end(span, start);
    foreach (dealer_counts[state]) dealer_counts[state] = 0;
    for (int index = 0; index < span; index++) begin
      dealer_counts[covered[index].dealer]++;
      validity_rows += longint'(covered[index].validity_row);
    end
    begin
      string line = "";
      for (int state = 0; state < DEALER_STATES; state++)
        if (dealer_counts[state] != 0) line = {line, $sformatf(" %s %0d", DEALER_NAMES[state], dealer_counts[state])};
      $display("IDLE distributor cycles %0d:%s validity_rows %0d", span, line, validity_rows);
    end
    list_ends(int'(span));
    if (span < covered.size()) $display("IDLE drain from edge %0d", covered[span].edge_cycle);
    count_edges(int'(span), covered.size(), "drain ", 1'b0, drain_children);
    if (children + drain_children != u_bench.ended_busy_indices)
      stop($sformatf("%0d children counted over the span and the drain against the testbench's %0d", children + drain_children,
                     u_bench.ended_busy_indices));
  endfunction

  // The testbench counts an edge by raising busy_cycles at that edge. A measurement may end and the
  // next start between two falling edges, so an ended one is known by the testbench's count of them.
  int     reported = 0;
  longint measure_start = 0;

  always @(negedge clk) begin
    longint busy_cycles;
    bit     ended;
    ended = u_bench.measurements_ended != reported;
    if (ended && u_bench.measurements_ended != reported + 1)
      stop("two measurements ended between falling edges");
    busy_cycles = ended ? u_bench.ended_busy_cycles : u_bench.busy_cycles;
    if (was_measuring) begin
      if (busy_cycles == last_busy_cycles + 1) begin
        covered_at[taken_edge] = covered.size();
        covered.push_back('{edge_cycle: taken_edge, codes: taken_codes, dealer: taken_dealer_state,
                            validity_row: validity_row});
      end else if (busy_cycles != last_busy_cycles) begin
        stop($sformatf("busy_cycles moved from %0d to %0d in one edge", last_busy_cycles, busy_cycles));
      end
    end
    if (ended) begin
      report(measure_start);
      reported++;
    end
    if (u_bench.measuring && (!was_measuring || ended)) begin
      covered.delete();
      covered_at.delete();
      busy_cycles = u_bench.busy_cycles;
      measure_start = cycle;
    end
    last_busy_cycles = busy_cycles;
    was_measuring = u_bench.measuring;
  end

endmodule
