// Payload RAMs of the bank, their write buffer and the read data select
module payload_store
  import seaspray_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // payload writes from the ingress pipeline
  input  logic                    push,
  input  logic [2:0]              push_beat,
  input  logic [SEGMENT_BITS-1:0] push_segment,
  input  logic [127:0]            push_data,
  output logic                    full,
  output logic                    backlog,

  // reads from the read address register
  input  logic                    read_valid,
  input  logic [2:0]              read_beat,
  input  logic [SEGMENT_BITS-1:0] read_segment,
  output logic                    data_valid,
  output logic [127:0]            data
);

  localparam int DEPTH = 8;
  localparam int RAMS = 8;

  // write buffer
  logic [2:0]              entry_beat    [DEPTH];
  logic [SEGMENT_BITS-1:0] entry_segment [DEPTH];
  logic [127:0]            entry_data    [DEPTH];
  logic [2:0]              write_pointer;
  logic [2:0]              read_pointer;
  logic [3:0]              occupancy;
  logic                    pending;
  logic                    drain;

  assign full    = occupancy == 4'(DEPTH);
  assign pending = occupancy != '0;

  // The completion queue sends nothing while more than four writes wait, so that no read can overtake a
  // packet's last write. The first read of a completion sent now reaches the RAMs seven cycles later, after
  // a cycle without reads, and by then the four oldest writes, each blocked for one cycle at most, are in.
  assign backlog = occupancy > 4'd4;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [2:0] entry_beat_r;
    logic [SEGMENT_BITS-1:0] entry_segment_r;
    logic [127:0] entry_data_r;

    assign entry_beat[e] = entry_beat_r;
    assign entry_segment[e] = entry_segment_r;
    assign entry_data[e] = entry_data_r;

    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 3'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_beat_r    <= push_beat;
      entry_segment_r <= push_segment;
      entry_data_r    <= push_data;
    end
  end

  // reads take the RAM, a write that meets one waits a cycle
  logic [2:0]              head_beat;
  logic [SEGMENT_BITS-1:0] head_segment;

  assign head_beat    = entry_beat[read_pointer];
  assign head_segment = entry_segment[read_pointer];
  assign drain        = pending && !(read_valid && read_beat == head_beat);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      occupancy     <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (drain) begin
        read_pointer <= read_pointer + 3'd1;
      end
      occupancy <= occupancy + 4'(push) - 4'(drain);
    end
  end

  // RAMs
  logic [127:0] ram_data [RAMS];

  for (genvar b = 0; b < RAMS; b++) begin : g_ram
    logic ram_read;
    logic ram_write;

    assign ram_read  = read_valid && read_beat == 3'(b);
    assign ram_write = drain && head_beat == 3'(b);

    sram_256x128 u_payload_ram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (ram_read || ram_write),
      .write      (ram_write),
      .address    (ram_read ? read_segment : head_segment),
      .write_data (entry_data[read_pointer]),
      .read_data  (ram_data[b])
    );
  end

  // read data select
  logic       ram_valid_q;
  logic [2:0] ram_beat_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_valid_q <= 1'b0;
      data_valid  <= 1'b0;
    end else begin
      ram_valid_q <= read_valid;
      data_valid  <= ram_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    ram_beat_q <= read_beat;
  end

  always_ff @(posedge clk) begin
    if (ram_valid_q) begin
      data <= ram_data[ram_beat_q];
    end
  end

  // With the merger never reading one RAM in two successive cycles, the head write waits a cycle at most.
  // A full buffer takes no write, so it stays full for two cycles at most, and a longer run shows reads
  // that broke that spacing.
  logic [1:0] full_cycles;

  always_ff @(posedge clk) begin
    if (!rst_n || !full) begin
      full_cycles <= '0;
    end else if (full_cycles != 2'd2) begin
      full_cycles <= full_cycles + 2'd1;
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

  // buffer checks
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(push && full))
      else $error("payload write into a full write buffer");
      assert (!(full && full_cycles == 2'd2))
      else $error("payload write buffer full for more than 2 cycles, reads too close on RAM %0d", head_beat);
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_hazard
    always_ff @(posedge clk) begin
      if (rst_n && reset_seen && read_valid && 4'(e) < occupancy) begin
        assert (!(entry_beat[3'(read_pointer + 3'(e))] == read_beat
                  && entry_segment[3'(read_pointer + 3'(e))] == read_segment))
        else $error("read of segment %0d beat %0d before its write left the buffer", read_segment, read_beat);
      end
    end
  end

endmodule
