# reassembly_bank: coverage points that no input of the top reaches

[[coverage.exclude]]
module = "window_tracker"
text = ["if (!i2_in_range) begin"]
reason = "the configuration port answers a context command for a context of CONTEXTS or more itself (result 3) and never sends it to a bank"

[[coverage.exclude]]
module = "payload_store"
text = ["end else if (full_cycles != 4'd8) begin"]
reason = "the counter reaches 8 only when the write buffer stays full for 8 cycles, which the merger's read spacing rules out and the buffer's assertion reports"
