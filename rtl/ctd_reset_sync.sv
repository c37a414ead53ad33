// Reset synchronizer that asserts and releases on edges of its own clock.
module ctd_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic [1:0] stages;
  (* keep *) logic test_reset;

  // Both edges of the port pass two flops, so every output that the reset
  // forces low changes only on an edge of this clock.
  always_ff @(posedge clk) begin
    stages <= {stages[0], !reset_n};
  end

  // Test modes take the port directly so that scan controls the reset. The
  // bypass stays a gate of its own, so that test_mode held at 0 cuts the port's
  // combinational path to the outputs that the reset forces low.
  assign test_reset = test_mode & !reset_n;
  assign reset = test_reset | (!test_mode & stages[1]);

endmodule
