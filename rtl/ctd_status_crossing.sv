// Status from the core to the ring: counters by handshake, flags by synchronizers.
module ctd_status_crossing #(
  parameter int WORDS = 10
) (
  // CORE SIDE
  input  logic                         clk,
  input  logic                         core_reset,
  input  logic [WORDS-1:0][15:0]       status_words,
  input  logic                         config_lost,
  input  logic                         core_idle,
  input  logic                         reserved_flag,
  input  logic                         stream_error_flag,
  input  logic                         commit_pending,
  input  logic                         inputs_closed,

  // RING SIDE
  input  logic                         ring_clk,
  input  logic                         ring_reset,
  output logic [WORDS-1:0][15:0]       ring_status_words,
  output logic [5:0]                   ring_flags  // inputs closed, commit pending, stream error, reserved, core idle, configuration lost
);

  logic                   request;
  logic                   acknowledge;
  logic                   request_seen;
  logic                   acknowledge_seen;
  logic [5:0]             guard_count;
  logic                   guard_done;
  logic                   take_copy;
  logic [WORDS-1:0][15:0] status_copy;

  // CORE SIDE OF THE HANDSHAKE
  // After a core reset the ring may still see the old request for up to
  // three ring cycles. The first copy waits 63 core cycles (74 ns), so it
  // never changes under a capture that the ring takes from that request.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      guard_count <= '0;
    end else if (!guard_done) begin
      guard_count <= guard_count + 1'b1;
    end
  end

  assign guard_done = &guard_count;
  assign take_copy = guard_done & !request & !acknowledge_seen;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      request <= 1'b0;
    end else if (take_copy) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_copy) begin
      status_copy <= status_words;
    end
  end

  ctd_sync u_acknowledge_sync (
    .clk     (clk),
    .data_in (acknowledge),
    .data_out(acknowledge_seen)
  );

  // RING SIDE OF THE HANDSHAKE
  ctd_sync u_request_sync (
    .clk     (ring_clk),
    .data_in (request),
    .data_out(request_seen)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_status_words <= '0;
    end else if (request_seen && !acknowledge) begin
      ring_status_words <= status_copy;
    end
  end

  // FLAGS
  ctd_sync #(
    .WIDTH(5)
  ) u_flag_sync (
    .clk     (ring_clk),
    .data_in ({commit_pending, stream_error_flag, reserved_flag, core_idle, config_lost}),
    .data_out(ring_flags[4:0])
  );

  ctd_sync u_inputs_closed_sync (
    .clk     (ring_clk),
    .data_in (inputs_closed),
    .data_out(ring_flags[5])
  );

endmodule
