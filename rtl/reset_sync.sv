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

  // Both arms of the bypass stay separate nets, so that synthesis can't add a consensus term
  // that passes rst_n_in with test_mode at 0, where the port must reach only the first stage.
  (* keep *) logic bypass_arm;
  (* keep *) logic sync_arm;

  assign bypass_arm = test_mode & rst_n_in;
  assign sync_arm   = ~test_mode & stage[1];
  assign rst_n_out  = bypass_arm | sync_arm;

endmodule
