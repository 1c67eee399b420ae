`timescale 1ns/1ps

// Runs the testbench and counts its taken output beats by the way their slots fall on windows, from the
// outN ports alone. The counts are measurements, and the testbench alone passes or fails the run.
module nlf_beat_shapes;

  localparam int LANES = 4;
  localparam int SLOTS = 8;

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

  initial begin
    listing = $test$plusargs("beat_list");
    foreach (waited[lane]) waited[lane] = 1'b0;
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

  always @(posedge clk) begin
    string shapes;
    for (int lane = 0; lane < LANES; lane++) begin
      if (valid[lane] === 1'b1 && ready[lane] === 1'b1) begin
        taken_beats++;
        shapes = classify(keep[lane], window_end[lane], waited[lane]);
        if (listing)
          $display("SHAPE out%0d cycle %0d keep %b window_end %b:%s", lane, u_bench.cycle, keep[lane],
                   window_end[lane], shapes);
        waited[lane] = 1'b0;
      end else begin
        waited[lane] = valid[lane] === 1'b1;
      end
    end
  end

  // The testbench prints BENCH PASS and finishes in the step that its last drain ends, so the counts are
  // printed once the case has reached its end and every expected slot has been taken.
  always @(posedge clk) begin
    if (!reported && u_bench.sequencer.command == "Z" && !u_bench.work_pending()) begin
      reported = 1'b1;
      $display("SHAPES beats %0d", taken_beats);
      $display("SHAPES three_ends %0d", three_ends);
      $display("SHAPES two_ends_start %0d", two_ends_start);
      $display("SHAPES empty_middle %0d", empty_middle);
      $display("SHAPES two_empty %0d", two_empty);
      $display("SHAPES held_three_ends %0d", held_three_ends);
    end
  end

endmodule
