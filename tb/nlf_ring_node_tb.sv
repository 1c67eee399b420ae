`timescale 1ns/1ps

module nlf_ring_node_tb;

  localparam int NODES = 5;

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_RESPONSE = 2'd2;
  localparam logic [1:0] OP_ERROR = 2'd3;

  // register blocks: four stored registers, two read-only serial registers, nothing above
  localparam int STORED = 4;
  localparam logic [7:0] SERIAL_FIRST = 8'h04;
  localparam logic [7:0] SERIAL_LAST = 8'h05;

  localparam int RESPONSE_EDGES = 24;
  localparam int CORE_ANSWER_CYCLES = 3;
  localparam int RING_RESET_EDGES = 4;
  localparam int RING_FIRST_EDGE = 5;
  localparam int CORE_RESET_CYCLES = 40;
  localparam int CORE_FIRST_PERIODS = 3;
  localparam int PRINTED_FAILURES = 200;
  localparam longint TIME_LIMIT_NS = 3000000;

  // The bench draws its own numbers from +seed, so that both simulators run the same cases for a seed.
  int unsigned seed = 1;
  int unsigned random_state = 32'h2545F491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_in(input int low, input int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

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

  // The seed places the ring edges at a tenth of a nanosecond other than 0 and 5, so that no ring edge meets a
  // core edge, at which the bench drives and samples the core side.
  initial begin
    int tenths;
    void'($value$plusargs("seed=%d", seed));
    random_state ^= seed * 32'h9E3779B9;
    if (random_state == 0) random_state = 1;
    tenths = random_in(1, 8);
    if (tenths >= 5) tenths++;
    ring_phase_ns = 3.0 + 0.1 * tenths;
    #(ring_phase_ns);
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  // five nodes on one ring, as on the top
  logic                   ring_in_valid = 1'b0;
  logic [15:0]            ring_in_data = '0;
  wire  [NODES:0]         hop_valid;
  wire  [NODES:0][15:0]   hop_data;
  wire                    ring_out_valid = hop_valid[NODES];
  wire  [15:0]            ring_out_data = hop_data[NODES];

  assign hop_valid[0] = ring_in_valid;
  assign hop_data[0] = ring_in_data;

  wire  [NODES-1:0]       reg_valid;
  wire  [NODES-1:0]       reg_write;
  wire  [NODES-1:0][7:0]  reg_address;
  wire  [NODES-1:0][15:0] reg_write_data;
  logic [NODES-1:0]       reg_done = '0;
  logic [NODES-1:0][15:0] reg_read_data = '0;
  logic [NODES-1:0]       reg_error = '0;

  for (genvar node = 0; node < NODES; node++) begin : nodes
    nlf_ring_node u_ring_node (
      .ring_clk(ring_clk),
      .ring_rst_n(ring_rst_n),
      .node_id(3'(node)),
      .ring_in_valid(hop_valid[node]),
      .ring_in_data(hop_data[node]),
      .ring_out_valid(hop_valid[node + 1]),
      .ring_out_data(hop_data[node + 1]),
      .clk(clk),
      .rst_n(rst_n),
      .reg_valid(reg_valid[node]),
      .reg_write(reg_write[node]),
      .reg_address(reg_address[node]),
      .reg_write_data(reg_write_data[node]),
      .reg_done(reg_done[node]),
      .reg_read_data(reg_read_data[node]),
      .reg_error(reg_error[node])
    );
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

  function automatic bit is_stored(input logic [7:0] address);
    return address < 8'(STORED);
  endfunction

  function automatic bit is_serial(input logic [7:0] address);
    return address >= SERIAL_FIRST && address <= SERIAL_LAST;
  endfunction

  function automatic logic [15:0] reset_value(input int node, input int address);
    return {4'hA, 1'b0, 3'(node), 8'(address)};
  endfunction

  // core edges and resets
  int      core_reset_left = 60;
  int      core_reset_cycles = CORE_RESET_CYCLES;
  int      core_resets = 0;
  bit      core_in_reset = 1'b1;
  longint  reset_core_edge = 0;
  realtime release_time = 0;
  logic [15:0] expected_stored [NODES][STORED];

  always @(posedge clk) begin : core_edges
    core_edge++;
    if (rst_n !== 1'b1) begin
      if (!core_in_reset) begin
        reset_core_edge = core_edge;
        core_resets++;
      end
      core_in_reset = 1'b1;
      for (int node = 0; node < NODES; node++)
        for (int address = 0; address < STORED; address++) expected_stored[node][address] = reset_value(node, address);
    end else if (core_in_reset) begin
      core_in_reset = 1'b0;
      release_time = $realtime;
    end
  end

  // register blocks
  int          latency [NODES] = '{default: 1};
  logic [15:0] stored [NODES][STORED];
  logic [11:0] serial [NODES];
  bit          serving [NODES];
  int          serve_age [NODES];
  int          serve_latency [NODES];
  logic [15:0] answer_data [NODES];
  logic        answer_error [NODES];
  int          takes [NODES] = '{default: 0};
  longint      take_edge [NODES];
  logic        take_write [NODES];
  logic [7:0]  take_address [NODES];
  logic [15:0] take_data [NODES];
  longint      done_edge [NODES];
  longint      slow_cycles = 0;
  int          reset_take_node = -1;
  int          reset_after_take = -1;
  longint      reset_due = -1;

  // the access is carried out in the cycle of reg_valid, and reg_done follows latency cycles later
  function automatic void take(input int node);
    logic [7:0] address;
    address = reg_address[node];
    takes[node]++;
    take_edge[node] = core_edge;
    take_write[node] = reg_write[node];
    take_address[node] = address;
    take_data[node] = reg_write_data[node];
    done_edge[node] = -1;
    answer_error[node] = 1'b0;
    if (reg_write[node]) begin
      answer_data[node] = reg_write_data[node];
      if (is_stored(address)) stored[node][address[1:0]] = reg_write_data[node];
      else answer_error[node] = 1'b1;
    end else if (is_stored(address)) begin
      answer_data[node] = stored[node][address[1:0]];
    end else if (is_serial(address)) begin
      answer_data[node] = {address[3:0], serial[node]};
    end else begin
      answer_error[node] = 1'b1;
    end
    if (answer_error[node]) answer_data[node] = 16'(random_word());
    serial[node]++;
    serving[node] = 1'b1;
    serve_age[node] = 0;
    serve_latency[node] = latency[node];
    if (node == reset_take_node && reset_after_take > 0) begin
      reset_due = core_edge + reset_after_take;
      reset_after_take = -1;
    end
  endfunction

  // Everything on the core side changes half a cycle ahead of the edge that samples it, and read data is random
  // outside reg_done. The response bound holds for register blocks that answer within three cycles, so every cycle
  // that a block here spends past the third is counted, and the ring monitor adds them to the bound.
  always @(negedge clk) begin : core_side
    if (core_edge + 1 == reset_due) begin
      core_reset_left = core_reset_cycles;
      reset_due = -1;
    end
    if (core_reset_left > 0) begin
      rst_n = 1'b0;
      core_reset_left--;
    end else begin
      rst_n = 1'b1;
    end

    for (int node = 0; node < NODES; node++) begin
      reg_done[node] = 1'b0;
      reg_error[node] = 1'b0;
      reg_read_data[node] = 16'(random_word());
      if (!rst_n) begin
        serving[node] = 1'b0;
        for (int address = 0; address < STORED; address++) stored[node][address] = reset_value(node, address);
        serial[node] = 12'(node * 12'h300);
      end else begin
        if ($isunknown(reg_valid[node])) begin
          mismatch($sformatf("node %0d reg_valid unknown", node));
        end else if (reg_valid[node]) begin
          if (serving[node]) mismatch($sformatf("node %0d reg_valid while its register block serves an access", node));
          else take(node);
        end
        if (serving[node]) begin
          if (serve_age[node] == serve_latency[node]) begin
            reg_done[node] = 1'b1;
            reg_error[node] = answer_error[node];
            reg_read_data[node] = answer_data[node];
            serving[node] = 1'b0;
            done_edge[node] = core_edge + 1;
          end else begin
            if (serve_age[node] >= CORE_ANSWER_CYCLES) slow_cycles++;
            serve_age[node]++;
          end
        end
      end
    end
  end

  function automatic int slow_edges(input longint cycles);
    return int'($ceil(real'(cycles) * period_ns / ring_period_ns));
  endfunction

  // ring master and monitor
  realtime ring_edge_time = 0;
  longint  reset_low_from = 1;
  longint  reset_low_until = RING_RESET_EDGES + 2;
  longint  ring_start_edge = RING_RESET_EDGES + 2 + RING_FIRST_EDGE;
  int      reset_after_header = -1;
  int      next_request_delay = 0;
  int      core_reset_after_header = -1;
  longint  core_reset_ring_edge = -1;
  bit      ring_started = 1'b0;

  bit          send_pending = 1'b0;
  int          send_step = 0;
  logic [15:0] send_header = '0;
  logic [15:0] send_data = '0;
  bit          drop_expected = 1'b0;
  bit          access_open = 1'b0;
  bit          dropped = 1'b0;
  longint      header_edge = -1;
  longint      header_core_edge = 0;
  longint      header_slow_cycles = 0;
  bit          busy_at_header = 1'b0;
  int          header_node;
  int          allowed_edges;
  int          flits_seen = 0;
  logic [15:0] answer_header = '0;
  logic [15:0] answer_flit = '0;
  longint      answer_edge = 0;
  int          worst_response = 0;

  always @(posedge ring_clk) begin : ring_side
    ring_edge++;
    ring_edge_time = $realtime;
    if (ring_edge == reset_low_until) ring_started = 1'b1;

    if (ring_edge == header_edge) begin
      header_core_edge = core_edge;
      header_slow_cycles = slow_cycles;
      header_node = int'(send_header[13:11]);
    end
    if (ring_edge == header_edge + header_node && header_node < NODES) busy_at_header = serving[header_node];

    // flits leaving the last node, which registered them at the edge before
    if (ring_started) begin
      allowed_edges = RESPONSE_EDGES + slow_edges(slow_cycles - header_slow_cycles);
      if ($isunknown(ring_out_valid)) begin
        mismatch("ring_out_valid unknown");
      end else if (ring_out_valid) begin
        if (!access_open || flits_seen >= 2) begin
          mismatch($sformatf("flit %h at ring_out with no access in flight", ring_out_data));
        end else if (flits_seen == 0) begin
          answer_header = ring_out_data;
          answer_edge = ring_edge;
          flits_seen = 1;
          if (ring_edge - 1 - header_edge > allowed_edges)
            mismatch($sformatf("response %h to %h left ring_out %0d ring cycles after the header, allowed %0d",
                               ring_out_data, send_header, ring_edge - 1 - header_edge, allowed_edges));
          if (!send_header[15] && header_node < NODES
              && ring_edge - 1 - header_edge - (allowed_edges - RESPONSE_EDGES) > worst_response)
            worst_response = int'(ring_edge - 1 - header_edge - (allowed_edges - RESPONSE_EDGES));
        end else begin
          answer_flit = ring_out_data;
          flits_seen = 2;
          access_open = 1'b0;
        end
      end else if (access_open && flits_seen == 1) begin
        mismatch($sformatf("response header %h without its data flit", answer_header));
        access_open = 1'b0;
      end
      if (access_open && flits_seen == 0 && ring_edge - 1 - header_edge >= allowed_edges) begin
        mismatch($sformatf("no response to %h within %0d ring cycles", send_header, allowed_edges));
        access_open = 1'b0;
      end

      // an access still open when the nodes see the ring reset is dropped
      if (ring_rst_n === 1'b0 && access_open) begin
        if (!drop_expected) mismatch($sformatf("request %h cut by a ring reset", send_header));
        else if (flits_seen != 0) mismatch($sformatf("response header %h to a dropped request", answer_header));
        access_open = 1'b0;
        dropped = 1'b1;
      end
    end

    // flits into the first node
    case (send_step)
      0: begin
        if (send_pending && ring_edge + 1 >= ring_start_edge) begin
          ring_in_valid <= 1'b1;
          ring_in_data <= send_header;
          header_edge = ring_edge + 1;
          flits_seen = 0;
          access_open = 1'b1;
          dropped = 1'b0;
          send_pending = 1'b0;
          send_step = 1;
          if (reset_after_header >= 0) begin
            reset_low_from = header_edge + reset_after_header;
            reset_low_until = reset_low_from + RING_RESET_EDGES;
            ring_start_edge = reset_low_until + RING_FIRST_EDGE + next_request_delay;
            reset_after_header = -1;
          end
          if (core_reset_after_header >= 0) begin
            core_reset_ring_edge = header_edge + core_reset_after_header;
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

    // resets for the next edges
    ring_rst_n <= !(ring_edge + 1 >= reset_low_from && ring_edge + 1 < reset_low_until);
    if (ring_edge == core_reset_ring_edge) core_reset_left = core_reset_cycles;
  end

  // accesses
  int  takes_before [NODES];
  bit  answered;
  int  plain_count = 0;
  int  passing_count = 0;
  int  dropped_count = 0;
  int  next_count = 0;
  int  read_back_count = 0;
  int  interrupted_count = 0;
  int  after_reset_count = 0;

  // The bench's steps look at the ring between its edges, so that no simulator orders them against the ring's
  // own processes.
  task automatic idle_ring();
    while (send_pending || send_step != 0 || access_open) @(negedge ring_clk);
  endtask

  task automatic ring_packet(input logic [15:0] header, input logic [15:0] data, input bit drop);
    idle_ring();
    takes_before = takes;
    send_header = header;
    send_data = data;
    drop_expected = drop;
    send_pending = 1'b1;
    do @(negedge ring_clk);
    while (send_pending || access_open);
    answered = flits_seen == 2 && !dropped;
  endtask

  function automatic string access_name(input logic [1:0] op, input logic [7:0] address, input logic [15:0] data);
    if (op == OP_WRITE) return $sformatf("write of %h to address %h", data, address);
    return $sformatf("read of address %h", address);
  endfunction

  function automatic int other_takes(input int node);
    int count = 0;
    for (int other = 0; other < NODES; other++)
      if (other != node) count += takes[other] - takes_before[other];
    return count;
  endfunction

  function automatic void response_is(input int node, input string what, input logic [7:0] address,
                                      input logic [1:0] expect_op, input logic [15:0] expect_data,
                                      input bit check_data);
    logic [15:0] expect_header;
    expect_header = {expect_op, 3'(node), 3'b000, address};
    if (!answered)
      mismatch($sformatf("node %0d %s got no response", node, what));
    else if (answer_header[13:0] !== expect_header[13:0])
      mismatch($sformatf("node %0d %s answered with header %h, expected %h", node, what, answer_header, expect_header));
    else if (answer_header[15:14] !== expect_op || check_data && answer_flit !== expect_data)
      mismatch($sformatf("node %0d %s answered with op %0d data %h, expected op %0d data %h", node, what,
                         answer_header[15:14], answer_flit, expect_op, expect_data));
  endfunction

  // A request that must be carried out exactly once by its own node. A serial read is checked against the
  // value that its own take returned.
  function automatic void check_carried_out(input int node, input logic [1:0] op, input logic [7:0] address,
                                            input logic [15:0] data, input logic [15:0] stored_before,
                                            input string what);
    int          count;
    logic [1:0]  expect_op;
    logic [15:0] expect_data;
    bit          check_data;

    count = takes[node] - takes_before[node];
    if (other_takes(node) != 0) mismatch($sformatf("node %0d %s was taken by another node's core", node, what));
    if (count != 1)
      mismatch($sformatf("node %0d core took the %s %0d times", node, what, count));
    else if (take_write[node] !== op[0] || take_address[node] !== address || op == OP_WRITE && take_data[node] !== data)
      mismatch($sformatf("node %0d core took write %b address %h data %h for the %s", node, take_write[node],
                         take_address[node], take_data[node], what));

    expect_op = OP_ERROR;
    expect_data = 16'h0000;
    check_data = 1'b1;
    if (op == OP_WRITE && is_stored(address)) begin
      expect_op = OP_RESPONSE;
      expect_data = data;
      expected_stored[node][address[1:0]] = data;
    end else if (op == OP_READ && is_stored(address)) begin
      expect_op = OP_RESPONSE;
      expect_data = stored_before;
    end else if (op == OP_READ && is_serial(address)) begin
      expect_op = OP_RESPONSE;
      expect_data = answer_data[node];
      check_data = count == 1;
    end
    response_is(node, what, address, expect_op, expect_data, check_data);
  endfunction

  task automatic carried_out(input int node, input logic [1:0] op, input logic [7:0] address,
                             input logic [15:0] data, input string note);
    logic [15:0] stored_before;
    stored_before = is_stored(address) ? expected_stored[node][address[1:0]] : 16'h0000;
    ring_packet({op, 3'(node), 3'b000, address}, data, 1'b0);
    check_carried_out(node, op, address, data, stored_before, {access_name(op, address, data), note});
  endtask

  // write data differs from the register's value and from the last data the register block answered with
  function automatic logic [15:0] fresh_data(input int node, input logic [7:0] address);
    logic [15:0] data;
    do data = 16'(random_word());
    while (data == expected_stored[node][address[1:0]] || data == answer_data[node]);
    return data;
  endfunction

  // the first header after a core reset enters three ring periods or more after core edge 0
  task automatic after_core_reset();
    longint edges;
    while (core_reset_left != 0 || rst_n !== 1'b1 || core_in_reset) @(negedge ring_clk);
    edges = longint'($ceil((release_time + CORE_FIRST_PERIODS * ring_period_ns - ring_edge_time) / ring_period_ns));
    if (ring_edge + edges > ring_start_edge) ring_start_edge = ring_edge + edges;
  endtask

  // plain reads and writes
  task automatic plain_node(input int node, input int cycles, input bit every_register);
    logic [7:0]  address;
    logic [15:0] data;
    int          chosen;

    latency[node] = cycles;
    chosen = random_in(0, STORED - 1);
    for (int index = 0; index < STORED; index++) begin
      if (!every_register && index != chosen) continue;
      address = 8'(index);
      carried_out(node, OP_READ, address, 16'(random_word()), "");
      data = fresh_data(node, address);
      carried_out(node, OP_WRITE, address, data, "");
      carried_out(node, OP_READ, address, 16'(random_word()), $sformatf(" after the write of %h", data));
      plain_count += 3;
    end
    carried_out(node, OP_READ, SERIAL_FIRST, 16'(random_word()), "");
    carried_out(node, OP_READ, SERIAL_LAST, 16'(random_word()), "");
    carried_out(node, OP_READ, SERIAL_FIRST, 16'(random_word()), "");
    plain_count += 3;
    if (every_register) begin
      carried_out(node, OP_WRITE, SERIAL_LAST, 16'(random_word()), "");
      address = 8'(random_in(6, 255));
      carried_out(node, OP_READ, address, 16'(random_word()), "");
      address = 8'(random_in(6, 255));
      carried_out(node, OP_WRITE, address, 16'(random_word()), "");
      plain_count += 3;
    end
  endtask

  // nodes 5 to 7 are not on the ring, and no node takes responses
  task automatic passing_packets();
    logic [15:0] header;
    logic [15:0] data;

    for (int index = 0; index < 12; index++) begin
      if (index < 6) header = {1'b0, 1'(index), 3'(5 + index % 3), 3'b000, 8'(random_word())};
      else header = {1'b1, 1'(index), 3'(index % 8), 11'(random_word())};
      data = 16'(random_word());
      ring_packet(header, data, 1'b0);
      if (!answered || answer_header !== header || answer_flit !== data || answer_edge - header_edge != NODES)
        mismatch($sformatf("packet %h %h came out as %h %h after %0d ring edges, expected unchanged after %0d",
                           header, data, answer_header, answer_flit, answer_edge - header_edge, NODES));
      foreach (takes[node])
        if (takes[node] != takes_before[node]) mismatch($sformatf("node %0d took packet %h", node, header));
      passing_count++;
    end
  endtask

  // one draw a statement, since simulators order the arguments of a call differently
  function automatic int random_node();
    return random_in(0, NODES - 1);
  endfunction

  task automatic plain_accesses();
    int slow_node;
    case_name = "reads and writes";
    for (int node = 0; node < NODES; node++) plain_node(node, node % 4, 1'b1);
    for (int node = 0; node < NODES; node++) plain_node(node, random_in(4, 40), 1'b0);

    case_name = "reads and writes with a slow core";
    for (int round = 0; round < 4; round++) begin
      slow_node = random_node();
      plain_node(slow_node, random_in(100, 400), 1'b0);
    end

    case_name = "passing packets";
    passing_packets();
  endtask

  // ring resets
  task automatic add_delay(ref int delays [$], input int delay);
    if (delay < 0) return;
    foreach (delays[index])
      if (delays[index] == delay) return;
    delays.push_back(delay);
  endtask

  // A request is dropped by a ring reset from start edges after its header reaches the node, and the next one
  // enters at ring edge 5 + delay after the reset. The next one must be carried out on its own, also while the core
  // still serves the dropped access. new_kind 0 writes a stored register, 1 reads a serial one and 2 a stored one.
  task automatic drop_then_request(input int node, input int cycles, input int start, input int delay,
                                   input bit drop_write, input int new_kind, output int outcome);
    logic [7:0]  drop_address;
    logic [15:0] drop_data;
    logic [7:0]  new_address;
    logic [15:0] new_data;
    logic [1:0]  new_op;
    int          count;
    string       drop_what;
    string       note;

    latency[node] = cycles;
    drop_address = drop_write ? 8'(random_in(0, STORED - 1)) : SERIAL_FIRST + 8'(random_in(0, 1));
    drop_data = drop_write ? fresh_data(node, drop_address) : 16'(random_word());
    drop_what = access_name(drop_write ? OP_WRITE : OP_READ, drop_address, drop_data);
    reset_after_header = node + start;
    next_request_delay = delay;
    ring_packet({drop_write ? OP_WRITE : OP_READ, 3'(node), 3'b000, drop_address}, drop_data, 1'b1);
    dropped_count++;

    count = takes[node] - takes_before[node];
    if (other_takes(node) != 0) mismatch($sformatf("node %0d dropped %s was taken by another node's core", node,
                                                   drop_what));
    if (count > 1)
      mismatch($sformatf("node %0d core took the dropped %s %0d times", node, drop_what, count));
    else if (count == 1 && (take_write[node] !== drop_write || take_address[node] !== drop_address
                            || drop_write && take_data[node] !== drop_data))
      mismatch($sformatf("node %0d core took write %b address %h data %h for the dropped %s", node,
                         take_write[node], take_address[node], take_data[node], drop_what));
    if (count == 1 && drop_write) expected_stored[node][drop_address[1:0]] = drop_data;

    case (new_kind)
      0: begin
        new_op = OP_WRITE;
        new_address = drop_write ? 8'((int'(drop_address) + random_in(1, STORED - 1)) % STORED)
                                 : 8'(random_in(0, STORED - 1));
      end
      1: begin
        new_op = OP_READ;
        new_address = SERIAL_FIRST + 8'(random_in(0, 1));
      end
      default: begin
        new_op = OP_READ;
        new_address = drop_write ? 8'((int'(drop_address) + random_in(1, STORED - 1)) % STORED)
                                 : 8'(random_in(0, STORED - 1));
      end
    endcase
    new_data = new_op == OP_WRITE ? fresh_data(node, new_address) : 16'(random_word());
    carried_out(node, new_op, new_address, new_data, "");
    next_count++;
    outcome = count == 0 ? 0 : busy_at_header ? 1 : 2;

    // read-backs with a fast core
    latency[node] = random_in(0, CORE_ANSWER_CYCLES);
    if (new_op == OP_WRITE) begin
      carried_out(node, OP_READ, new_address, 16'(random_word()), $sformatf(" after the write of %h", new_data));
      read_back_count++;
    end
    if (drop_write) begin
      note = "";
      if (count == 0) note = ", not taken";
      carried_out(node, OP_READ, drop_address, 16'(random_word()),
                  $sformatf(" after the dropped write of %h%s", drop_data, note));
      read_back_count++;
    end

    note = $sformatf("ring reset from ring edge %0d after the header reached node %0d", start, node);
    $display("%s, in a %s (%0d core cycles), next %s at edge %0d: %s", note, drop_what, cycles,
             access_name(new_op, new_address, new_data), RING_FIRST_EDGE + delay, outcome_name(outcome));
  endtask

  int outcomes [3] = '{0, 0, 0};

  function automatic string outcome_name(input int outcome);
    case (outcome)
      0: return "dropped access not taken";
      1: return "core still serving the dropped access";
      default: return "dropped access served before";
    endcase
  endfunction

  task automatic ring_reset_sweep(input int node, input int cycles);
    int edges;
    int done_edges;
    int step;
    int remaining;
    int outcome;
    int drops = 0;
    int starts [$];
    int delays [$];

    latency[node] = cycles;
    carried_out(node, OP_READ, SERIAL_FIRST, 16'(random_word()), "");
    plain_count++;
    edges = int'(answer_edge - 1 - header_edge);
    done_edges = int'(real'(done_edge[node] - header_core_edge) * period_ns / ring_period_ns);

    // Resets from the edge at which the header reaches the node up to the edge that would send the response. Before
    // the third of them the core cannot have taken the request, so the next request's time is swept only later.
    step = (edges - node) / 12 + 1;
    add_delay(starts, 0);
    add_delay(starts, 2);
    add_delay(starts, 3);
    for (int start = 3 + random_in(1, step); start < edges - node; start += step) add_delay(starts, start);
    add_delay(starts, edges - node);

    foreach (starts[index]) begin
      remaining = done_edges - (2 * node + starts[index] + RING_RESET_EDGES + RING_FIRST_EDGE);
      delays.delete();
      add_delay(delays, 0);
      if (starts[index] < 3) begin
        add_delay(delays, random_in(1, 4));
      end else begin
        add_delay(delays, remaining / 3);
        add_delay(delays, 2 * remaining / 3);
        add_delay(delays, remaining - 1);
        add_delay(delays, remaining + 1);
        add_delay(delays, remaining + 4);
      end
      foreach (delays[turn]) begin
        drop_then_request(node, cycles, starts[index], delays[turn], drops % 2 == 0, (turn + index) % 3, outcome);
        outcomes[outcome]++;
        drops++;
      end
    end
  endtask

  task automatic ring_reset_accesses();
    int node;
    case_name = "ring reset during an access";
    node = random_node();
    ring_reset_sweep(node, random_in(100, 160));
    node = random_node();
    ring_reset_sweep(node, random_in(200, 300));
    node = random_node();
    ring_reset_sweep(node, random_in(320, 400));
    foreach (outcomes[outcome])
      if (outcomes[outcome] == 0) mismatch($sformatf("the ring reset sweeps had no case of %s", outcome_name(outcome)));
  endtask

  // Core resets. An access that the core has not finished when the reset starts is answered with an error. One
  // that it finished a ring period and two cycles before must have a normal response, since a ring edge saw its
  // acknowledge. In between either is correct. The access is never carried out after the reset.
  task automatic interrupted(input int node, input int kind, input string when, ref bit seen_error,
                             ref bit seen_normal);
    logic [1:0]  op;
    logic [7:0]  address;
    logic [15:0] data;
    logic [15:0] stored_before;
    string       what;
    int          resets_before;
    int          count;
    bit          done_before;
    bit          answered_first;
    longint      lead;
    string       state;

    case (kind % 3)
      0: begin op = OP_READ; address = 8'(random_in(0, STORED - 1)); end
      1: begin op = OP_WRITE; address = 8'(random_in(0, STORED - 1)); end
      default: begin op = OP_READ; address = SERIAL_FIRST + 8'(random_in(0, 1)); end
    endcase
    data = op == OP_WRITE ? fresh_data(node, address) : 16'(random_word());
    what = access_name(op, address, data);
    stored_before = is_stored(address) ? expected_stored[node][address[1:0]] : 16'h0000;
    resets_before = core_resets;
    core_reset_cycles = random_in(CORE_RESET_CYCLES, CORE_RESET_CYCLES + 20);
    ring_packet({op, 3'(node), 3'b000, address}, data, 1'b0);
    while (core_resets == resets_before) @(negedge ring_clk);
    reset_after_take = -1;
    after_core_reset();
    interrupted_count++;

    count = takes[node] - takes_before[node];
    done_before = count == 1 && done_edge[node] >= 0 && done_edge[node] < reset_core_edge;
    lead = done_before ? reset_core_edge - done_edge[node] : -1;
    answered_first = done_before && lead >= longint'($ceil(ring_period_ns / period_ns)) + 2;
    if (other_takes(node) != 0) mismatch($sformatf("node %0d %s was taken by another node's core", node, what));
    if (count > 1)
      mismatch($sformatf("node %0d core took the %s %0d times", node, what, count));
    else if (count == 1 && take_edge[node] >= reset_core_edge)
      mismatch($sformatf("node %0d core took the %s after the core reset", node, what));

    if (!answered) begin
      mismatch($sformatf("node %0d %s got no response", node, what));
    end else if (answer_header[15:14] == OP_RESPONSE) begin
      seen_normal = 1'b1;
      if (!done_before)
        mismatch($sformatf("node %0d %s answered as done though the core reset came before its answer", node, what));
      else
        response_is(node, what, address, OP_RESPONSE,
                    op == OP_WRITE ? data : is_stored(address) ? stored_before : answer_data[node], 1'b1);
    end else begin
      seen_error = 1'b1;
      response_is(node, what, address, OP_ERROR, 16'h0000, 1'b1);
      if (answered_first)
        mismatch($sformatf("node %0d %s answered with an error though the core answered %0d cycles before its reset",
                           node, what, lead));
    end
    if (count == 0) state = "not taken";
    else if (!done_before) state = "taken, not finished";
    else state = $sformatf("finished %0d cycles before", lead);
    $display("core reset from %s of a %s on node %0d: %s, op %0d", when, what, node, state, answer_header[15:14]);

    // the same access once more, which must now be carried out
    data = op == OP_WRITE ? fresh_data(node, address) : 16'(random_word());
    carried_out(node, op, address, data, " after the core reset");
    after_reset_count++;
    if (op == OP_WRITE) begin
      carried_out(node, OP_READ, address, 16'(random_word()), $sformatf(" after the write of %h", data));
      after_reset_count++;
    end
  endtask

  task automatic core_reset_sweep(input int node, input int cycles);
    int edges;
    int step;
    int kind = 0;
    bit seen_error = 1'b0;
    bit seen_normal = 1'b0;

    latency[node] = cycles;
    carried_out(node, OP_READ, SERIAL_FIRST, 16'(random_word()), "");
    plain_count++;
    edges = int'(answer_edge - 1 - header_edge);

    // from ring edges after the header reaches the node
    step = (edges - node) / 12 + 1;
    for (int start = 0; start <= edges - node + 2; start += start < 4 ? 1 : step) begin
      core_reset_after_header = node + start;
      interrupted(node, kind++, $sformatf("ring edge %0d after the header reached the node", start), seen_error,
                  seen_normal);
    end

    // From core cycles after the take, across the register block's answer. The reset starts at the second edge
    // after reg_valid at the earliest, since a register block in reset at the first takes nothing.
    for (int delay = cycles > 6 ? cycles - 5 : 2; delay <= cycles + 16; delay++) begin
      reset_take_node = node;
      reset_after_take = delay;
      interrupted(node, kind++, $sformatf("core cycle %0d after the take", delay), seen_error, seen_normal);
    end
    if (!seen_error) mismatch($sformatf("the core reset sweep on node %0d at %0d core cycles had no error response",
                                       node, cycles));
    if (!seen_normal) mismatch($sformatf("the core reset sweep on node %0d at %0d core cycles had no normal response",
                                        node, cycles));
  endtask

  // an access wholly inside a core reset gets an error and has no effect
  task automatic inside_core_reset(input int node, input logic [1:0] op);
    logic [7:0]  address;
    logic [15:0] data;
    string       what;

    address = 8'(random_in(0, STORED - 1));
    data = 16'(random_word());
    what = access_name(op, address, data);
    idle_ring();
    core_reset_left = 4 * CORE_RESET_CYCLES;
    repeat (CORE_RESET_CYCLES + 20) @(posedge clk);
    ring_packet({op, 3'(node), 3'b000, address}, data, 1'b0);
    response_is(node, what, address, OP_ERROR, 16'h0000, 1'b1);
    interrupted_count++;
    after_core_reset();
    foreach (takes[other])
      if (takes[other] != takes_before[other])
        mismatch($sformatf("node %0d core took the %s given during a core reset", other, what));
    carried_out(node, OP_READ, address, 16'(random_word()), " after the core reset");
    after_reset_count++;
  endtask

  task automatic core_reset_accesses();
    int node;
    case_name = "core reset during an access";
    node = random_node();
    core_reset_sweep(node, random_in(0, CORE_ANSWER_CYCLES));
    node = random_node();
    core_reset_sweep(node, random_in(100, 400));

    case_name = "access inside a core reset";
    inside_core_reset(random_node(), OP_WRITE);
    inside_core_reset(random_node(), OP_READ);
  endtask

  initial begin : steps
    string summary;

    after_core_reset();
    while (ring_edge < ring_start_edge) @(negedge ring_clk);
    $display("seed %0d, ring clock phase %.1f ns", seed, ring_phase_ns);

    plain_accesses();
    ring_reset_accesses();
    core_reset_accesses();

    case_name = "stored registers at the end";
    for (int node = 0; node < NODES; node++) begin
      latency[node] = random_in(0, CORE_ANSWER_CYCLES);
      for (int address = 0; address < STORED; address++) begin
        carried_out(node, OP_READ, 8'(address), 16'(random_word()), "");
        plain_count++;
      end
    end

    idle_ring();
    repeat (40) @(posedge ring_clk);
    summary = $sformatf("accesses checked: %0d reads and writes and %0d passing packets", plain_count, passing_count);
    summary = {summary, $sformatf(", %0d around ring resets (%0d dropped, %0d next, %0d read back)",
                                  dropped_count + next_count + read_back_count, dropped_count, next_count,
                                  read_back_count)};
    summary = {summary, $sformatf(", %0d around core resets (%0d interrupted, %0d after)",
                                  interrupted_count + after_reset_count, interrupted_count, after_reset_count)};
    $display("%s", summary);
    $display("FIGURE cycles %0d", core_edge);
    $display("FIGURE response_edges %0d", worst_response);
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
