// Release 1.0's expansion has no record copy: its signal for a new record at its input is win_valid.
`define NLF_IDLE_RECORD_VALID win_valid
