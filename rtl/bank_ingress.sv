// Write port of the bank: port register and the ingress queue that feeds the context pipeline.
// Every beat and context command waits in the queue until the pipeline has finished with it. A header that
// has to wait for the retire scan sends the pipeline back to it, and it and every entry behind it are issued
// again from the queue. Context commands are put into the queue between beats, with the port held for a cycle.
module bank_ingress
  import seaspray_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    wr_valid,
  output logic                    wr_ready,
  input  logic [2:0]              wr_lane,
  input  logic [1:0]              wr_kind,
  input  logic                    wr_crc_ok,
  input  logic [127:0]            wr_data,

  // context commands
  input  logic                    command_pending,
  input  logic [2:0]              command_op,
  input  logic [CONTEXT_BITS-1:0] command_context,
  input  logic [31:0]             command_argument,
  output logic                    command_taken,

  // issue to the context pipeline
  output logic                    issue_valid,
  output logic                    issue_command,
  output logic [1:0]              issue_kind,
  output logic [2:0]              issue_lane,
  output logic                    issue_crc_ok,
  output logic [95:0]             issue_data,
  input  logic                    issue_accept,
  input  logic                    rewind,

  // oldest entry, finished by the pipeline
  output logic [127:0]            oldest_data,
  input  logic                    pop
);

  localparam int DEPTH = 8;
  localparam int POINTER_BITS = $clog2(DEPTH);

  // port register
  logic         port_valid;
  logic [2:0]   port_lane;
  logic [1:0]   port_kind;
  logic         port_crc_ok;
  logic [127:0] port_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= wr_valid && wr_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid && wr_ready) begin
      port_lane   <= wr_lane;
      port_kind   <= wr_kind;
      port_crc_ok <= wr_crc_ok;
      port_data   <= wr_data;
    end
  end

  // queue pointers carry one wrap bit
  logic [POINTER_BITS:0] write_pointer;
  logic [POINTER_BITS:0] issue_pointer;
  logic [POINTER_BITS:0] pop_pointer;
  logic [POINTER_BITS:0] occupancy;
  logic [POINTER_BITS:0] occupancy_next;
  logic                  push;
  logic                  push_command;

  assign occupancy     = write_pointer - pop_pointer;
  assign push_command  = command_pending && !port_valid && !wr_ready && occupancy != (POINTER_BITS+1)'(DEPTH);
  assign push          = port_valid || push_command;
  assign command_taken = push_command;
  assign occupancy_next = occupancy + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      issue_pointer <= '0;
      pop_pointer   <= '0;
      wr_ready      <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (rewind) begin
        issue_pointer <= pop_pointer;
      end else if (issue_accept) begin
        issue_pointer <= issue_pointer + 1'b1;
      end
      if (pop) begin
        pop_pointer <= pop_pointer + 1'b1;
      end
      wr_ready <= !command_pending
               && {1'b0, occupancy_next} + (POINTER_BITS+2)'(wr_valid && wr_ready) < (POINTER_BITS+2)'(DEPTH);
    end
  end

  // entries
  logic         entry_command [DEPTH];
  logic [1:0]   entry_kind    [DEPTH];
  logic [2:0]   entry_lane    [DEPTH];
  logic         entry_crc_ok  [DEPTH];
  logic [127:0] entry_data    [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_command_r;
    logic [1:0] entry_kind_r;
    logic [2:0] entry_lane_r;
    logic entry_crc_ok_r;
    logic [127:0] entry_data_r;

    assign entry_command[e] = entry_command_r;
    assign entry_kind[e] = entry_kind_r;
    assign entry_lane[e] = entry_lane_r;
    assign entry_crc_ok[e] = entry_crc_ok_r;
    assign entry_data[e] = entry_data_r;

    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer[POINTER_BITS-1:0] == POINTER_BITS'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_command_r <= !port_valid;
      entry_kind_r    <= port_kind;
      entry_lane_r    <= port_lane;
      entry_crc_ok_r  <= port_crc_ok;
      if (port_valid) begin
        entry_data_r <= port_data;
      end else begin
        entry_data_r <= {85'd0, command_op, 2'd0, command_context, command_argument};
      end
    end
  end

  // issue and oldest views
  logic [POINTER_BITS-1:0] issue_index;
  logic [POINTER_BITS-1:0] pop_index;

  assign issue_index   = issue_pointer[POINTER_BITS-1:0];
  assign pop_index     = pop_pointer[POINTER_BITS-1:0];
  assign issue_valid   = issue_pointer != write_pointer;
  assign issue_command = entry_command[issue_index];
  assign issue_kind    = entry_kind[issue_index];
  assign issue_lane    = entry_lane[issue_index];
  assign issue_crc_ok  = entry_crc_ok[issue_index];
  assign issue_data    = entry_data[issue_index][95:0];
  assign oldest_data   = entry_data[pop_index];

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
      assert (!(push && occupancy == (POINTER_BITS+1)'(DEPTH)))
      else $error("ingress queue overrun");
      assert (!pop || pop_pointer != issue_pointer)
      else $error("ingress pop of an entry that was never issued");
      assert (!(issue_accept && !issue_valid))
      else $error("ingress issue from an empty queue");
    end
  end

endmodule
