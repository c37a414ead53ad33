// Reset synchronizer with asynchronous assertion and synchronous release.
module ctd_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic [1:0] stages;

  // The only registers of the block with an asynchronous control
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stages <= 2'b11;
    end else begin
      stages <= {stages[0], 1'b0};
    end
  end

  // Test modes take the port directly so that scan controls the reset
  assign reset = test_mode ? !reset_n : stages[1];

endmodule
