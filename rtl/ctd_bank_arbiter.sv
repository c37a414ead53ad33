// Round-robin arbiter of one line-buffer bank over the engines.
module ctd_bank_arbiter #(
  parameter int REQUESTERS = 4
) (
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic [REQUESTERS-1:0] request,
  output logic [REQUESTERS-1:0] grant
);

  logic [REQUESTERS-1:0] priority_mask;  // requesters after the last grant
  logic [REQUESTERS-1:0] masked_request;
  logic [REQUESTERS-1:0] masked_grant;
  logic [REQUESTERS-1:0] plain_grant;

  // GRANT
  assign masked_request = request & priority_mask;
  assign masked_grant = masked_request & (~masked_request + 1'b1);
  assign plain_grant = request & (~request + 1'b1);
  assign grant = (masked_request != '0) ? masked_grant : plain_grant;

  // PRIORITY
  // The mask keeps the requesters above the granted one, so the lowest of
  // those is served first next time and the search wraps when it is empty.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      priority_mask <= '1;
    end else if (request != '0) begin
      priority_mask <= ~((grant - 1'b1) | grant);
    end
  end

endmodule
