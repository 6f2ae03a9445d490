// The tunnel map holds 512 entries in two RAMs, with RAM 0 for the streams of lanes 0 to 3
// and RAM 1 for lanes 4 to 7, each addressed by {lane[1:0], stream}. Each RAM grants one
// lookup a cycle, round robin over its four lanes, unless the configuration port takes it in
// that cycle. The valid bits live in flops so that the core reset clears them, and every
// access answers three cycles after it was granted.
module tunnel_map
  import seaspray_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic [LANES-1:0]                      map_request,
  input  logic [LANES-1:0][5:0]                 map_stream,
  output logic [LANES-1:0]                      map_grant,
  output logic [LANES-1:0]                      map_result_valid,
  output logic [LANES-1:0]                      map_result_hit,
  output logic [LANES-1:0][1:0]                 map_result_bank,
  output logic [LANES-1:0][CONTEXT_BITS-1:0]    map_result_context,
  output logic [LANES-1:0][GENERATION_BITS-1:0] map_result_generation,

  input  logic                                  map_cfg_valid,
  input  logic                                  map_cfg_write,
  input  logic [8:0]                            map_cfg_index,
  input  logic                                  map_cfg_valid_bit,
  input  logic [1:0]                            map_cfg_bank,
  input  logic [CONTEXT_BITS-1:0]               map_cfg_context,
  input  logic [GENERATION_BITS-1:0]            map_cfg_generation,
  output logic                                  map_cfg_done,
  output logic [31:0]                           map_cfg_read_entry
);

  localparam int RAMS = 2;
  localparam int RAM_LANES = LANES / RAMS;
  localparam int FIELD_BITS = GENERATION_BITS + 2 + CONTEXT_BITS;

  logic [FIELD_BITS-1:0] cfg_fields;
  logic [RAMS-1:0]       config_done;
  logic [RAMS-1:0]       config_valid;
  logic [FIELD_BITS-1:0] config_fields [RAMS];
  logic                  entry_valid;
  logic [FIELD_BITS-1:0] entry_fields;

  assign cfg_fields = {map_cfg_generation, map_cfg_bank, map_cfg_context};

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

  for (genvar ram = 0; ram < RAMS; ram++) begin : g_ram
    logic [RAM_LANES-1:0]  request;
    logic [RAM_LANES-1:0]  grant;
    logic [1:0]            grant_lane;
    logic [1:0]            last_lane;
    logic                  config_here;

    logic                  access_valid;
    logic                  access_config;
    logic                  access_write;
    logic [1:0]            access_lane;
    logic [7:0]            access_address;
    logic                  access_valid_bit;
    logic [FIELD_BITS-1:0] access_fields;

    logic [255:0]          valid_bits;
    logic [31:0]           read_data;

    logic                  answer_lookup;
    logic                  answer_config;
    logic                  answer_write;
    logic [1:0]            answer_lane;
    logic                  answer_valid_bit;
    logic [FIELD_BITS-1:0] answer_fields_written;

    logic [RAM_LANES-1:0]  result_valid;
    logic                  result_hit;
    logic [FIELD_BITS-1:0] result_fields;

    // arbitration, closed while in reset
    assign request = map_request[ram * RAM_LANES +: RAM_LANES] & {RAM_LANES{rst_n}};
    assign config_here = rst_n && map_cfg_valid && map_cfg_index[8] == 1'(ram);

    always_comb begin
      grant = '0;
      grant_lane = last_lane;
      if (!config_here) begin
        for (int offset = RAM_LANES; offset >= 1; offset--) begin
          if (request[2'(last_lane + 2'(offset))]) begin
            grant = '0;
            grant[2'(last_lane + 2'(offset))] = 1'b1;
            grant_lane = 2'(last_lane + 2'(offset));
          end
        end
      end
    end

    assign map_grant[ram * RAM_LANES +: RAM_LANES] = grant;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_lane <= 2'd3;
      end else if (|grant) begin
        last_lane <= grant_lane;
      end
    end

    // access register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        access_valid <= 1'b0;
        access_config <= 1'b0;
        access_write <= 1'b0;
      end else begin
        access_valid <= config_here | (|grant);
        access_config <= config_here;
        access_write <= config_here & map_cfg_write;
      end
    end

    always_ff @(posedge clk) begin
      access_lane <= grant_lane;
      if (config_here) begin
        access_address <= map_cfg_index[7:0];
      end else begin
        access_address <= {grant_lane, map_stream[ram * RAM_LANES + int'(grant_lane)]};
      end
      access_valid_bit <= map_cfg_valid_bit;
      access_fields <= cfg_fields;
    end

    // map RAM and valid bits
    sram_256x32 u_ram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (access_valid),
      .write      (access_write),
      .address    (access_address),
      .write_data ({{(32 - FIELD_BITS){1'b0}}, access_fields}),
      .read_data  (read_data)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_bits <= '0;
      end else if (access_write) begin
        valid_bits[access_address] <= access_valid_bit;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        answer_lookup <= 1'b0;
        answer_config <= 1'b0;
      end else begin
        answer_lookup <= access_valid & ~access_config;
        answer_config <= access_config;
      end
    end

    always_ff @(posedge clk) begin
      answer_write <= access_write;
      answer_lane <= access_lane;
      answer_valid_bit <= access_write ? access_valid_bit : valid_bits[access_address];
      answer_fields_written <= access_fields;
    end

    // results
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        result_valid <= '0;
      end else begin
        for (int lane = 0; lane < RAM_LANES; lane++) begin
          result_valid[lane] <= answer_lookup && answer_lane == 2'(lane);
        end
      end
    end

    // An invalid entry reads as zero, so that a RAM word never written since power-up is
    // never seen.
    always_ff @(posedge clk) begin
      if (answer_lookup) begin
        result_hit <= answer_valid_bit;
        result_fields <= answer_valid_bit ? read_data[FIELD_BITS-1:0] : '0;
      end
    end

    for (genvar lane = 0; lane < RAM_LANES; lane++) begin : g_lane
      assign map_result_valid[ram * RAM_LANES + lane] = result_valid[lane];
      assign map_result_hit[ram * RAM_LANES + lane] = result_hit;
      assign map_result_generation[ram * RAM_LANES + lane] =
        result_fields[FIELD_BITS-1 -: GENERATION_BITS];
      assign map_result_bank[ram * RAM_LANES + lane] = result_fields[CONTEXT_BITS +: 2];
      assign map_result_context[ram * RAM_LANES + lane] = result_fields[CONTEXT_BITS-1:0];
    end

    assign config_done[ram] = answer_config;
    assign config_valid[ram] = answer_valid_bit;
    assign config_fields[ram] = answer_write ? answer_fields_written : read_data[FIELD_BITS-1:0];

    one_grant: assert property (
      @(posedge clk) disable iff (!rst_n || !reset_seen)
      (grant & (grant - 1'b1)) == '0 && !(config_here && |grant)
    ) else $error("tunnel map RAM granted twice in one cycle");
  end

  // configuration answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_cfg_done <= 1'b0;
    end else begin
      map_cfg_done <= |config_done;
    end
  end

  always_ff @(posedge clk) begin
    if (config_done[0]) begin
      entry_valid <= config_valid[0];
      entry_fields <= config_valid[0] ? config_fields[0] : '0;
    end else if (config_done[1]) begin
      entry_valid <= config_valid[1];
      entry_fields <= config_valid[1] ? config_fields[1] : '0;
    end
  end

  assign map_cfg_read_entry = {entry_valid, {(31 - FIELD_BITS){1'b0}}, entry_fields};

  config_alone: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    !(config_done[0] && config_done[1])
  ) else $error("two configuration answers in one cycle");

endmodule
