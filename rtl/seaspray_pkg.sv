// seaspray-lfe shared sizes and formats
package seaspray_pkg;

  // sizing
  localparam int CONTEXTS = 19;
  localparam int CONTEXT_BITS = 6;
  localparam int GENERATION_BITS = 4;
  localparam int LANES = 8;
  localparam int BANKS = 4;
  localparam int SEGMENTS = 256;
  localparam int SEGMENT_BITS = 8;
  localparam int WINDOW = 64;
  localparam int QUOTA_BITS = 9;
  localparam int TUNNEL_BITS = 9;
  localparam int LENGTH_BITS = 16;
  localparam int COMPLETION_DEPTH = 16;
  localparam int HEAD_FIFO_DEPTH = 4;
  localparam int BANK_SCAN_CHAINS = 8;
  localparam int TOP_CORE_SCAN_CHAINS = 4;
  localparam int SCAN_CHAINS = BANKS * BANK_SCAN_CHAINS + TOP_CORE_SCAN_CHAINS + LANES;
  localparam int READ_LATENCY = 6;
  localparam int BANK_READ_LATENCY = 4;
  localparam logic [23:0] DEFAULT_TIMEOUT_NS = 24'd8388608;

  // lane header word
  localparam logic [7:0] HEADER_SYNC = 8'hA5;

  // beats from the crossbar to a bank (wr_kind)
  localparam logic [1:0] BEAT_HEADER = 2'd0;
  localparam logic [1:0] BEAT_PAYLOAD = 2'd1;
  localparam logic [1:0] BEAT_LAST = 2'd2;
  localparam logic [1:0] BEAT_ABORT = 2'd3;

  // header beat fields, low word
  localparam int HB_SEQUENCE_LSB = 0;
  localparam int HB_START = 16;
  localparam int HB_END = 17;
  localparam int HB_ANCHOR = 18;
  localparam int HB_LENGTH_LSB = 20;
  localparam int HB_GENERATION_LSB = 28;
  localparam int HB_CONTEXT_LSB = 32;
  // high word of the header beat holds the 64-bit capture time
  localparam int HB_CAPTURE_LSB = 64;

  // context commands (cmd_op)
  localparam logic [2:0] CMD_SETUP = 3'd0;
  localparam logic [2:0] CMD_FLUSH = 3'd1;
  localparam logic [2:0] CMD_DISABLE = 3'd2;
  localparam logic [2:0] CMD_TIMEOUT = 3'd3;
  localparam logic [2:0] CMD_COUNTER = 3'd4;

  // configuration opcodes
  localparam logic [7:0] OP_MAP_WRITE = 8'h01;
  localparam logic [7:0] OP_MAP_READ = 8'h02;
  localparam logic [7:0] OP_CTX_SETUP = 8'h10;
  localparam logic [7:0] OP_CTX_FLUSH = 8'h11;
  localparam logic [7:0] OP_CTX_DISABLE = 8'h12;
  localparam logic [7:0] OP_SET_TIMEOUT = 8'h20;
  localparam logic [7:0] OP_COUNTER_READ = 8'h30;

  // reply results
  localparam logic [7:0] RESULT_DONE = 8'd0;
  localparam logic [7:0] RESULT_QUOTA = 8'd1;
  localparam logic [7:0] RESULT_BUSY = 8'd2;
  localparam logic [7:0] RESULT_BAD = 8'd3;

  // record kinds in bits 127:126 of a record header
  localparam logic [1:0] RECORD_PACKET = 2'b01;
  localparam logic [1:0] RECORD_STATUS = 2'b10;

  // completion entry shown to the merger
  typedef struct packed {
    logic [31:0] completion_time;
    logic [63:0] capture_time;
    logic [LENGTH_BITS-1:0] length;
    logic [TUNNEL_BITS-1:0] tunnel;
    logic [1:0] packet_type;
    logic loss;
  } head_entry_t;

endpackage
