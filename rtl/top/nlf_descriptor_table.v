module nlf_descriptor_table (
  input  wire        clk,
  input  wire        rst_n,

  // holds the next descriptor write for a reader that has lost a cycle to one
  output wire        write_hold,
  input  wire        write_valid,
  input  wire [7:0]  write_tag,
  input  wire [63:0] write_data,

  input  wire        lookup_valid,
  input  wire [7:0]  lookup_tag,
  output wire        lookup_grant,

  input  wire        ring_valid,
  input  wire [7:0]  ring_tag,
  output wire        ring_grant,

  output wire [63:0] read_data
);

  // Descriptor write, then the error record's lookup, then a ring read. A reader that waited in
  // the last cycle holds back the next descriptor, so a lookup is granted within 2 cycles of its
  // request and a ring read within 3: it waits behind one write and at most one lookup, since a
  // record that holds an event takes a new one only after a clear, and a clear is a CONTROL write,
  // which the ring cannot carry while the read is in flight.
  assign lookup_grant = lookup_valid && !write_valid;
  assign ring_grant = ring_valid && !write_valid && !lookup_valid;

  reg waited;

  always @(posedge clk) begin
    if (!rst_n) begin
      waited <= 1'b0;
    end else begin
      waited <= (lookup_valid && !lookup_grant) || (ring_valid && !ring_grant);
    end
  end

  assign write_hold = waited && (lookup_valid || ring_valid);

  reg [7:0] address;

  always @* begin
    if (write_valid) begin
      address = write_tag;
    end else if (lookup_valid) begin
      address = lookup_tag;
    end else begin
      address = ring_tag;
    end
  end

  nlf_sram_256x64 u_sram (
    .clk(clk),
    .enable(write_valid || lookup_valid || ring_valid),
    .write(write_valid),
    .address(address),
    .write_data(write_data),
    .read_data(read_data)
  );

endmodule
