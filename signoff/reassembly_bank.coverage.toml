# reassembly_bank: coverage points that no input of the top reaches

[[coverage.exclude]]
module = "window_tracker"
text = ["if (!i2_in_range) begin"]
reason = "the configuration port answers a context command for a context of CONTEXTS or more itself (result 3) and never sends it to a bank"

[[coverage.exclude]]
module = "payload_store"
text = ["end else if (full_cycles != 2'd2) begin"]
reason = "the write buffer holds at most five of its eight entries (plan, Merger read), so it never fills, and the buffer's assertion reports one that stays full for two cycles"
