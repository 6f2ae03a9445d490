// Lane CDC RAM: written on the lane clock, read on the core clock
module cdc_ram_64x64 (
  input  logic        scan_en,
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  logic gated_write_clk;
  logic gated_read_clk;

  clock_gate u_write_clock_gate (
    .clk         (write_clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_write_clk)
  );

  clock_gate u_read_clock_gate (
    .clk         (read_clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_read_clk)
  );

  fakeregfile_64x64 u_macro (
    .wclk      (gated_write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (gated_read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
