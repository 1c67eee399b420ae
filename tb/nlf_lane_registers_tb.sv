`timescale 1ns/1ps

module nlf_lane_registers_tb;

  localparam int LANES = 4;

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_RESPONSE = 2'd2;
  localparam logic [1:0] OP_ERROR = 2'd3;

  localparam logic [7:0] LANE_ID = 8'h00;
  localparam logic [7:0] LANE_STATUS = 8'h01;
  localparam logic [7:0] LANE_WINDOWS = 8'h02;
  localparam logic [7:0] LANE_CHILDREN_LO = 8'h03;
  localparam logic [7:0] LANE_CHILDREN_HI = 8'h04;
  localparam logic [7:0] LANE_ERRORS = 8'h05;
  localparam logic [7:0] LANE_SCRATCH = 8'h06;
  localparam logic [3:0] METAL_REVISION = 4'h1;

  localparam int RESPONSE_DEADLINE = 25;
  localparam int RING_RESET_EDGES = 4;
  localparam int RING_FIRST_EDGE = 5;
  localparam int CORE_RESET_CYCLES = 40;
  localparam int COUNT_LIMIT = 16'hFFFF;
  localparam int SATURATE_CYCLES = 65540;
  localparam int PRINTED_FAILURES = 400;
  localparam longint TIME_LIMIT_NS = 3000000;

  localparam int EVENT_FREE = 0;
  localparam int EVENT_ON = 1;
  localparam int EVENT_OFF = 2;

  localparam int CLEAR_NONE = 0;
  localparam int CLEAR_WITHOUT_EVENT = 1;
  localparam int CLEAR_WITH_EVENT = 2;

  // clocks
  real  period_ns = 1.0;
  real  ring_period_ns = 10.0;
  real  ring_phase_ns = 3.3;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The seed moves the ring edges between the core edges. A tenth of a nanosecond that is neither 0 nor 5 keeps
  // every ring edge off the core edges, at which the bench drives and samples.
  initial begin
    int tenths;
    tenths = 1 + $urandom % 8;
    if (tenths >= 5) tenths++;
    ring_phase_ns = 3.0 + 0.1 * tenths;
    #(ring_phase_ns);
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  // four lanes on one ring, as nodes 1 to 4 of the top
  logic [LANES-1:0]      err_valid = '0;
  logic                  ring_in_valid = 1'b0;
  logic [15:0]           ring_in_data = '0;
  wire  [LANES:0]        hop_valid;
  wire  [LANES:0][15:0]  hop_data;
  wire                   ring_out_valid = hop_valid[LANES];
  wire  [15:0]           ring_out_data = hop_data[LANES];

  assign hop_valid[0] = ring_in_valid;
  assign hop_data[0] = ring_in_data;

  wire [LANES-1:0]       probe_valid;
  wire [LANES-1:0]       probe_write;
  wire [LANES-1:0][7:0]  probe_address;
  wire [LANES-1:0][15:0] probe_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    wire        reg_valid;
    wire        reg_write;
    wire [7:0]  reg_address;
    wire [15:0] reg_write_data;
    wire        reg_done;
    wire [15:0] reg_read_data;
    wire        reg_error;
    wire [1:0]  lane_id = 2'(lane);

    nlf_ring_node u_ring_node (
      .ring_clk(ring_clk),
      .ring_rst_n(ring_rst_n),
      .node_id({1'b0, lane_id} + 3'd1),
      .ring_in_valid(hop_valid[lane]),
      .ring_in_data(hop_data[lane]),
      .ring_out_valid(hop_valid[lane + 1]),
      .ring_out_data(hop_data[lane + 1]),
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
      .lane_id(lane_id),
      .busy(lane_id[0]),
      .waiting(8'h40 + 8'(lane)),
      .win_finished(2'd0),
      .err_valid(err_valid[lane]),
      .out_valid(1'b0),
      .out_ready(1'b0),
      .out_keep(8'd0)
    );

    // what the register block sees of each access
    assign probe_valid[lane] = u_registers.reg_valid;
    assign probe_write[lane] = u_registers.reg_write;
    assign probe_address[lane] = u_registers.reg_address;
    assign probe_data[lane] = u_registers.reg_write_data;
  end

  // bench state
  string  case_name = "start";
  int     mismatches = 0;
  longint core_edge = 0;
  longint ring_edge = 0;

  function automatic void mismatch(input string what);
    mismatches++;
    if (mismatches <= PRINTED_FAILURES)
      $display("BENCH FAIL %s: %s (core edge %0d, ring edge %0d)", case_name, what, core_edge, ring_edge);
  endfunction

  // core side: resets and error events
  int     core_reset_left = 60;
  int     core_reset_length = CORE_RESET_CYCLES;
  int     core_reset_after_take = -1;
  int     core_reset_take_lane = 0;
  longint core_reset_due = -1;
  longint reset_ring_edge = 0;
  int     event_percent = 0;
  int     burst_left [LANES];
  int     event_mode [LANES];
  bit     errors_write;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      burst_left[lane] = 0;
      event_mode[lane] = EVENT_FREE;
    end
  end

  // An errors write is seen here in the cycle in which the register block takes it, so an event forced now
  // lands in exactly the clear's cycle.
  always @(negedge clk) begin : core_drive
    if (core_edge + 1 == core_reset_due) begin
      core_reset_left = core_reset_length;
      core_reset_due = -1;
    end
    if (core_reset_left > 0) begin
      if (rst_n === 1'b1) reset_ring_edge = ring_edge;
      rst_n = 1'b0;
      core_reset_left--;
    end else begin
      rst_n = 1'b1;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      errors_write = probe_valid[lane] === 1'b1 && probe_write[lane] === 1'b1 && probe_address[lane] == LANE_ERRORS;
      if (errors_write && event_mode[lane] != EVENT_FREE) begin
        err_valid[lane] = event_mode[lane] == EVENT_ON;
      end else if (burst_left[lane] > 0) begin
        err_valid[lane] = 1'b1;
        burst_left[lane]--;
      end else begin
        err_valid[lane] = event_percent > 0 && int'($urandom % 100) < event_percent;
      end
    end
  end

  // scoreboard of the error counts
  int     model_count [LANES];
  int     clear_kind [LANES];
  int     takes [LANES];
  longint take_edge [LANES];
  logic   take_write [LANES];
  logic [7:0]  take_address [LANES];
  logic [15:0] take_data [LANES];
  int     take_count [LANES];
  int     take_clear_kind [LANES];
  bit     core_in_reset = 1'b1;
  longint core_reset_first = 0;
  bit     clear_now;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      model_count[lane] = 0;
      clear_kind[lane] = CLEAR_NONE;
      takes[lane] = 0;
    end
  end

  always @(posedge clk) begin : scoreboard
    core_edge++;
    if (rst_n !== 1'b1) begin
      if (!core_in_reset) core_reset_first = core_edge;
      core_in_reset = 1'b1;
    end else begin
      core_in_reset = 1'b0;
    end

    for (int lane = 0; lane < LANES; lane++) begin
      if (rst_n !== 1'b1) begin
        model_count[lane] = 0;
        clear_kind[lane] = CLEAR_NONE;
      end else begin
        if ($isunknown(probe_valid[lane]) || $isunknown(err_valid[lane]))
          mismatch($sformatf("lane %0d reg_valid or err_valid unknown", lane));
        clear_now = 1'b0;
        if (probe_valid[lane] === 1'b1) begin
          takes[lane]++;
          take_edge[lane] = core_edge;
          take_write[lane] = probe_write[lane];
          take_address[lane] = probe_address[lane];
          take_data[lane] = probe_data[lane];
          take_count[lane] = model_count[lane];
          take_clear_kind[lane] = clear_kind[lane];
          clear_now = probe_write[lane] === 1'b1 && probe_address[lane] == LANE_ERRORS && probe_data[lane][0] === 1'b1;
          if (lane == core_reset_take_lane && core_reset_after_take > 0) begin
            core_reset_due = core_edge + core_reset_after_take;
            core_reset_after_take = -1;
          end
        end
        // the clear acts first, and the cycle's event is counted after it
        if (clear_now) begin
          model_count[lane] = 0;
          clear_kind[lane] = err_valid[lane] ? CLEAR_WITH_EVENT : CLEAR_WITHOUT_EVENT;
        end
        if (err_valid[lane] === 1'b1 && model_count[lane] < COUNT_LIMIT) model_count[lane]++;
      end
    end
  end

  // ring master and monitor
  longint reset_low_from = 1;
  longint reset_low_until = RING_RESET_EDGES + 2;
  longint ring_start_edge = RING_RESET_EDGES + 2 + RING_FIRST_EDGE;
  int     reset_after_header = -1;
  int     core_reset_after_header = -1;
  longint core_reset_edge = -1;
  bit     ring_started = 1'b0;

  bit          send_pending = 1'b0;
  int          send_step = 0;
  logic [15:0] send_header = '0;
  logic [15:0] send_data = '0;
  bit          drop_expected = 1'b0;
  bit          access_open = 1'b0;
  longint      header_edge = 0;
  int          access_lane = -1;
  longint      node_answer_edge = -1;
  int          flits_seen = 0;
  logic [15:0] answer_header = '0;
  logic [15:0] answer_data = '0;
  longint      answer_edge = 0;

  always @(posedge ring_clk) begin : ring_side
    ring_edge++;
    if (ring_edge == reset_low_until) ring_started = 1'b1;

    // flits leaving the last node
    if (ring_started) begin
      if ($isunknown(ring_out_valid)) begin
        mismatch("ring_out_valid unknown");
      end else if (ring_out_valid) begin
        if (!access_open || flits_seen >= 2) begin
          mismatch($sformatf("flit %h at ring_out with no access in flight", ring_out_data));
        end else if (flits_seen == 0) begin
          answer_header = ring_out_data;
          answer_edge = ring_edge;
          flits_seen = 1;
        end else begin
          answer_data = ring_out_data;
          flits_seen = 2;
          access_open = 1'b0;
        end
      end else if (access_open && flits_seen == 1) begin
        mismatch($sformatf("response header %h without its data flit", answer_header));
        access_open = 1'b0;
      end
      // the lane's own node takes the request off the ring, so its next flit is the response header
      if (access_open && access_lane >= 0 && node_answer_edge < 0 && hop_valid[access_lane + 1] === 1'b1)
        node_answer_edge = ring_edge;
      if (access_open && flits_seen == 0 && ring_edge >= header_edge + RESPONSE_DEADLINE) begin
        if (!drop_expected) mismatch($sformatf("no response to %h within 24 ring cycles", send_header));
        access_open = 1'b0;
      end
    end

    // flits into the first node
    case (send_step)
      0: begin
        if (send_pending && ring_edge + 1 >= ring_start_edge) begin
          ring_in_valid <= 1'b1;
          ring_in_data <= send_header;
          header_edge = ring_edge + 1;
          access_lane = send_header[13:11] >= 1 && send_header[13:11] <= LANES ? int'(send_header[13:11]) - 1 : -1;
          node_answer_edge = -1;
          flits_seen = 0;
          access_open = 1'b1;
          send_pending = 1'b0;
          send_step = 1;
          if (reset_after_header >= 0) begin
            reset_low_from = header_edge + reset_after_header;
            reset_low_until = reset_low_from + RING_RESET_EDGES;
            ring_start_edge = reset_low_until + RING_FIRST_EDGE;
            reset_after_header = -1;
          end
          if (core_reset_after_header >= 0) begin
            core_reset_edge = header_edge + core_reset_after_header;
            core_reset_after_header = -1;
          end
        end else begin
          ring_in_valid <= 1'b0;
          ring_in_data <= '0;
        end
      end
      1: begin
        ring_in_data <= send_data;
        send_step = 2;
      end
      default: begin
        ring_in_valid <= 1'b0;
        ring_in_data <= '0;
        send_step = 0;
      end
    endcase

    // resets for the next edge
    ring_rst_n <= !(ring_edge + 1 >= reset_low_from && ring_edge + 1 < reset_low_until);
    if (ring_edge == core_reset_edge) core_reset_left = core_reset_length;
  end

  // accesses
  bit answered;
  int response_edges;
  int access_takes;
  int lane_takes [LANES];
  int other_takes;

  task automatic ring_packet(input logic [15:0] header, input logic [15:0] data, input bit dropped);
    int takes_before [LANES];
    wait (!send_pending && send_step == 0 && !access_open);
    takes_before = takes;
    send_header = header;
    send_data = data;
    drop_expected = dropped;
    send_pending = 1'b1;
    wait (!send_pending);
    wait (!access_open);
    answered = flits_seen == 2;
    response_edges = int'(answer_edge - header_edge);
    for (int lane = 0; lane < LANES; lane++) lane_takes[lane] = takes[lane] - takes_before[lane];
  endtask

  task automatic ring_access(input int lane, input logic [1:0] op, input logic [7:0] address,
                             input logic [15:0] data, input bit dropped);
    ring_packet({op, 3'(lane + 1), 3'b000, address}, data, dropped);
    access_takes = lane_takes[lane];
    other_takes = 0;
    for (int other = 0; other < LANES; other++)
      if (other != lane) other_takes += lane_takes[other];
    if (other_takes != 0) mismatch($sformatf("an access to lane %0d was taken by another lane", lane));
  endtask

  function automatic string register_name(input logic [7:0] address);
    case (address)
      LANE_ID: return "LANE_ID";
      LANE_STATUS: return "LANE_STATUS";
      LANE_WINDOWS: return "LANE_WINDOWS";
      LANE_CHILDREN_LO: return "LANE_CHILDREN_LO";
      LANE_CHILDREN_HI: return "LANE_CHILDREN_HI";
      LANE_ERRORS: return "LANE_ERRORS";
      LANE_SCRATCH: return "LANE_SCRATCH";
      default: return $sformatf("address %h", address);
    endcase
  endfunction

  function automatic string clear_note(input int kind);
    case (kind)
      CLEAR_WITH_EVENT: return "after a clear with an event in its cycle";
      CLEAR_WITHOUT_EVENT: return "after a clear without an event in its cycle";
      default: return "with no clear since the core reset";
    endcase
  endfunction

  function automatic logic [15:0] lane_id_value(input int lane);
    return {8'h4C, METAL_REVISION, 2'b00, 2'(lane)};
  endfunction

  function automatic bit response_is(input int lane, input string what, input logic [7:0] address,
                                     input logic [1:0] expect_op, input logic [15:0] expect_data);
    logic [15:0] expect_header;
    expect_header = {expect_op, 3'(lane + 1), 3'b000, address};
    if (!answered) begin
      mismatch($sformatf("lane %0d %s got no response", lane, what));
      return 1'b0;
    end
    if (answer_header[13:0] !== expect_header[13:0]) begin
      mismatch($sformatf("lane %0d %s answered with header %h, expected %h", lane, what, answer_header,
                         expect_header));
      return 1'b0;
    end
    if (answer_header[15:14] !== expect_op || answer_data !== expect_data) begin
      mismatch($sformatf("lane %0d %s answered with op %0d data %h, expected op %0d data %h", lane, what,
                         answer_header[15:14], answer_data, expect_op, expect_data));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic read_register(input int lane, input logic [7:0] address, input logic [15:0] expected);
    ring_access(lane, OP_READ, address, 16'($urandom), 1'b0);
    void'(response_is(lane, {"read of ", register_name(address)}, address, OP_RESPONSE, expected));
  endtask

  task automatic read_error(input int lane, input logic [7:0] address);
    ring_access(lane, OP_READ, address, 16'($urandom), 1'b0);
    void'(response_is(lane, {"read of ", register_name(address)}, address, OP_ERROR, 16'h0000));
  endtask

  task automatic write_register(input int lane, input logic [7:0] address, input logic [15:0] data,
                                input logic [1:0] expect_op);
    ring_access(lane, OP_WRITE, address, data, 1'b0);
    void'(response_is(lane, $sformatf("write of %h to %s", data, register_name(address)), address, expect_op,
                      expect_op == OP_RESPONSE ? data : 16'h0000));
  endtask

  // a LANE_ERRORS read returns the count as it stood in the cycle that the core took the read
  task automatic read_errors(input int lane);
    int expected;
    ring_access(lane, OP_READ, LANE_ERRORS, 16'h0000, 1'b0);
    if (access_takes != 1) begin
      mismatch($sformatf("lane %0d took a LANE_ERRORS read %0d times", lane, access_takes));
      return;
    end
    expected = take_count[lane];
    if (!answered || answer_header !== {OP_RESPONSE, 3'(lane + 1), 3'b000, LANE_ERRORS}) begin
      void'(response_is(lane, "read of LANE_ERRORS", LANE_ERRORS, OP_RESPONSE, 16'(expected)));
    end else if (answer_data !== 16'(expected)) begin
      mismatch($sformatf("lane %0d LANE_ERRORS reads %h, expected %h %s", lane, answer_data, 16'(expected),
                         clear_note(take_clear_kind[lane])));
      // take over the count read, so that one fault is reported once
      if (!$isunknown(answer_data)) begin
        model_count[lane] = model_count[lane] + int'(answer_data) - expected;
        if (model_count[lane] < 0) model_count[lane] = 0;
        if (model_count[lane] > COUNT_LIMIT) model_count[lane] = COUNT_LIMIT;
      end
    end
  endtask

  // a write to LANE_ERRORS with the event of its cycle forced on or off
  task automatic write_errors(input int lane, input logic [15:0] data, input int mode);
    event_mode[lane] = mode;
    write_register(lane, LANE_ERRORS, data, OP_RESPONSE);
    event_mode[lane] = EVENT_FREE;
    if (access_takes != 1)
      mismatch($sformatf("lane %0d took the write of %h to LANE_ERRORS %0d times", lane, data, access_takes));
    else if (take_write[lane] !== 1'b1 || take_address[lane] !== LANE_ERRORS || take_data[lane] !== data)
      mismatch($sformatf("lane %0d register block took write %b address %h data %h for a write of %h to LANE_ERRORS",
                         lane, take_write[lane], take_address[lane], take_data[lane], data));
  endtask

  task automatic events(input int lane, input int count);
    burst_left[lane] = count;
    while (burst_left[lane] != 0) @(posedge clk);
    repeat (3) @(posedge clk);
  endtask

  task automatic events_all(input int count);
    for (int lane = 0; lane < LANES; lane++) burst_left[lane] = count;
    for (int lane = 0; lane < LANES; lane++)
      while (burst_left[lane] != 0) @(posedge clk);
    repeat (3) @(posedge clk);
  endtask

  task automatic idle_ring();
    wait (!send_pending && send_step == 0 && !access_open);
  endtask

  task automatic core_reset(input int cycles);
    core_reset_left = cycles;
    while (core_reset_left != 0 || rst_n !== 1'b1) @(posedge clk);
  endtask

  // the node sees the end of a core reset two ring edges late, so the next header is taken at the third
  task automatic after_core_reset();
    while (core_reset_left != 0 || rst_n !== 1'b1) @(posedge clk);
    @(posedge clk);
    repeat (2) @(posedge ring_clk);
  endtask

  task automatic ring_reset_now();
    idle_ring();
    @(negedge clk);
    reset_low_from = ring_edge + 2;
    reset_low_until = reset_low_from + RING_RESET_EDGES;
    ring_start_edge = reset_low_until + RING_FIRST_EDGE;
    while (ring_edge < ring_start_edge) @(posedge ring_clk);
  endtask

  // registers
  task automatic check_registers();
    logic [15:0] scratch;
    logic [15:0] passing [5] = '{16'h2812, 16'h7FFF, 16'h8805, 16'hE005, 16'h0005};

    case_name = "reset values";
    for (int lane = 0; lane < LANES; lane++) begin
      read_register(lane, LANE_ID, lane_id_value(lane));
      read_errors(lane);
      read_register(lane, LANE_STATUS, {8'h40 + 8'(lane), 7'd0, 1'(lane % 2)});
      read_register(lane, LANE_WINDOWS, 16'h0000);
      read_register(lane, LANE_CHILDREN_LO, 16'h0000);
      read_register(lane, LANE_CHILDREN_HI, 16'h0000);
    end

    case_name = "other registers";
    for (int lane = 0; lane < LANES; lane++) begin
      scratch = 16'h3C00 ^ 16'(lane * 16'h0111);
      write_register(lane, LANE_SCRATCH, scratch, OP_RESPONSE);
      read_register(lane, LANE_SCRATCH, scratch);
      write_register(lane, LANE_ID, 16'hFFFF, OP_ERROR);
      write_register(lane, LANE_STATUS, 16'h0001, OP_ERROR);
      write_register(lane, LANE_WINDOWS, 16'h1235, OP_ERROR);
      write_register(lane, LANE_CHILDREN_LO, 16'h0101, OP_ERROR);
      write_register(lane, LANE_CHILDREN_HI, 16'h8001, OP_ERROR);
      write_register(lane, 8'h07, 16'h0001, OP_ERROR);
      read_error(lane, 8'h07);
      read_error(lane, 8'hFF);
      read_register(lane, LANE_ID, lane_id_value(lane));
      read_register(lane, LANE_WINDOWS, 16'h0000);
      read_register(lane, LANE_SCRATCH, scratch);
      read_errors(lane);
    end

    // nodes 0 and 5 to 7 are not on this ring, and no node takes responses
    case_name = "passing packets";
    foreach (passing[index]) begin
      ring_packet(passing[index], 16'hBEEF ^ 16'(index), 1'b0);
      if (!answered || answer_header !== passing[index] || answer_data !== (16'hBEEF ^ 16'(index))
          || response_edges != LANES)
        mismatch($sformatf("packet %h %h came out as %h %h after %0d ring edges, expected unchanged after %0d",
                           passing[index], 16'hBEEF ^ 16'(index), answer_header, answer_data, response_edges,
                           LANES));
      foreach (lane_takes[lane])
        if (lane_takes[lane] != 0) mismatch($sformatf("lane %0d took packet %h", lane, passing[index]));
    end
  endtask

  // clears
  task automatic check_clears();
    int mode;

    case_name = "clear without an event";
    event_percent = 0;
    for (int lane = 0; lane < LANES; lane++) events(lane, 10 + 7 * lane);
    for (int lane = 0; lane < LANES; lane++) read_errors(lane);
    write_errors(0, 16'h0001, EVENT_OFF);
    for (int lane = 0; lane < LANES; lane++) read_errors(lane);
    write_errors(3, 16'hA5A5, EVENT_OFF);
    read_errors(3);

    case_name = "clear with an event";
    write_errors(1, 16'h0001, EVENT_ON);
    read_errors(1);
    write_errors(2, 16'hFFFF, EVENT_ON);
    read_errors(2);
    events(2, 6);
    read_errors(2);
    write_errors(0, 16'h8001, EVENT_ON);
    read_errors(0);
    read_errors(3);

    // events in the cycles around each clear as well
    case_name = "clears among random events";
    event_percent = 30;
    for (int round = 0; round < 24; round++) begin
      mode = round / LANES % 3 == 0 ? EVENT_ON : round / LANES % 3 == 1 ? EVENT_OFF : EVENT_FREE;
      write_errors(round % LANES, 16'($urandom) | 16'h0001, mode);
      read_errors(round % LANES);
    end
    event_percent = 0;
    repeat (4) @(posedge clk);
    for (int lane = 0; lane < LANES; lane++) read_errors(lane);
  endtask

  task automatic check_bit0_clear();
    logic [15:0] values [4] = '{16'h0000, 16'hFFFE, 16'h8000, 16'h5A5A};

    case_name = "write with bit 0 clear";
    event_percent = 0;
    events_all(25);
    for (int lane = 0; lane < LANES; lane++) begin
      write_errors(lane, values[lane], EVENT_OFF);
      read_errors(lane);
    end

    case_name = "write with bit 0 clear and an event";
    for (int lane = 0; lane < LANES; lane++) begin
      write_errors(lane, 16'h0002 << (2 * lane), EVENT_ON);
      read_errors(lane);
    end
  endtask

  task automatic clear_at_limit(input int lane, input logic [15:0] data, input int mode);
    write_errors(lane, data, mode);
    if (take_count[lane] != COUNT_LIMIT)
      mismatch($sformatf("lane %0d took the write to LANE_ERRORS at a count of %h, not at 0xFFFF", lane,
                         16'(take_count[lane])));
    read_errors(lane);
  endtask

  task automatic check_saturation();
    case_name = "saturation";
    event_percent = 0;
    events_all(SATURATE_CYCLES);
    for (int lane = 0; lane < LANES; lane++) read_errors(lane);
    events_all(10);
    for (int lane = 0; lane < LANES; lane++) begin
      if (model_count[lane] != COUNT_LIMIT) mismatch($sformatf("lane %0d count did not reach 0xFFFF", lane));
      read_errors(lane);
    end

    case_name = "clear at 0xFFFF";
    clear_at_limit(0, 16'h0001, EVENT_OFF);
    clear_at_limit(1, 16'h0001, EVENT_ON);
    clear_at_limit(2, 16'hFFFE, EVENT_ON);
    read_errors(3);
    events_all(SATURATE_CYCLES);
    clear_at_limit(0, 16'hFFFF, EVENT_ON);
    clear_at_limit(1, 16'h8001, EVENT_OFF);
    clear_at_limit(2, 16'h0001, EVENT_ON);
    clear_at_limit(3, 16'h0001, EVENT_OFF);
    for (int lane = 0; lane < LANES; lane++) read_errors(lane);
  endtask

  // core resets
  task automatic clear_under_core_reset(input int lane, input string when, input int step, output bit taken);
    int          takes_before;
    bit          sent_before;
    logic [15:0] data;

    events(lane, 30);
    data = 16'h0001 | 16'(step << 8);
    takes_before = takes[lane];
    core_reset_length = CORE_RESET_CYCLES;
    event_mode[lane] = step % 2 ? EVENT_ON : EVENT_OFF;
    ring_access(lane, OP_WRITE, LANE_ERRORS, data, 1'b0);
    event_mode[lane] = EVENT_FREE;
    after_core_reset();
    taken = takes[lane] != takes_before;
    sent_before = node_answer_edge >= 0 && node_answer_edge <= reset_ring_edge;
    if (takes[lane] - takes_before > 1)
      mismatch($sformatf("lane %0d took the write of %h %0d times", lane, data, takes[lane] - takes_before));
    if (taken && take_edge[lane] >= core_reset_first)
      mismatch($sformatf("lane %0d took the write of %h after the core reset", lane, data));
    if (!answered) begin
      mismatch($sformatf("lane %0d write of %h during a core reset got no response", lane, data));
    end else if (answer_header === {OP_RESPONSE, 3'(lane + 1), 3'b000, LANE_ERRORS} && answer_data === data) begin
      if (!taken)
        mismatch($sformatf("lane %0d write of %h answered as done though the core never took it", lane, data));
    end else if (sent_before) begin
      void'(response_is(lane, $sformatf("write of %h to LANE_ERRORS", data), LANE_ERRORS, OP_RESPONSE, data));
    end else if (answer_header !== {OP_ERROR, 3'(lane + 1), 3'b000, LANE_ERRORS} || answer_data !== 16'h0000) begin
      mismatch($sformatf("lane %0d write of %h during a core reset answered with %h %h", lane, data, answer_header,
                         answer_data));
    end
    $display("core reset %s a clear of lane %0d (%s event): %s, op %0d%s", when, lane, step % 2 ? "with" : "without",
             taken ? "taken" : "not taken", answer_header[15:14],
             sent_before ? ", response header sent before the reset" : "");
    read_errors(lane);
    events(lane, 4);
    read_errors(lane);
  endtask

  task automatic check_core_resets(input int lane);
    int     edges;
    bit     taken;
    bit     seen_untaken = 1'b0;
    bit     seen_taken = 1'b0;

    case_name = "core reset before a clear";
    event_percent = 0;
    events_all(20);
    core_reset(CORE_RESET_CYCLES);
    after_core_reset();
    write_errors(lane, 16'h0001, EVENT_ON);
    edges = response_edges;
    for (int other = 0; other < LANES; other++) read_errors(other);
    events(lane, 5);
    write_errors(lane, 16'h0001, EVENT_OFF);
    read_errors(lane);

    // an access wholly inside a core reset is answered with an error and has no effect
    case_name = "core reset across a clear";
    events(lane, 20);
    core_reset_left = 4 * CORE_RESET_CYCLES;
    repeat (CORE_RESET_CYCLES + 20) @(posedge clk);
    event_mode[lane] = EVENT_ON;
    ring_access(lane, OP_WRITE, LANE_ERRORS, 16'h0001, 1'b0);
    event_mode[lane] = EVENT_FREE;
    void'(response_is(lane, "write of 0001 to LANE_ERRORS in a core reset", LANE_ERRORS, OP_ERROR, 16'h0000));
    if (access_takes != 0) mismatch($sformatf("lane %0d took an access during a core reset", lane));
    after_core_reset();
    read_errors(lane);
    events(lane, 2);
    read_errors(lane);

    // A normal response is accepted only where the core took the write before the reset, and is required where the
    // node had sent its response header before the reset. An error response is accepted at the other edges, also
    // after a take, since the node can see the core reset ahead of the acknowledge.
    case_name = "core reset during a clear";
    for (int start = 0; start < edges; start++) begin
      core_reset_after_header = start;
      clear_under_core_reset(lane, $sformatf("from ring edge %0d after the header of", start), start, taken);
      if (taken) seen_taken = 1'b1;
      else seen_untaken = 1'b1;
    end
    if (!seen_untaken || !seen_taken)
      mismatch("the core reset sweep missed the edges before the core takes a clear or after it");

    case_name = "core reset after the core takes a clear";
    for (int delay = 1; delay <= 12; delay++) begin
      core_reset_take_lane = lane;
      core_reset_after_take = delay;
      clear_under_core_reset(lane, $sformatf("from core edge %0d after the take of", delay), delay, taken);
      if (!taken) mismatch($sformatf("lane %0d did not take the clear ahead of the core reset", lane));
    end

    case_name = "core reset after a clear";
    events(lane, 12);
    write_errors(lane, 16'h0001, EVENT_ON);
    read_errors(lane);
    core_reset(CORE_RESET_CYCLES);
    after_core_reset();
    for (int other = 0; other < LANES; other++) read_errors(other);
  endtask

  // ring resets
  task automatic check_ring_resets(input int lane);
    int  edges;
    int  takes_before;
    bit  taken;
    bit  seen_untaken = 1'b0;
    bit  seen_taken = 1'b0;
    logic [15:0] data;

    case_name = "ring reset before a clear";
    event_percent = 0;
    events(lane, 20);
    ring_reset_now();
    write_errors(lane, 16'h0001, EVENT_ON);
    edges = response_edges;
    read_errors(lane);

    // the access gets no response, and the count is cleared exactly when the core took it
    case_name = "ring reset during a clear";
    for (int start = 0; start < edges; start++) begin
      events(lane, 40);
      data = 16'h0001 | 16'(start << 8);
      takes_before = takes[lane];
      reset_after_header = start;
      event_mode[lane] = start % 2 ? EVENT_ON : EVENT_OFF;
      ring_access(lane, OP_WRITE, LANE_ERRORS, data, 1'b1);
      event_mode[lane] = EVENT_FREE;
      if (answered)
        mismatch($sformatf("lane %0d write of %h dropped by a ring reset got a response %h %h", lane, data,
                           answer_header, answer_data));
      while (ring_edge < ring_start_edge) @(posedge ring_clk);
      taken = takes[lane] != takes_before;
      if (takes[lane] - takes_before > 1)
        mismatch($sformatf("lane %0d took the write of %h %0d times", lane, data, takes[lane] - takes_before));
      if (taken) seen_taken = 1'b1;
      else seen_untaken = 1'b1;
      read_errors(lane);
      $display("ring reset from ring edge %0d after the header of a clear of lane %0d (%s event): %s, LANE_ERRORS %h",
               start, lane, start % 2 ? "with" : "without", taken ? "taken" : "not taken", answer_data);
    end
    if (!seen_untaken || !seen_taken)
      mismatch("the ring reset sweep missed the edges before the core takes a clear or after it");

    case_name = "ring reset after a clear";
    events(lane, 9);
    write_errors(lane, 16'h0001, EVENT_OFF);
    ring_reset_now();
    read_errors(lane);
    events(lane, 2);
    read_errors(lane);
  endtask

  initial begin : steps
    after_core_reset();
    while (ring_edge < ring_start_edge) @(posedge ring_clk);
    $display("ring clock phase %.1f ns", ring_phase_ns);

    check_registers();
    check_clears();
    check_bit0_clear();
    check_saturation();
    check_core_resets(1);
    check_ring_resets(3);
    check_ring_resets(0);

    case_name = "lane numbers";
    for (int lane = 0; lane < LANES; lane++) begin
      read_register(lane, LANE_ID, lane_id_value(lane));
      read_errors(lane);
    end

    idle_ring();
    repeat (40) @(posedge ring_clk);
    $display("FIGURE cycles %0d", core_edge);
    if (mismatches == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", mismatches);
      $error("%0d mismatches", mismatches);
    end
    $finish;
  end

  initial begin : time_limit
    #(TIME_LIMIT_NS * 1ns);
    mismatch("time limit reached");
    $display("BENCH FAIL %0d mismatches", mismatches);
    $error("time limit reached");
    $finish;
  end

endmodule
