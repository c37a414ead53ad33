// Clock gate wrapper around the library's integrated clock gate.
module ctd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic force_on,
  output logic gated_clock
);

  logic cell_enable;

  // Open during the domain's reset so that gated registers see it
  assign cell_enable = enable | force_on;

  ICGx1_ASAP7_75t_L u_cell (
    .ENA (cell_enable),
    .SE  (test_enable),
    .CLK (clk),
    .GCLK(gated_clock)
  );

endmodule
