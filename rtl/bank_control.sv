// Commands from the configuration port, the bank's counters and the status replies
module bank_control
  import seaspray_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    cmd_valid,
  output logic                    cmd_ready,
  input  logic [2:0]              cmd_op,
  input  logic [CONTEXT_BITS-1:0] cmd_context,
  input  logic [31:0]             cmd_argument,

  output logic                    sts_valid,
  output logic [31:0]             sts_data,

  // context commands through the ingress queue
  output logic                    command_pending,
  output logic [2:0]              command_op,
  output logic [CONTEXT_BITS-1:0] command_context,
  output logic [31:0]             command_argument,
  input  logic                    command_taken,
  input  logic                    command_done,
  input  logic                    command_closing,
  input  logic                    close_done,
  input  logic [CONTEXT_BITS-1:0] close_context,
  input  logic [CONTEXTS-1:0]     context_empty,

  output logic [23:0]             timeout,

  // counter events
  input  logic                    event_packet,
  input  logic                    event_packet_loss,
  input  logic                    event_duplicate,
  input  logic                    event_generation,
  input  logic                    event_quota,
  input  logic                    event_no_free,
  input  logic                    event_timeout,
  input  logic                    event_lost,
  input  logic [15:0]             lost_count
);

  typedef enum logic [2:0] {
    IDLE,
    ACCEPT,
    INSERT,
    EXECUTE,
    CLOSE,
    DRAIN
  } state_t;

  localparam int INDEX_BITS = $clog2(CONTEXTS);

  state_t state;

  // command register
  always_ff @(posedge clk) begin
    if (state == IDLE && cmd_valid) begin
      command_op       <= cmd_op;
      command_context  <= cmd_context;
      command_argument <= cmd_argument;
    end
  end

  logic direct;

  assign direct = command_op != CMD_SETUP && command_op != CMD_FLUSH && command_op != CMD_DISABLE;
  assign command_pending = state == INSERT;

  // A disable is answered only once the merger has read every segment of the context, because its quota
  // is given back with the reply. The count only falls after the close, so a registered copy is safe.
  logic drained;

  always_ff @(posedge clk) begin
    drained <= context_empty[command_context[INDEX_BITS-1:0]];
  end

  // counters
  logic [31:0] counter [8];
  logic [7:0]  increment;

  assign increment = {event_lost, event_timeout, event_no_free, event_quota,
                      event_generation, event_duplicate,
                      event_packet && event_packet_loss, event_packet && !event_packet_loss};

  for (genvar i = 0; i < 8; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[i] <= '0;
      end else if (increment[i]) begin
        if (i == 7) begin
          counter[i] <= counter[i] + 32'(lost_count);
        end else begin
          counter[i] <= counter[i] + 32'd1;
        end
      end
    end
  end

  // command sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      cmd_ready <= 1'b0;
      sts_valid <= 1'b0;
      timeout   <= DEFAULT_TIMEOUT_NS;
    end else begin
      cmd_ready <= 1'b0;
      sts_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (cmd_valid) begin
            state     <= ACCEPT;
            cmd_ready <= 1'b1;
          end
        end
        ACCEPT: begin
          if (direct) begin
            state     <= IDLE;
            sts_valid <= 1'b1;
            if (command_op == CMD_TIMEOUT) begin
              timeout <= command_argument[23:0];
            end
          end else begin
            state <= INSERT;
          end
        end
        INSERT: begin
          if (command_taken) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (command_done) begin
            state     <= IDLE;
            sts_valid <= 1'b1;
          end else if (command_closing) begin
            state <= CLOSE;
          end
        end
        CLOSE: begin
          if (close_done && close_context == command_context) begin
            if (command_op == CMD_DISABLE) begin
              state <= DRAIN;
            end else begin
              state     <= IDLE;
              sts_valid <= 1'b1;
            end
          end
        end
        default: begin
          if (drained) begin
            state     <= IDLE;
            sts_valid <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == ACCEPT) begin
      if (command_op == CMD_COUNTER) begin
        sts_data <= counter[command_argument[2:0]];
      end else begin
        sts_data <= '0;
      end
    end
  end

endmodule
