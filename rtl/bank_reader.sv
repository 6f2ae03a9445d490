// Merger reads: follows each packet's segment chain at a fixed latency and frees segments behind it.
// The cursor holds the segment and beat of the next read. At the first beat of every segment but a packet's
// last, the link RAM is read, so the next segment is known seven reads before it is needed. When a packet's
// last beat is requested the cursor moves straight to the next sent completion entry, so reads of two
// packets can follow each other without a gap.
module bank_reader
  import seaspray_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    rd_request,
  output logic                    rd_valid,
  output logic [127:0]            rd_data,

  // completion queue
  input  logic                    current_valid,
  input  logic [SEGMENT_BITS-1:0] current_first,
  input  logic [LENGTH_BITS-1:0]  current_length,
  input  logic [CONTEXT_BITS-1:0] current_context,
  input  logic                    next_valid,
  input  logic [SEGMENT_BITS-1:0] next_first,
  input  logic [LENGTH_BITS-1:0]  next_length,
  input  logic [CONTEXT_BITS-1:0] next_context,
  output logic                    finish,

  // link RAM
  output logic                    link_read,
  output logic [SEGMENT_BITS-1:0] link_segment,
  input  logic [31:0]             link_data,

  // read address register
  output logic                    read_valid,
  output logic [2:0]              read_beat,
  output logic [SEGMENT_BITS-1:0] read_segment,

  // read data after the RAM select
  input  logic                    data_valid,
  input  logic [127:0]            data,

  // segment release
  output logic                    release_segment,
  output logic [SEGMENT_BITS-1:0] released_segment,
  output logic [CONTEXT_BITS-1:0] released_context
);

  // request port register
  logic request_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= rd_request;
    end
  end

  // cursor
  logic                    loaded;
  logic [SEGMENT_BITS-1:0] segment;
  logic [2:0]              beat;
  logic [9:0]              beats_left;
  logic [CONTEXT_BITS-1:0] packet_context;
  logic [SEGMENT_BITS-1:0] next_segment;
  logic                    link_pending;
  logic                    segment_done;
  logic                    packet_done;

  assign link_read     = request_q && beat == 3'd0 && beats_left > 10'd8;
  assign link_segment  = segment;
  assign segment_done  = request_q && (beat == 3'd7 || beats_left == 10'd1);
  assign packet_done   = request_q && beats_left == 10'd1;
  assign finish        = packet_done;

  assign release_segment  = segment_done;
  assign released_segment = segment;
  assign released_context = packet_context;

  function automatic logic [9:0] beat_count(input logic [LENGTH_BITS-1:0] length);
    return 10'((32'(length) + 32'd15) >> 4);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded       <= 1'b0;
      link_pending <= 1'b0;
    end else begin
      link_pending <= link_read;
      if (packet_done) begin
        loaded <= next_valid;
      end else if (!loaded && current_valid) begin
        loaded <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (packet_done) begin
      segment    <= next_first;
      beat       <= '0;
      beats_left <= beat_count(next_length);
      packet_context    <= next_context;
    end else if (!loaded) begin
      segment    <= current_first;
      beat       <= '0;
      beats_left <= beat_count(current_length);
      packet_context    <= current_context;
    end else if (request_q) begin
      beat       <= beat + 3'd1;
      beats_left <= beats_left - 10'd1;
      if (beat == 3'd7) begin
        segment <= next_segment;
      end
    end
    if (link_pending) begin
      next_segment <= link_data[SEGMENT_BITS-1:0];
    end
  end

  // read address register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= request_q;
    end
  end

  always_ff @(posedge clk) begin
    if (request_q) begin
      read_beat    <= beat;
      read_segment <= segment;
    end
  end

  // response port register
  logic response_clk;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (data_valid),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= data_valid;
    end
  end

  always_ff @(posedge response_clk) begin
    rd_data <= data;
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

  // a read is only requested for a packet that has been sent, and the link arrives in time
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!request_q || loaded)
      else $error("read request with no sent packet");
      assert (!(request_q && beat == 3'd7 && beats_left > 10'd1 && link_pending))
      else $error("next segment link not back before the segment's last beat");
    end
  end

endmodule
