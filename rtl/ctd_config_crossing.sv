// Committed configuration from the ring to the core by request and acknowledge.
module ctd_config_crossing
  import ctd_pkg::*;
(
  // RING SIDE
  input  logic    ring_clk,
  input  logic    ring_reset,
  input  logic    send_request,  // a committed set waits to be sent
  input  config_t send_config,
  input  logic    send_restart,  // restart mark of the set
  output logic    send_taken,    // the set has been loaded for transfer
  output logic    restart_cancel,  // one cycle: a core reset found the inputs open

  // CORE SIDE
  input  logic    clk,
  input  logic    core_reset,
  input  logic    inputs_open,
  output logic    config_valid,  // one cycle: config_data holds a new set
  output config_t config_data,
  output logic    config_restart
);

  logic    request;
  logic    acknowledge;
  logic    request_seen;
  logic    acknowledge_seen;
  logic    request_low_seen;
  config_t transfer;
  logic    transfer_restart;
  logic    cancel_request;
  logic    cancel_request_seen;
  logic    cancel_acknowledge;
  logic    cancel_acknowledge_seen;
  logic    cancel_busy;

  // RING SIDE OF THE HANDSHAKE
  // The transfer register has no reset and changes only when a new request
  // starts, so a reset of either side never shows the core a partly changed set.
  assign send_taken = send_request & !request & !acknowledge_seen & !cancel_busy & !ring_reset;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      request <= 1'b0;
    end else if (send_taken) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (send_taken) begin
      transfer <= send_config;
      transfer_restart <= send_restart;
    end
  end

  ctd_sync u_acknowledge_sync (
    .clk     (ring_clk),
    .data_in (acknowledge),
    .data_out(acknowledge_seen)
  );

  // CORE SIDE OF THE HANDSHAKE
  // A request that is up when a core reset ends may have been loaded before
  // the reset, so it is acknowledged but not staged until the core has seen
  // the request low once. The ring sends its set again on configuration lost.
  ctd_sync u_request_sync (
    .clk     (clk),
    .data_in (request),
    .data_out(request_seen)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      acknowledge <= 1'b0;
      request_low_seen <= 1'b0;
    end else begin
      acknowledge <= request_seen;
      if (!request_seen) begin
        request_low_seen <= 1'b1;
      end
    end
  end

  assign config_valid = request_seen & !acknowledge & request_low_seen & !core_reset;
  assign config_data = transfer;
  assign config_restart = transfer_restart & !cancel_request & !cancel_acknowledge_seen;

  // RESTART CANCEL
  // A core reset that finds the inputs open cancels any RESTART written
  // before it. The request survives the core reset, so it has no core reset
  // of its own; the ring's acknowledge, which a ring reset sets, clears it.
  // A transfer loaded before the ring saw the request reaches the core while
  // the request or the acknowledge is still up, so its mark is dropped here.
  always_ff @(posedge clk) begin
    cancel_request <= !cancel_acknowledge_seen & (cancel_request | (core_reset & inputs_open));
  end

  ctd_sync u_cancel_acknowledge_sync (
    .clk     (clk),
    .data_in (cancel_acknowledge),
    .data_out(cancel_acknowledge_seen)
  );

  // The ring clears its waiting RESTART in the cycle that it first sees the
  // request, and loads no transfer until the handshake has ended, so that a
  // RESTART written after that cycle keeps its mark.
  ctd_sync u_cancel_request_sync (
    .clk     (ring_clk),
    .data_in (cancel_request),
    .data_out(cancel_request_seen)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      cancel_acknowledge <= 1'b1;
    end else begin
      cancel_acknowledge <= cancel_request_seen;
    end
  end

  assign restart_cancel = cancel_request_seen & !cancel_acknowledge;
  assign cancel_busy = cancel_request_seen | cancel_acknowledge;

endmodule
