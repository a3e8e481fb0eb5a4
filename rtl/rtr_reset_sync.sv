// ============================================================================
// rtr_reset_sync.sv : reset synchronizer, asynchronous assert
// ============================================================================
module rtr_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stage;

  // Release stages
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // The tester drives the reset pin directly in test mode. An OR replaces the
  // multiplexer, whose consensus term would let the pin reach the output with
  // test_mode at 0. Both are equal, because the stages clear while the pin is low.
  assign rst_n_out = stage[1] | (test_mode & rst_n_in);

endmodule
