// Two-entry FIFO of coding-unit descriptors in front of the descriptor port registers.
module ctd_descriptor (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         push_valid,
  output logic         push_ready,
  input  logic [127:0] push_data,
  output logic         cu_valid,
  input  logic         cu_ready,
  output logic [127:0] cu_data
);

  // Bits above the response field are reserved and always 0, so they are not stored.
  localparam int STORED_BITS = 95;

  // ENTRIES
  logic                   head_valid;      // the port register
  logic                   tail_valid;
  logic [STORED_BITS-1:0] head_data;
  logic [STORED_BITS-1:0] tail_data;

  // TRANSFERS
  // push_ready is 1 exactly when the tail is empty, so a push never meets a
  // full FIFO and the tail never has to move while a push arrives.
  logic push;
  logic head_load;

  assign push = push_valid & push_ready;
  assign head_load = (~head_valid | cu_ready) & (tail_valid | push);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      push_ready <= 1'b1;
    end else begin
      head_valid <= (head_valid & ~cu_ready) | tail_valid | push;
      tail_valid <= head_valid & ~cu_ready & (tail_valid | push);
      push_ready <= ~(head_valid & ~cu_ready & (tail_valid | push));
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= tail_valid ? tail_data : push_data[STORED_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      tail_data <= push_data[STORED_BITS-1:0];
    end
  end

  // PORT
  assign cu_valid = head_valid & ~core_reset;
  assign cu_data = {{(128 - STORED_BITS){1'b0}}, head_data};

endmodule
