# seaspray_lfe: coverage points that no input reaches

[[coverage.exclude]]
module = "config_port"
text = ["default: state_next = WAIT_COMMAND;"]
reason = "the state register holds only the eleven named codes, so the default arm of the next-state case is never taken"

[[coverage.exclude]]
module = "config_port"
text = ["if (reply_count != 3'(REPLY_DEPTH)) begin"]
reason = "a command is taken only with a free place in the reply queue and nothing else pushes a reply while it executes, so the queue is never full in REPLY"

[[coverage.exclude]]
module = "lane_decoder"
text = ["default: begin"]
reason = "the state register holds only the six named codes, so the default arm of the state case is never taken"

[[coverage.exclude]]
module = "window_tracker"
text = ["if (!i2_in_range) begin"]
reason = "the configuration port answers a context command for a context of CONTEXTS or more itself (result 3) and never sends it to a bank"

[[coverage.exclude]]
module = "payload_store"
text = ["end else if (full_cycles != 2'd2) begin"]
reason = "the write buffer holds at most five of its eight entries (plan, Merger read), so it never fills, and the buffer's assertion reports one that stays full for two cycles"
