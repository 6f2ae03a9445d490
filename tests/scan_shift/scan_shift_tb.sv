// Scan shift testbench: every chain of the level shifts a pseudo-random pattern
module scan_shift_tb;

  import scan_shift_level::*;

  localparam time PERIOD = 10ns;

  logic              shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  localparam int WORDS = (CHAINS + 31) / 32;
  logic [WORDS*32-1:0] pattern;

  scan_shift_dut dut (
    .shift_clock (shift_clock),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(PERIOD / 2) shift_clock = ~shift_clock;

  int unsigned      cycles;
  longint unsigned  seed;
  longint unsigned  state;
  string            log_path;
  int               log_file;

  // xorshift64, so every simulator draws the same pattern from a seed
  function automatic longint unsigned next_state(longint unsigned value);
    value ^= value << 13;
    value ^= value >> 7;
    value ^= value << 17;
    return value;
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("log=%s", log_path)) begin
      $fatal(1, "scan shift: give +cycles=N and +log=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    state = seed * 64'h9e3779b97f4a7c15 + 1;
    log_file = $fopen(log_path, "w");
    if (log_file == 0) begin
      $fatal(1, "scan shift: cannot write %s", log_path);
    end
    $fwrite(log_file, "# chains=%0d cycles=%0d seed=%0d\n", CHAINS, cycles, seed);

    // Inputs change on the falling edge, and scan_out is taken 1 ns before the rising one.
    repeat (cycles) begin
      @(negedge shift_clock);
      for (int word = 0; word < WORDS; word++) begin
        state = next_state(state);
        pattern[word*32 +: 32] = state[47:16];
      end
      scan_in = pattern[CHAINS-1:0];
      #(PERIOD / 2 - 1ns);
      $fwrite(log_file, "%b %b\n", scan_in, scan_out);
    end

    $fwrite(log_file, "# end=done\n");
    $fclose(log_file);
    $finish;
  end

endmodule
