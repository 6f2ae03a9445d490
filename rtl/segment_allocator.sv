// Free list of the bank's segments, with each stored fragment's flags and byte count
module segment_allocator
  import seaspray_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // allocation at a header
  output logic                    free_valid,
  output logic [SEGMENT_BITS-1:0] free_segment,
  input  logic                    allocate,

  // release by the ingress pipeline and by the reader
  input  logic                    release_ingress,
  input  logic [SEGMENT_BITS-1:0] release_ingress_segment,
  input  logic                    release_reader,
  input  logic [SEGMENT_BITS-1:0] release_reader_segment,

  // flags written at commit
  input  logic                    flag_write,
  input  logic [SEGMENT_BITS-1:0] flag_segment,
  input  logic                    flag_start,
  input  logic                    flag_end,
  input  logic [6:0]              flag_bytes_less_one,

  // flags read by the retire scan
  input  logic [SEGMENT_BITS-1:0] read_segment,
  output logic                    read_start,
  output logic                    read_end,
  output logic [6:0]              read_bytes_less_one
);

  localparam int GROUP = 16;
  localparam int GROUPS = SEGMENTS / GROUP;

  logic [SEGMENTS-1:0] free_q;
  logic [SEGMENTS-1:0] allocate_mask;
  logic [SEGMENTS-1:0] release_mask;
  logic [SEGMENTS-1:0] candidates;

  assign allocate_mask = allocate ? SEGMENTS'(1) << free_segment : '0;
  assign release_mask  = (release_ingress ? SEGMENTS'(1) << release_ingress_segment : '0)
                       | (release_reader ? SEGMENTS'(1) << release_reader_segment : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q <= '1;
    end else begin
      free_q <= (free_q & ~allocate_mask) | release_mask;
    end
  end

  // next free segment, lowest number first
  assign candidates = free_q & ~allocate_mask;

  logic [GROUPS-1:0]        group_any;
  logic [$clog2(GROUP)-1:0] group_first [GROUPS];
  logic                     next_valid;
  logic [SEGMENT_BITS-1:0]  next_segment;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |candidates[g*GROUP +: GROUP];
      group_first[g] = '0;
      for (int i = GROUP - 1; i >= 0; i--) begin
        if (candidates[g*GROUP + i]) begin
          group_first[g] = ($clog2(GROUP))'(i);
        end
      end
    end
    next_valid = |group_any;
    next_segment = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        next_segment = {($clog2(GROUPS))'(g), group_first[g]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    free_segment <= next_segment;
  end

  // Per-segment flags. As with the context file's slot pointers, synthesis gates each segment's
  // flags from the write enable, and the scan step puts the scan enable on the gate's test pin.
  logic                    start_q [SEGMENTS];
  logic                    end_q   [SEGMENTS];
  logic [6:0]              bytes_q [SEGMENTS];

  for (genvar s = 0; s < SEGMENTS; s++) begin : g_segment
    logic start_r;
    logic end_r;
    logic [6:0] bytes_r;

    assign start_q[s] = start_r;
    assign end_q[s] = end_r;
    assign bytes_q[s] = bytes_r;

    always_ff @(posedge clk) begin
      if (flag_write && flag_segment == SEGMENT_BITS'(s)) begin
        start_r <= flag_start;
        end_r   <= flag_end;
        bytes_r <= flag_bytes_less_one;
      end
    end
  end

  assign read_start          = start_q[read_segment];
  assign read_end            = end_q[read_segment];
  assign read_bytes_less_one = bytes_q[read_segment];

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

  // free list checks
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!allocate || free_valid)
      else $error("allocation from an empty free list");
      assert (!allocate || free_q[free_segment])
      else $error("segment %0d allocated twice", free_segment);
      assert (!release_ingress || !free_q[release_ingress_segment])
      else $error("segment %0d released while free", release_ingress_segment);
      assert (!release_reader || !free_q[release_reader_segment])
      else $error("segment %0d released by the reader while free", release_reader_segment);
      assert (!(release_ingress && release_reader && release_ingress_segment == release_reader_segment))
      else $error("segment %0d released twice in one cycle", release_reader_segment);
    end
  end

endmodule
