// Reset synchronizer with asynchronous assertion and synchronous release.
module ctd_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic [1:0] stages;
  (* keep *) logic test_reset;

  // The only registers of the block with an asynchronous control
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stages <= 2'b11;
    end else begin
      stages <= {stages[0], 1'b0};
    end
  end

  // Test modes take the port directly so that scan controls the reset. The
  // bypass stays a gate of its own, so that test_mode held at 0 cuts the port's
  // combinational path to the outputs that the reset forces low.
  assign test_reset = test_mode & !reset_n;
  assign reset = test_reset | (!test_mode & stages[1]);

endmodule
