module nlf_ring_node (
  input  wire        ring_clk,
  input  wire        ring_rst_n,
  input  wire [2:0]  node_id,
  input  wire        ring_in_valid,
  input  wire [15:0] ring_in_data,
  output reg         ring_out_valid,
  output reg  [15:0] ring_out_data,

  input  wire        clk,
  input  wire        rst_n,
  output reg         reg_valid,
  output wire        reg_write,
  output wire [7:0]  reg_address,
  output wire [15:0] reg_write_data,
  input  wire        reg_done,
  input  wire [15:0] reg_read_data,
  input  wire        reg_error
);

  localparam OP_RESPONSE = 2'd2;
  localparam OP_ERROR = 2'd3;

  localparam RING_IDLE = 2'd0;
  localparam RING_REQUEST = 2'd1;
  localparam RING_HEADER = 2'd2;
  localparam RING_DATA = 2'd3;

  // ring side: packet parsing
  reg        in_packet;
  reg        taking;
  reg [1:0]  ring_state;
  reg        request;
  reg        data_pending;
  reg        request_write;
  reg [7:0]  request_address;
  reg [15:0] request_data;
  reg        response_error;
  reg [15:0] response_data;

  wire       header_flit = ring_in_valid && !in_packet;
  wire [1:0] header_op = ring_in_data[15:14];
  // reads and writes have op bit 1 clear
  wire       for_this_node = header_flit && !header_op[1] && (ring_in_data[13:11] == node_id);
  wire       accept = for_this_node && (ring_state == RING_IDLE);

  // core side state
  reg        core_in_reset;
  reg        armed;
  reg        acknowledge;
  reg        waiting;
  reg        withdrawn;
  reg        core_error;
  reg [15:0] core_data;
  wire       request_sync;

  // crossings
  wire acknowledge_sync;
  wire core_reset_sync;

  nlf_sync u_acknowledge_sync (
    .clk(ring_clk),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  nlf_sync u_core_reset_sync (
    .clk(ring_clk),
    .d(core_in_reset),
    .q(core_reset_sync)
  );

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_packet <= 1'b0;
      taking <= 1'b0;
    end else if (ring_in_valid) begin
      in_packet <= !in_packet;
      taking <= for_this_node;
    end
  end

  // ring side: access sequence
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_state <= RING_IDLE;
      request <= 1'b0;
    end else begin
      case (ring_state)
        RING_IDLE: begin
          if (accept) begin
            ring_state <= RING_REQUEST;
          end
        end
        RING_REQUEST: begin
          if (core_reset_sync) begin
            request <= 1'b0;
            ring_state <= RING_HEADER;
          end else if (request && acknowledge_sync) begin
            request <= 1'b0;
            ring_state <= RING_HEADER;
          end else if (!request && !acknowledge_sync && !data_pending) begin
            request <= 1'b1;
          end
        end
        RING_HEADER: begin
          ring_state <= RING_DATA;
        end
        default: begin
          ring_state <= RING_IDLE;
        end
      endcase
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      data_pending <= 1'b0;
    end else if (accept) begin
      data_pending <= 1'b1;
    end else if (ring_in_valid) begin
      data_pending <= 1'b0;
    end
  end

  always @(posedge ring_clk) begin
    if (accept) begin
      request_write <= header_op[0];
      request_address <= ring_in_data[7:0];
    end
    if (ring_in_valid && data_pending) begin
      request_data <= ring_in_data;
    end
  end

  // core data is held while the acknowledge is high
  always @(posedge ring_clk) begin
    if (ring_state == RING_REQUEST && core_reset_sync) begin
      response_error <= 1'b1;
      response_data <= 16'd0;
    end else if (ring_state == RING_REQUEST && request && acknowledge_sync) begin
      response_error <= core_error;
      response_data <= core_data;
    end
  end

  // ring side: output
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else if (ring_state == RING_HEADER || ring_state == RING_DATA) begin
      ring_out_valid <= 1'b1;
    end else begin
      ring_out_valid <= ring_in_valid && !for_this_node && !(taking && in_packet);
    end
  end

  always @(posedge ring_clk) begin
    if (ring_state == RING_HEADER) begin
      ring_out_data <= {response_error ? OP_ERROR : OP_RESPONSE, node_id, 3'd0, request_address};
    end else if (ring_state == RING_DATA) begin
      ring_out_data <= response_data;
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  // core side
  nlf_sync u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_sync)
  );

  always @(posedge clk) begin
    core_in_reset <= !rst_n;
  end

  // A request seen high straight after a core reset may be one the core already served. A request
  // that falls while its access is served (a ring reset) is withdrawn: the access completes with no
  // acknowledge, so its data never answers a later request.
  always @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
      waiting <= 1'b0;
      withdrawn <= 1'b0;
      reg_valid <= 1'b0;
    end else begin
      reg_valid <= 1'b0;
      if (!request_sync) begin
        armed <= 1'b1;
      end
      if (acknowledge && !request_sync) begin
        acknowledge <= 1'b0;
      end
      if (armed && request_sync && !acknowledge && !waiting) begin
        waiting <= 1'b1;
        reg_valid <= 1'b1;
      end
      if (waiting && !request_sync) begin
        withdrawn <= 1'b1;
      end
      if (waiting && reg_done) begin
        waiting <= 1'b0;
        withdrawn <= 1'b0;
        acknowledge <= request_sync && !withdrawn;
      end
    end
  end

  always @(posedge clk) begin
    if (waiting && reg_done) begin
      core_error <= reg_error;
      core_data <= reg_error ? 16'd0 : reg_read_data;
    end
  end

  assign reg_write = request_write;
  assign reg_address = request_address;
  assign reg_write_data = request_data;

endmodule
