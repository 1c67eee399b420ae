`timescale 1ns/1ps

// Runs the testbench and counts its taken output beats by the way their slots fall on windows, from the
// outN ports alone, and times the beat after each beat with three window ends against the testbench's own
// record of the windows dealt. make beat-shapes judges the counts, and the testbench alone passes or fails
// the run.
module nlf_beat_shapes;

  localparam int LANES = 4;
  localparam int SLOTS = 8;
  localparam int START_SLOTS = 8192;
  localparam int FOLLOW_AGE = 64;
  localparam int FOLLOW_GAP = 4;
  localparam int FOLLOW_READY = 32;

  nlf_tb u_bench ();

  wire clk = u_bench.clk;

  // output ports
  wire [3:0]      valid = {u_bench.dut.out3_valid, u_bench.dut.out2_valid, u_bench.dut.out1_valid,
                           u_bench.dut.out0_valid};
  wire [3:0]      ready = {u_bench.dut.out3_ready, u_bench.dut.out2_ready, u_bench.dut.out1_ready,
                           u_bench.dut.out0_ready};
  wire [3:0][7:0] keep = {u_bench.dut.out3_keep, u_bench.dut.out2_keep, u_bench.dut.out1_keep,
                          u_bench.dut.out0_keep};
  wire [3:0][7:0] window_end = {u_bench.dut.out3_window_end, u_bench.dut.out2_window_end,
                                u_bench.dut.out1_window_end, u_bench.dut.out0_window_end};

  // beat counts by shape
  longint taken_beats = 0;
  longint three_ends = 0;
  longint two_ends_start = 0;
  longint empty_middle = 0;
  longint two_empty = 0;
  longint held_three_ends = 0;

  bit     waited[LANES];
  bit     listing;
  bit     reported = 1'b0;

  // beats after three window ends
  bit     three_taken[LANES];
  bit     follow_open[LANES];
  int     follow_gap[LANES];
  longint follow_from[LANES];
  int     follow_window[LANES];
  int     ready_run[LANES];
  longint three_end_follows = 0;
  longint three_end_late = 0;
  longint three_end_skipped = 0;
  int     three_end_gap_max = 0;

  initial begin
    listing = $test$plusargs("beat_list");
    foreach (waited[lane]) begin
      waited[lane] = 1'b0;
      three_taken[lane] = 1'b0;
      follow_open[lane] = 1'b0;
      ready_run[lane] = 0;
    end
  end

  // A kept slot counts the empty windows ahead of it in its beat (window_end without keep), and the
  // first of them must not be at slot 0 for an empty window in the middle.
  function automatic string classify(input logic [7:0] beat_keep, input logic [7:0] beat_ends,
                                     input bit held);
    int    ends = $countones(beat_ends);
    int    ends_before = 0;
    int    empties = 0;
    int    first_empty = -1;
    bit    start = 1'b0;
    bit    middle = 1'b0;
    bit    two = 1'b0;
    string shapes = "";

    for (int slot = 0; slot < SLOTS; slot++) begin
      if (beat_keep[slot]) begin
        if (ends == 2 && ends_before == 2) start = 1'b1;
        if (empties == 1 && first_empty > 0) middle = 1'b1;
        if (empties >= 2) two = 1'b1;
      end else if (beat_ends[slot]) begin
        if (empties == 0) first_empty = slot;
        empties++;
      end
      ends_before += int'(beat_ends[slot]);
    end

    if (ends >= 3) begin
      three_ends++;
      shapes = {shapes, " three_ends"};
      if (held) begin
        held_three_ends++;
        shapes = {shapes, " held_three_ends"};
      end
    end
    if (start) begin
      two_ends_start++;
      shapes = {shapes, " two_ends_start"};
    end
    if (middle) begin
      empty_middle++;
      shapes = {shapes, " empty_middle"};
    end
    if (two) begin
      two_empty++;
      shapes = {shapes, " two_empty"};
    end
    return shapes;
  endfunction

  function automatic void close_follow(input int lane, input bit open);
    follow_open[lane] = 1'b0;
    three_end_follows++;
    if (follow_gap[lane] > three_end_gap_max) three_end_gap_max = follow_gap[lane];
    if (follow_gap[lane] > FOLLOW_GAP || open) begin
      three_end_late++;
      if (open)
        $display("LATE out%0d cycle %0d gap %0d and no beat by the end of the run: window %0d was complete at cycle %0d",
                 lane, follow_from[lane], follow_gap[lane], follow_window[lane],
                 u_bench.data_cycle[follow_window[lane] % START_SLOTS]);
      else
        $display("LATE out%0d cycle %0d gap %0d: window %0d was complete at cycle %0d", lane, follow_from[lane],
                 follow_gap[lane], follow_window[lane], u_bench.data_cycle[follow_window[lane] % START_SLOTS]);
    end
  endfunction

  // The testbench prints BENCH PASS and finishes in the step that its last drain ends, so the counts are
  // printed once the case has reached its end and every expected slot has been taken. A follow still open
  // then counts as late.
  function automatic void report();
    for (int lane = 0; lane < LANES; lane++)
      if (follow_open[lane]) close_follow(lane, 1'b1);
    $display("SHAPES beats %0d", taken_beats);
    $display("SHAPES three_ends %0d", three_ends);
    $display("SHAPES two_ends_start %0d", two_ends_start);
    $display("SHAPES empty_middle %0d", empty_middle);
    $display("SHAPES two_empty %0d", two_empty);
    $display("SHAPES held_three_ends %0d", held_three_ends);
    $display("SHAPES three_end_follows %0d", three_end_follows);
    $display("SHAPES three_end_late %0d", three_end_late);
    $display("SHAPES three_end_follow_skipped %0d", three_end_skipped);
    $display("SHAPES three_end_gap_max %0d", three_end_gap_max);
  endfunction

  always @(posedge clk) begin
    string shapes;
    for (int lane = 0; lane < LANES; lane++) begin
      ready_run[lane] = (ready[lane] === 1'b1 && u_bench.rst_n === 1'b1) ? ready_run[lane] + 1 : 0;
      if (follow_open[lane]) begin
        follow_gap[lane]++;
        if (valid[lane] === 1'b1) begin
          close_follow(lane, 1'b0);
        end else if (ready[lane] !== 1'b1 || u_bench.rst_n !== 1'b1) begin
          follow_open[lane] = 1'b0;
          three_end_skipped++;
        end
      end

      if (valid[lane] === 1'b1 && ready[lane] === 1'b1) begin
        taken_beats++;
        three_taken[lane] = $countones(window_end[lane]) == 3;
        shapes = classify(keep[lane], window_end[lane], waited[lane]);
        if (listing)
          $display("SHAPE out%0d cycle %0d keep %b window_end %b:%s", lane, u_bench.cycle, keep[lane],
                   window_end[lane], shapes);
        waited[lane] = 1'b0;
      end else begin
        waited[lane] = valid[lane] === 1'b1;
      end
    end

    if (!reported && u_bench.sequencer.command == "Z" && !u_bench.work_pending()) begin
      reported = 1'b1;
      report();
    end
  end

  // The testbench's window queues and completion cycles are read at the falling edge, after it has taken
  // the beat, so that the order of the two rising edge processes does not matter.
  always @(negedge clk) begin
    int next_window;
    for (int lane = 0; lane < LANES; lane++) begin
      // a beat that leaves within 32 cycles of a held output is not timed, since the lane's window
      // tracker may still be full of the windows that the hold kept
      if (three_taken[lane] && u_bench.lane_windows[lane].size() != 0) begin
        next_window = u_bench.lane_windows[lane][0];
        if (ready_run[lane] <= FOLLOW_READY) begin
          three_end_skipped++;
        end else if (u_bench.cycle - u_bench.data_cycle[next_window % START_SLOTS] >= longint'(FOLLOW_AGE)) begin
          follow_open[lane] = 1'b1;
          follow_gap[lane] = 0;
          follow_from[lane] = u_bench.cycle;
          follow_window[lane] = next_window;
        end
      end
      three_taken[lane] = 1'b0;
    end
  end

endmodule
