`timescale 1ns/1ps

module nlf_descriptor_table_tb;

  localparam int TAGS = 256;
  localparam int LOOKUP_BOUND = 2;
  localparam int RING_BOUND = 3;
  localparam int RESET_CYCLES = 6;
  localparam int PRINTED_FAILURES = 10;
  localparam longint TIME_LIMIT_NS = 2000000;

  // The bench draws its own numbers from +seed, so that every simulator runs the same cycles for a seed.
  int unsigned seed = 1;
  int unsigned random_state = 32'h6C8E9CF5;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  // clock and reset
  real  period_ns = 1.0;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // the table's three users
  logic        write_want = 1'b0;
  logic [7:0]  write_tag = '0;
  logic [63:0] write_data = '0;
  logic        lookup_valid = 1'b0;
  logic [7:0]  lookup_tag = '0;
  logic        ring_valid = 1'b0;
  logic [7:0]  ring_tag = '0;
  wire         write_hold;
  wire         lookup_grant;
  wire         ring_grant;
  wire  [63:0] read_data;

  // the distributor takes a descriptor only in a cycle without write_hold
  wire write_valid = write_want && !write_hold;

  nlf_descriptor_table dut (
    .clk(clk),
    .rst_n(rst_n),
    .write_hold(write_hold),
    .write_valid(write_valid),
    .write_tag(write_tag),
    .write_data(write_data),
    .lookup_valid(lookup_valid),
    .lookup_tag(lookup_tag),
    .lookup_grant(lookup_grant),
    .ring_valid(ring_valid),
    .ring_tag(ring_tag),
    .ring_grant(ring_grant),
    .read_data(read_data)
  );

  // traffic settings, in percent a cycle
  string step = "start";
  int    write_percent = 0;
  int    lookup_percent = 0;
  int    lookup_again_percent = 0;
  int    ring_percent = 0;
  int    ring_after_lookup_percent = 0;
  int    ring_again_percent = 0;
  int    same_tag_percent = 0;

  // bench state
  int          mismatches = 0;
  longint      cycle = 0;
  logic [63:0] table_copy [TAGS];
  bit          known [TAGS];
  bit          reader_lost = 1'b0;
  int          lookup_cycles = 0;
  int          ring_cycles = 0;
  int          lookups_beside_ring = 0;
  bit          read_due = 1'b0;
  logic [63:0] read_expect;
  string       read_what;

  longint writes = 0;
  longint held_writes = 0;
  longint lookups = 0;
  longint ring_reads = 0;
  longint reads_checked = 0;
  longint lookups_after_grant = 0;
  longint rings_after_lookup = 0;

  // a few lines of each kind in each step, so that every kind shows
  int printed [string];

  function automatic void mismatch(input string kind, input string what);
    string key = {step, "/", kind};
    mismatches++;
    if (!printed.exists(key)) printed[key] = 0;
    if (printed[key] < PRINTED_FAILURES)
      $display("BENCH FAIL %s: %s (cycle %0d)", step, what, cycle);
    printed[key]++;
  endfunction

  function automatic logic [7:0] reader_tag();
    if (chance(same_tag_percent)) return write_tag + 8'(random_word() % 2);
    return 8'(random_word());
  endfunction

  always @(posedge clk) begin : table_users
    bit          lookup_next;
    bit          ring_next;
    bit          lookup_new;
    bit          ring_new;
    bit          ring_waits;
    bit          hold_expected;
    logic [31:0] data_high;

    cycle++;
    if (!rst_n) begin
      // the table keeps a descriptor written in the cycle that the reset begins
      if (write_valid === 1'b1) begin
        table_copy[write_tag] = write_data;
        known[write_tag] = 1'b1;
      end
      write_want <= 1'b0;
      lookup_valid <= 1'b0;
      ring_valid <= 1'b0;
      reader_lost = 1'b0;
      lookup_cycles = 0;
      ring_cycles = 0;
      read_due = 1'b0;
    end else begin
      // grants by priority
      if (lookup_grant !== (lookup_valid && !write_valid))
        mismatch("grant", $sformatf("lookup_grant %b with write_valid %b and lookup_valid %b", lookup_grant,
                                    write_valid, lookup_valid));
      if (ring_grant !== (ring_valid && !write_valid && !lookup_valid))
        mismatch("grant", $sformatf("ring_grant %b with write_valid %b, lookup_valid %b and ring_valid %b",
                                    ring_grant, write_valid, lookup_valid, ring_valid));

      // the hold follows a reader that lost the cycle before
      hold_expected = reader_lost && (lookup_valid || ring_valid);
      if (write_hold !== hold_expected)
        mismatch("hold", $sformatf("write_hold %b, expected %b (reader lost %b, lookup_valid %b, ring_valid %b)",
                                   write_hold, hold_expected, reader_lost, lookup_valid, ring_valid));
      if (write_want && write_hold) held_writes++;

      // data of the read granted in the cycle before
      if (read_due) begin
        reads_checked++;
        if (read_data !== read_expect)
          mismatch("data", $sformatf("%s read %h, expected %h", read_what, read_data, read_expect));
      end
      read_due = 1'b0;
      if (lookup_grant === 1'b1) begin
        read_due = known[lookup_tag];
        read_expect = table_copy[lookup_tag];
        read_what = $sformatf("lookup of tag %h", lookup_tag);
      end else if (ring_grant === 1'b1) begin
        read_due = known[ring_tag];
        read_expect = table_copy[ring_tag];
        read_what = $sformatf("ring read of tag %h", ring_tag);
      end

      // waiting times, counted from the request's first cycle
      if (lookup_valid) begin
        lookup_cycles++;
        if (lookup_grant !== 1'b1 && lookup_cycles == LOOKUP_BOUND)
          mismatch("lookup bound", $sformatf("lookup of tag %h not granted within %0d cycles", lookup_tag,
                                             LOOKUP_BOUND));
      end
      if (ring_valid) begin
        ring_cycles++;
        if (ring_grant !== 1'b1 && ring_cycles == RING_BOUND)
          mismatch("ring bound", $sformatf("ring read of tag %h not granted within %0d cycles", ring_tag, RING_BOUND));
      end

      if (write_valid) begin
        table_copy[write_tag] = write_data;
        known[write_tag] = 1'b1;
        writes++;
      end
      reader_lost = (lookup_valid && !lookup_grant) || (ring_valid && !ring_grant);

      // next descriptor, in tag order as the distributor gives them
      if (write_valid) begin
        write_tag <= write_tag + 8'd1;
        data_high = random_word();
        write_data <= {data_high, random_word()};
        write_want <= chance(write_percent);
      end else if (!write_want) begin
        write_want <= chance(write_percent);
      end

      // ring read: it stays until granted
      ring_waits = ring_valid && !ring_grant;
      ring_new = 1'b0;
      if (ring_waits) begin
        ring_next = 1'b1;
      end else if (ring_grant) begin
        ring_new = chance(ring_again_percent);
      end else if (lookup_grant) begin
        ring_new = chance(ring_after_lookup_percent);
        if (ring_new) rings_after_lookup++;
      end else begin
        ring_new = chance(ring_percent);
      end
      if (!ring_waits) ring_next = ring_new;

      // Lookups: a record taken in the cycle of a grant raises the next one at once. A ring read waits behind
      // at most one lookup raised from its own first cycle on, as a clear cannot come while it is in flight.
      lookup_new = 1'b0;
      if (lookup_valid && !lookup_grant) begin
        lookup_next = 1'b1;
      end else begin
        lookup_new = lookup_grant ? chance(lookup_again_percent) : chance(lookup_percent);
        if (ring_next && !ring_new && lookups_beside_ring > 0) lookup_new = 1'b0;
        if (lookup_new && lookup_grant) lookups_after_grant++;
        lookup_next = lookup_new;
      end
      lookups_beside_ring = ring_new ? int'(lookup_new) : lookups_beside_ring + int'(lookup_new);

      if (lookup_new) begin
        lookup_tag <= reader_tag();
        lookups++;
        lookup_cycles = 0;
      end
      if (ring_new) begin
        ring_tag <= reader_tag();
        ring_reads++;
        ring_cycles = 0;
      end
      lookup_valid <= lookup_next;
      ring_valid <= ring_next;
    end
  end

  task automatic traffic(input string name, input int cycles, input int writes_percent, input int lookups_percent,
                         input int lookups_again, input int rings_percent, input int rings_after_lookup,
                         input int rings_again, input int same_tags);
    @(negedge clk);
    step = name;
    write_percent = writes_percent;
    lookup_percent = lookups_percent;
    lookup_again_percent = lookups_again;
    ring_percent = rings_percent;
    ring_after_lookup_percent = rings_after_lookup;
    ring_again_percent = rings_again;
    same_tag_percent = same_tags;
    repeat (cycles) @(negedge clk);
  endtask

  task automatic quiet(input int cycles);
    traffic("quiet", cycles, 0, 0, 0, 0, 0, 0, 0);
  endtask

  task automatic reset(input int cycles);
    step = "reset";
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin : steps
    void'($value$plusargs("seed=%d", seed));
    random_state ^= seed * 32'h9E3779B9;
    for (int tag = 0; tag < TAGS; tag++) known[tag] = 1'b0;
    reset(RESET_CYCLES);

    // every tag written, on consecutive cycles
    traffic("fill", TAGS + 4, 100, 0, 0, 0, 0, 0, 0);
    for (int tag = 0; tag < TAGS; tag++)
      if (!known[tag]) mismatch("data", $sformatf("tag %h not written by the fill", tag));
    quiet(4);

    // descriptors on every cycle, with the error record's lookups and the ring's reads
    traffic("lookup again after its grant", 2000, 100, 30, 100, 0, 0, 0, 40);
    traffic("ring read after a lookup grant", 2000, 100, 25, 0, 0, 100, 0, 40);
    traffic("both readers in a descriptor run", 3000, 100, 20, 50, 20, 50, 50, 40);
    traffic("readers without descriptors", 1000, 0, 40, 50, 40, 50, 50, 20);
    quiet(4);

    // a reset while readers wait in a descriptor run
    traffic("reset in a descriptor run", 500, 100, 30, 50, 30, 50, 30, 40);
    reset(RESET_CYCLES);
    traffic("after the reset", 1000, 100, 30, 100, 20, 100, 30, 40);

    // one draw a statement, since the order in which a call's arguments are evaluated is not defined
    for (int round = 0; round < 40; round++) begin
      int percent [7];
      for (int knob = 0; knob < 7; knob++) percent[knob] = int'(random_word() % (knob % 2 ? 60 : 101));
      traffic($sformatf("random round %0d", round), 500, percent[0], percent[1], percent[2], percent[3], percent[4],
              percent[5], percent[6]);
    end
    quiet(8);

    if (lookups_after_grant == 0 || rings_after_lookup == 0)
      mismatch("traffic", "no reader was raised in the cycle after a lookup grant");
    if (held_writes == 0) mismatch("traffic", "no descriptor was held");
    $display("%0d cycles: %0d descriptors written, %0d held a cycle, %0d reads checked", cycle, writes, held_writes,
             reads_checked);
    $display("%0d lookups, %0d of them raised after a grant, %0d ring reads, %0d of them after a lookup grant",
             lookups, lookups_after_grant, ring_reads, rings_after_lookup);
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
    mismatch("traffic", "time limit reached");
    $display("BENCH FAIL %0d mismatches", mismatches);
    $error("time limit reached");
    $finish;
  end

endmodule
