// Link RAM of the bank: capture times of stored fragments, then the segment chains of retired packets
module link_store
  import seaspray_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // reader, always served
  input  logic                    reader_read,
  input  logic [SEGMENT_BITS-1:0] reader_segment,

  // retire scan, served when the reader is not
  input  logic                    retire_claim,
  output logic                    retire_grant,
  input  logic                    retire_access,
  input  logic                    retire_write,
  input  logic [SEGMENT_BITS-1:0] retire_segment,
  input  logic [31:0]             retire_data,

  // commit, served when neither wants the RAM
  output logic                    commit_grant,
  input  logic                    commit_write,
  input  logic [SEGMENT_BITS-1:0] commit_segment,
  input  logic [31:0]             commit_data,

  output logic [31:0]             read_data
);

  logic                    enable;
  logic                    write;
  logic [SEGMENT_BITS-1:0] address;
  logic [31:0]             write_data;

  assign retire_grant = !reader_read;
  assign commit_grant = !reader_read && !retire_claim;

  always_comb begin
    enable     = 1'b1;
    write      = 1'b0;
    address    = reader_segment;
    write_data = commit_data;
    if (reader_read) begin
      write = 1'b0;
    end else if (retire_access) begin
      write      = retire_write;
      address    = retire_segment;
      write_data = retire_data;
    end else if (commit_write) begin
      write   = 1'b1;
      address = commit_segment;
    end else begin
      enable = 1'b0;
    end
  end

  sram_256x32 u_link_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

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

  // the reader never waits for the link RAM
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(reader_read && (retire_access || commit_write)))
      else $error("link RAM given to another unit in a reader cycle");
      assert (!(retire_access && commit_write))
      else $error("retire scan and commit met on the link RAM");
    end
  end

endmodule
