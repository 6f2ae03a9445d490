// Fragment crossbar between the lane decoders and the four banks.
// Each lane packs its decoder words straight into a one-beat buffer: the first word of a pair fills the
// low half and the second fills the high half and makes the beat ready. Each bank port takes one ready
// beat a cycle, round robin over the lanes whose beat names that bank, into its output register. A lane
// takes about 0.67 words a cycle this way, well above the 0.19 that its lane clock delivers.
module fragment_crossbar
  import seaspray_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [LANES-1:0]        dec_valid,
  output logic [LANES-1:0]        dec_ready,
  input  logic [LANES-1:0][1:0]   dec_kind,
  input  logic [LANES-1:0][1:0]   dec_bank,
  input  logic [LANES-1:0]        dec_crc_ok,
  input  logic [LANES-1:0][63:0]  dec_data,

  output logic [BANKS-1:0]        wr_valid,
  input  logic [BANKS-1:0]        wr_ready,
  output logic [BANKS-1:0][2:0]   wr_lane,
  output logic [BANKS-1:0][1:0]   wr_kind,
  output logic [BANKS-1:0]        wr_crc_ok,
  output logic [BANKS-1:0][127:0] wr_data
);

  // beat as it travels to a bank
  typedef struct packed {
    logic [2:0]   lane;
    logic [1:0]   kind;
    logic         crc_ok;
    logic [127:0] data;
  } beat_t;

  // lowest set bit of the requests above the last grant, else of all requests
  function automatic logic [LANES-1:0] round_robin(input logic [LANES-1:0] request,
                                                   input logic [2:0] last);
    logic [LANES-1:0] above;
    logic [LANES-1:0] pool;
    above = request & ({LANES{1'b1}} << ({1'b0, last} + 4'd1));
    pool = (above != '0) ? above : request;
    return pool & (~pool + LANES'(1));
  endfunction

  function automatic logic [2:0] encode(input logic [LANES-1:0] one_hot);
    logic [2:0] index;
    index = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (one_hot[lane]) begin
        index = index | 3'(lane);
      end
    end
    return index;
  endfunction

  // ready beat of every lane, seen by all bank arbiters
  logic [LANES-1:0]            beat_ready;
  logic [LANES-1:0][1:0]       beat_bank;
  logic [LANES-1:0][1:0]       beat_kind;
  logic [LANES-1:0]            beat_crc_ok;
  logic [LANES-1:0][127:0]     beat_data;
  logic [BANKS-1:0][LANES-1:0] taken;
  logic [LANES-1:0]            lane_taken;

  always_comb begin
    lane_taken = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      lane_taken = lane_taken | taken[bank];
    end
  end

  // Checks start once the reset has been low on two edges in a row, since from a random start
  // the reset synchronizer can pulse low for one edge. A bit always starts at 0.
  bit reset_was_low;
  bit reset_seen;

  always_ff @(posedge clk) begin
    reset_was_low <= !rst_n;
    if (reset_was_low && !rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // lane packing
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    logic        word_accept;
    logic        is_header;
    logic        is_payload;
    logic        is_last;
    logic        is_abort;
    logic        write_low;
    logic        write_high;
    logic        complete;
    logic [63:0] high_word;
    logic        half_pending;
    logic        fragment_open;
    logic [1:0]  fragment_bank;
    logic        low_clk;
    logic        high_clk;
    logic [63:0] low_half;
    logic [63:0] high_half;

    assign dec_ready[lane] = !beat_ready[lane];
    assign word_accept = dec_valid[lane] && dec_ready[lane];

    assign is_header = dec_kind[lane] == BEAT_HEADER;
    assign is_payload = dec_kind[lane] == BEAT_PAYLOAD;
    assign is_last = dec_kind[lane] == BEAT_LAST;
    assign is_abort = dec_kind[lane] == BEAT_ABORT;

    // A LAST word without a pending half goes alone into the low half, and the high half is cleared so
    // that no bytes of an older beat follow it to the bank.
    assign write_low = word_accept && !half_pending && !is_abort;
    assign write_high = word_accept && !is_abort && (half_pending || is_last);
    assign high_word = half_pending ? dec_data[lane] : '0;
    assign complete = word_accept && (is_last || (is_abort && fragment_open)
                                      || (half_pending && (is_header || is_payload)));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        half_pending <= 1'b0;
        fragment_open <= 1'b0;
        beat_ready[lane] <= 1'b0;
      end else begin
        if (word_accept) begin
          half_pending <= (is_header || is_payload) && !half_pending;
          fragment_open <= is_header ? half_pending : fragment_open && is_payload;
        end
        beat_ready[lane] <= complete || (beat_ready[lane] && !lane_taken[lane]);
      end
    end

    always_ff @(posedge clk) begin
      if (write_low && is_header) begin
        fragment_bank <= dec_bank[lane];
      end
      if (complete) begin
        beat_kind[lane] <= dec_kind[lane];
        beat_bank[lane] <= fragment_bank;
        beat_crc_ok[lane] <= dec_crc_ok[lane];
      end
    end

    clock_gate u_low_gate (
      .clk         (clk),
      .enable      (write_low),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    clock_gate u_high_gate (
      .clk         (clk),
      .enable      (write_high),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      low_half <= dec_data[lane];
    end

    always_ff @(posedge high_clk) begin
      high_half <= high_word;
    end

    assign beat_data[lane] = {high_half, low_half};

    // decoder protocol
    always_ff @(posedge clk) begin
      if (rst_n && reset_seen && word_accept && (is_payload || is_last)) begin
        assert (fragment_open)
        else $error("lane %0d: payload word outside a fragment", lane);
      end
      if (rst_n && reset_seen && word_accept && is_header && !half_pending) begin
        assert (!fragment_open)
        else $error("lane %0d: header before the previous fragment ended", lane);
      end
    end

  end

  // bank arbiters and output registers
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank

    logic [LANES-1:0] request;
    logic [LANES-1:0] grant;
    logic [2:0]       last_grant;
    logic             granted;
    logic             room;
    logic             load;
    logic             main_clk;
    beat_t            selected;
    beat_t            main_beat;
    logic             main_valid;

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        request[lane] = beat_ready[lane] && beat_bank[lane] == 2'(bank);
      end
    end

    // The arbiter works without wr_ready, which only gates the result, so that the bank's ready
    // reaches nothing but the load enable and the lanes' taken flags.
    assign grant = round_robin(request, last_grant);
    assign granted = request != '0;
    assign room = !main_valid || wr_ready[bank];
    assign load = granted && room;
    assign taken[bank] = room ? grant : '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_grant <= '0;
        main_valid <= 1'b0;
      end else begin
        if (load) begin
          last_grant <= encode(grant);
        end
        if (room) begin
          main_valid <= granted;
        end
      end
    end

    always_comb begin
      selected = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (grant[lane]) begin
          selected = selected | {3'(lane), beat_kind[lane], beat_crc_ok[lane], beat_data[lane]};
        end
      end
    end

    clock_gate u_main_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (main_clk)
    );

    always_ff @(posedge main_clk) begin
      main_beat <= selected;
    end

    assign wr_valid[bank] = main_valid;
    assign wr_lane[bank] = main_beat.lane;
    assign wr_kind[bank] = main_beat.kind;
    assign wr_crc_ok[bank] = main_beat.crc_ok;
    assign wr_data[bank] = main_beat.data;

  end

endmodule
