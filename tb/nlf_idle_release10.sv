// Release 1.0's expansion has no record copy: its signal for a new record at its input is win_valid.
`define NLF_IDLE_RECORD_VALID win_valid

// It has no third window, and its intersect sends one finish pulse a cycle with a backlog, so the
// third window's inputs are tied off and the checks of the held record and the finish count are off.
`define NLF_IDLE_THIRD_WINDOW(n) \
    .third_closes(1'b0), \
    .counts_checked(1'b0), \
    .held_rest(84'd0), \
    .held_fits(7'd0), \
    .win_finished(2'd0), \
    .header(1'b0), \
    .waiting(8'd0), \
    .windows(16'd0),
