// Completed packets of the bank in completion order, shown to the merger under credits
module completion_queue
  import seaspray_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [31:0]             now,

  // completions from the retire scan
  input  logic                    push,
  input  logic [63:0]             push_capture_time,
  input  logic [LENGTH_BITS-1:0]  push_length,
  input  logic [TUNNEL_BITS-1:0]  push_tunnel,
  input  logic [1:0]              push_type,
  input  logic                    push_loss,
  input  logic [CONTEXT_BITS-1:0] push_context,
  input  logic [SEGMENT_BITS-1:0] push_first,
  output logic [4:0]              occupancy,

  // head entries to the merger
  output logic                    head_valid,
  output logic [31:0]             head_completion_time,
  output logic [63:0]             head_capture_time,
  output logic [LENGTH_BITS-1:0]  head_length,
  output logic [TUNNEL_BITS-1:0]  head_tunnel,
  output logic [1:0]              head_type,
  output logic                    head_loss,
  output logic [31:0]             head_watermark,
  input  logic                    head_credit,

  // payload writes still waiting in the write buffer
  input  logic                    write_backlog,

  // packets for the reader, oldest first
  output logic                    current_valid,
  output logic [SEGMENT_BITS-1:0] current_first,
  output logic [LENGTH_BITS-1:0]  current_length,
  output logic [CONTEXT_BITS-1:0] current_context,
  output logic                    next_valid,
  output logic [SEGMENT_BITS-1:0] next_first,
  output logic [LENGTH_BITS-1:0]  next_length,
  output logic [CONTEXT_BITS-1:0] next_context,
  input  logic                    finish
);

  localparam int DEPTH = COMPLETION_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [31:0]             entry_completion [DEPTH];
  logic [63:0]             entry_capture    [DEPTH];
  logic [LENGTH_BITS-1:0]  entry_length     [DEPTH];
  logic [TUNNEL_BITS-1:0]  entry_tunnel     [DEPTH];
  logic [1:0]              entry_type       [DEPTH];
  logic                    entry_loss       [DEPTH];
  logic [CONTEXT_BITS-1:0] entry_context    [DEPTH];
  logic [SEGMENT_BITS-1:0] entry_first      [DEPTH];

  // pointers carry one wrap bit
  logic [POINTER_BITS:0] write_pointer;
  logic [POINTER_BITS:0] send_pointer;
  logic [POINTER_BITS:0] free_pointer;
  logic [POINTER_BITS:0] next_free_pointer;
  logic [2:0]            credits;
  logic                  send;
  logic [POINTER_BITS:0] send_pointer_next;

  assign occupancy = write_pointer - free_pointer;
  assign send = send_pointer != write_pointer && credits != '0 && !write_backlog;
  assign send_pointer_next = send_pointer + (POINTER_BITS+1)'(send);
  assign next_free_pointer = free_pointer + 1'b1;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [31:0] entry_completion_r;
    logic [63:0] entry_capture_r;
    logic [LENGTH_BITS-1:0] entry_length_r;
    logic [TUNNEL_BITS-1:0] entry_tunnel_r;
    logic [1:0] entry_type_r;
    logic entry_loss_r;
    logic [CONTEXT_BITS-1:0] entry_context_r;
    logic [SEGMENT_BITS-1:0] entry_first_r;

    assign entry_completion[e] = entry_completion_r;
    assign entry_capture[e] = entry_capture_r;
    assign entry_length[e] = entry_length_r;
    assign entry_tunnel[e] = entry_tunnel_r;
    assign entry_type[e] = entry_type_r;
    assign entry_loss[e] = entry_loss_r;
    assign entry_context[e] = entry_context_r;
    assign entry_first[e] = entry_first_r;

    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer[POINTER_BITS-1:0] == POINTER_BITS'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_completion_r <= now;
      entry_capture_r    <= push_capture_time;
      entry_length_r     <= push_length;
      entry_tunnel_r     <= push_tunnel;
      entry_type_r       <= push_type;
      entry_loss_r       <= push_loss;
      entry_context_r    <= push_context;
      entry_first_r      <= push_first;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      send_pointer  <= '0;
      free_pointer  <= '0;
      credits       <= 3'(HEAD_FIFO_DEPTH);
      head_valid    <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      send_pointer <= send_pointer_next;
      if (finish) begin
        free_pointer <= next_free_pointer;
      end
      credits    <= credits - 3'(send) + 3'(head_credit);
      head_valid <= send;
    end
  end

  // head fields and watermark leave through the same register stage
  logic head_clk;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_completion_time <= entry_completion[send_pointer[POINTER_BITS-1:0]];
    head_capture_time    <= entry_capture[send_pointer[POINTER_BITS-1:0]];
    head_length          <= entry_length[send_pointer[POINTER_BITS-1:0]];
    head_tunnel          <= entry_tunnel[send_pointer[POINTER_BITS-1:0]];
    head_type            <= entry_type[send_pointer[POINTER_BITS-1:0]];
    head_loss            <= entry_loss[send_pointer[POINTER_BITS-1:0]];
  end

  always_ff @(posedge clk) begin
    if (send_pointer_next != write_pointer) begin
      head_watermark <= entry_completion[send_pointer_next[POINTER_BITS-1:0]];
    end else begin
      head_watermark <= now;
    end
  end

  // reader view
  assign current_valid   = free_pointer != send_pointer;
  assign current_first   = entry_first[free_pointer[POINTER_BITS-1:0]];
  assign current_length  = entry_length[free_pointer[POINTER_BITS-1:0]];
  assign current_context = entry_context[free_pointer[POINTER_BITS-1:0]];
  assign next_valid      = current_valid && next_free_pointer != send_pointer;
  assign next_first      = entry_first[next_free_pointer[POINTER_BITS-1:0]];
  assign next_length     = entry_length[next_free_pointer[POINTER_BITS-1:0]];
  assign next_context    = entry_context[next_free_pointer[POINTER_BITS-1:0]];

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

  // queue checks
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(push && occupancy == 5'(DEPTH)))
      else $error("completion into a full queue");
      assert (!finish || current_valid)
      else $error("reader finished a packet that was never sent");
      assert (credits + 3'(head_credit) <= 3'(HEAD_FIFO_DEPTH))
      else $error("more head credits returned than sent");
    end
  end

endmodule
