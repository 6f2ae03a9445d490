// The lane's words enter a 64-word CDC RAM on the lane clock and leave it on the core clock,
// with Gray pointers crossing through two-flop synchronizers. A word that finds the RAM full is
// dropped, and so is every later word until the write side sees the RAM empty. The write side
// then flips the overflow toggle one lane cycle before it writes again, so the read side sees
// the toggle before the first new word and hands the decoder a marker between them.
module lane_ingress (
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic        lane_valid,
  input  logic [63:0] lane_data,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rst_n,

  input  logic        scan_en,
  input  logic        test_mode,

  output logic        read_active,
  output logic        word_valid,
  input  logic        word_ready,
  output logic        word_overflow,
  output logic [63:0] word_data
);

  logic        write_lane_rst_n;
  logic        write_core_rst_n;
  logic        write_rst_n;
  logic [1:0]  reset_delay;
  logic        pointer_rst_n;
  logic        alive;

  logic        input_valid;
  logic [63:0] input_data;

  logic [6:0]  write_pointer;
  logic [6:0]  write_pointer_next;
  logic [6:0]  write_gray;
  logic [6:0]  read_gray_sync;
  logic        full;
  logic        drained;
  logic        dropping;
  logic        overflow_toggle;
  logic        write_enable;

  logic        read_lane_rst_n;
  logic        alive_sync;
  logic        overflow_sync;
  logic [6:0]  write_gray_sync;
  logic        armed;

  logic [6:0]  read_pointer;
  logic [6:0]  read_pointer_next;
  logic [6:0]  read_gray;
  logic        not_empty;
  logic        ram_valid;
  logic        overflow_seen;
  logic        overflow_pending;
  logic        overflow_change;
  logic        read_enable;
  logic        word_taken;

  // lane domain resets
  reset_sync u_write_lane_reset_sync (
    .clk       (lane_clk),
    .rst_n_in  (lane_rst_n),
    .test_mode (test_mode),
    .rst_n_out (write_lane_rst_n)
  );

  reset_sync u_write_core_reset_sync (
    .clk       (lane_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (write_core_rst_n)
  );

  assign write_rst_n = write_lane_rst_n & write_core_rst_n;

  // The alive flag drops with the reset, but the write pointer clears two lane cycles later,
  // once the read side has stopped. On release the pointer runs first and alive rises last.
  always_ff @(posedge lane_clk) begin
    reset_delay <= {reset_delay[0], write_rst_n};
  end

  assign pointer_rst_n = write_rst_n | reset_delay[1];

  always_ff @(posedge lane_clk) begin
    alive <= write_rst_n & reset_delay[1];
  end

  // lane port register
  always_ff @(posedge lane_clk) begin
    if (!write_rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= lane_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    input_data <= lane_data;
  end

  // write pointer
  sync_cell #(
    .WIDTH (7)
  ) u_read_gray_sync (
    .clk (lane_clk),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  assign full = write_gray == {~read_gray_sync[6:5], read_gray_sync[4:0]};
  assign drained = write_gray == read_gray_sync;
  assign write_enable = input_valid & ~full & ~dropping;
  assign write_pointer_next = write_pointer + 7'd1;

  always_ff @(posedge lane_clk) begin
    if (!pointer_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // overflow drop and toggle
  always_ff @(posedge lane_clk) begin
    if (!write_rst_n) begin
      dropping <= 1'b0;
      overflow_toggle <= 1'b0;
    end else if (dropping) begin
      if (drained) begin
        dropping <= 1'b0;
        overflow_toggle <= ~overflow_toggle;
      end
    end else if (input_valid && full) begin
      dropping <= 1'b1;
    end
  end

  // CDC RAM
  cdc_ram_64x64 u_ram (
    .scan_en       (scan_en),
    .write_clk     (lane_clk),
    .write_enable  (write_enable),
    .write_address (write_pointer[5:0]),
    .write_data    (input_data),
    .read_clk      (core_clk),
    .read_enable   (read_enable),
    .read_address  (read_pointer[5:0]),
    .read_data     (word_data)
  );

  // core domain crossings
  reset_sync u_read_lane_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (lane_rst_n),
    .test_mode (test_mode),
    .rst_n_out (read_lane_rst_n)
  );

  sync_cell #(
    .WIDTH (1)
  ) u_alive_sync (
    .clk (core_clk),
    .d   (alive),
    .q   (alive_sync)
  );

  sync_cell #(
    .WIDTH (1)
  ) u_overflow_sync (
    .clk (core_clk),
    .d   (overflow_toggle),
    .q   (overflow_sync)
  );

  sync_cell #(
    .WIDTH (7)
  ) u_write_gray_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  // Read side reset. Every reset of the lane starts with it armed clear, and it runs again
  // only after the write side has been seen dead and then alive.
  always_ff @(posedge core_clk) begin
    if (!rst_n || !read_lane_rst_n) begin
      armed <= 1'b0;
    end else if (!alive_sync) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    read_active <= rst_n & read_lane_rst_n & alive_sync & armed;
  end

  // read pointer
  assign not_empty = read_gray != write_gray_sync;
  assign overflow_change = overflow_sync ^ overflow_seen;
  assign word_taken = word_valid & word_ready;
  assign read_enable = read_active & not_empty & ~overflow_pending & ~overflow_change &
                       (~ram_valid | word_ready);
  assign read_pointer_next = read_pointer + 7'd1;

  always_ff @(posedge core_clk) begin
    if (!read_active) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // RAM output stage and overflow marker
  always_ff @(posedge core_clk) begin
    if (!read_active) begin
      ram_valid <= 1'b0;
    end else if (read_enable) begin
      ram_valid <= 1'b1;
    end else if (word_taken) begin
      ram_valid <= 1'b0;
    end
  end

  // Follow the toggle while in reset, because the write side may have cleared it after we
  // last looked.
  always_ff @(posedge core_clk) begin
    if (!read_active) begin
      overflow_seen <= overflow_sync;
      overflow_pending <= 1'b0;
    end else if (overflow_change) begin
      overflow_seen <= overflow_sync;
      overflow_pending <= 1'b1;
    end else if (word_taken && !ram_valid) begin
      overflow_pending <= 1'b0;
    end
  end

  assign word_valid = ram_valid | overflow_pending;
  assign word_overflow = ~ram_valid;

  // Checks start once each side's reset has been low on two edges in a row, since from a random
  // start a reset synchronizer can pulse low for one edge. A bit always starts at 0.
  bit write_reset_was_low;
  bit write_reset_seen;
  bit read_reset_was_low;
  bit read_reset_seen;

  always_ff @(posedge lane_clk) begin
    write_reset_was_low <= !pointer_rst_n;
    if (write_reset_was_low && !pointer_rst_n) begin
      write_reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    read_reset_was_low <= !rst_n;
    if (read_reset_was_low && !rst_n) begin
      read_reset_seen <= 1'b1;
    end
  end

  // checks
  function automatic logic [6:0] gray_to_binary(input logic [6:0] gray);
    logic [6:0] binary;
    binary[6] = gray[6];
    for (int index = 5; index >= 0; index--) begin
      binary[index] = binary[index + 1] ^ gray[index];
    end
    return binary;
  endfunction

  write_gray_one_step: assert property (
    @(posedge lane_clk) disable iff (!pointer_rst_n || !write_reset_seen)
    $countones(write_gray ^ $past(write_gray)) <= 1
  ) else $error("write Gray pointer moved by more than one bit");

  write_never_full: assert property (
    @(posedge lane_clk) disable iff (!write_rst_n || !write_reset_seen)
    !(write_enable && full)
  ) else $error("write into a full CDC RAM");

  read_within_ram: assert property (
    @(posedge core_clk) disable iff (!read_active || !read_reset_seen)
    7'(gray_to_binary(write_gray_sync) - read_pointer) <= 7'd64
  ) else $error("CDC RAM read beyond its write pointer");

  read_gray_one_step: assert property (
    @(posedge core_clk) disable iff (!read_active || !read_reset_seen)
    $countones(read_gray ^ $past(read_gray)) <= 1
  ) else $error("read Gray pointer moved by more than one bit");

  overflow_marker_alone: assert property (
    @(posedge core_clk) disable iff (!read_active || !read_reset_seen)
    !(overflow_pending && read_enable)
  ) else $error("CDC RAM read while an overflow marker waits");

endmodule
