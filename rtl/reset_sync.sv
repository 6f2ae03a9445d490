// Reset synchronizer for assertion and release; bypassed in test mode
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_n_in};
  end

  assign rst_n_out = test_mode ? rst_n_in : stage[1];

endmodule
