// Wavefront control: each engine sees the progress of the engine above it.
module ctd_wpp_control #(
  parameter int ENGINES = 4
) (
  input  logic                     clk,
  input  logic                     core_reset,
  input  logic [ENGINES-1:0][15:0] wpp_seq,
  input  logic [ENGINES-1:0][6:0]  wpp_count,
  input  logic [ENGINES-1:0]       write_pending,
  output logic [ENGINES-1:0][15:0] wpp_above_seq,
  output logic [ENGINES-1:0][6:0]  wpp_above_count
);

  for (genvar e = 0; e < ENGINES; e++) begin : gen_engine

    localparam int ABOVE = (e + ENGINES - 1) % ENGINES;

    logic [15:0] above_seq_q;
    logic [6:0]  above_count_q;

    // The engine above counts a CTU once its last write has entered the
    // crossbar, where the bank arbiter may still hold it. Its progress is
    // passed on only while none of its writes waits, so a read of this
    // engine can never reach a bank ahead of the write that it depends on.
    always_ff @(posedge clk) begin
      if (core_reset) begin
        above_seq_q <= 16'hFFFF;
        above_count_q <= 7'd64;
      end else if (!write_pending[ABOVE]) begin
        above_seq_q <= wpp_seq[ABOVE];
        above_count_q <= wpp_count[ABOVE];
      end
    end

    assign wpp_above_seq[e] = above_seq_q;
    assign wpp_above_count[e] = above_count_q;

  end

endmodule
