module nlf_validity_tiles (
  input  wire        clk,
  input  wire        rst_n,

  // rows from the validity input buffers, one for each kind
  input  wire        parent_row_valid,
  input  wire        parent_row_first,
  input  wire [63:0] parent_row_data,
  output wire        parent_row_pop,
  input  wire        child_row_valid,
  input  wire        child_row_first,
  input  wire [63:0] child_row_data,
  output wire        child_row_pop,

  // parent tile read port
  input  wire        parent_request,
  input  wire [8:0]  parent_row,
  output wire        parent_grant,
  output wire [63:0] parent_data,

  // child tile read port
  input  wire        child_request,
  input  wire [8:0]  child_row,
  output wire        child_grant,
  output wire [63:0] child_data,

  // child row being written next, for the streamer to take straight from the buffer
  output wire        child_next_valid,
  output wire [8:0]  child_next_row
);

  // row counts of each kind, as {beat[5:0], row[2:0]} modulo 512
  reg [8:0] parent_written;
  reg [8:0] child_written;

  // a row is present when it is among the last 256 rows of its kind, since the
  // distributor keeps every needed beat within 32 beats of the newest
  function present;
    input [8:0] written;
    input [8:0] row;
    reg   [8:0] distance;
    begin
      distance = written - row;
      present = distance[8] ? (distance[7:0] == 8'd0) : (distance != 9'd0);
    end
  endfunction

  assign parent_grant = parent_request && present(parent_written, parent_row);
  assign child_grant = child_request && present(child_written, child_row);

  // The distributor leaves out the rows of a beat that no window needs, and marks row 0 of each
  // beat. A marked row that finds the count inside a beat spends one cycle moving the count to the
  // next slot, so that the write address stays the plain count. The rows skipped are never read.
  wire parent_align = parent_row_valid && parent_row_first && parent_written[2:0] != 3'd0;
  wire child_align = child_row_valid && child_row_first && child_written[2:0] != 3'd0;

  // a read takes the tile and the write waits in the buffer
  wire parent_write = parent_row_valid && !parent_grant && !parent_align;
  wire child_write = child_row_valid && !child_grant && !child_align;

  assign parent_row_pop = parent_write;
  assign child_row_pop = child_write;
  assign child_next_valid = child_row_valid;
  assign child_next_row = child_written;

  always @(posedge clk) begin
    if (!rst_n) begin
      parent_written <= 9'd0;
      child_written <= 9'd0;
    end else begin
      if (parent_align) begin
        parent_written <= {parent_written[8:3] + 6'd1, 3'd0};
      end else if (parent_write) begin
        parent_written <= parent_written + 9'd1;
      end
      if (child_align) begin
        child_written <= {child_written[8:3] + 6'd1, 3'd0};
      end else if (child_write) begin
        child_written <= child_written + 9'd1;
      end
    end
  end

  nlf_sram_256x64 u_parent_tile (
    .clk(clk),
    .enable(parent_grant || parent_write),
    .write(!parent_grant),
    .address(parent_grant ? parent_row[7:0] : parent_written[7:0]),
    .write_data(parent_row_data),
    .read_data(parent_data)
  );

  nlf_sram_256x64 u_child_tile (
    .clk(clk),
    .enable(child_grant || child_write),
    .write(!child_grant),
    .address(child_grant ? child_row[7:0] : child_written[7:0]),
    .write_data(child_row_data),
    .read_data(child_data)
  );

endmodule
