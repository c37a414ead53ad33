// Scan shift run of the stitched netlist that records every chain's input, output and flop states.

`ifndef CTD_ENGINES
`define CTD_ENGINES 3
`endif

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ENGINES = `CTD_ENGINES;
  localparam int CHAINS = 9;
  localparam real PERIOD_NS = 10.0;
  localparam int SNAPSHOTS = 8;
  localparam int SNAPSHOT_SPACING = 17;

  // DESIGN PORTS
  logic                     clk = 1'b0;
  logic                     ring_clk = 1'b0;
  logic                     rst_n;
  logic                     ring_rst_n;
  logic                     test_mode;
  logic                     scan_en;
  logic [8:0]               scan_in;
  wire  [8:0]               scan_out;
  logic [32*ENGINES-1:0]    sub_tdata;
  logic [ENGINES-1:0]       sub_tvalid;
  logic [ENGINES-1:0]       sub_tlast;
  wire  [ENGINES-1:0]       sub_tready;
  wire  [ENGINES-1:0]       res_req_valid;
  logic [ENGINES-1:0]       res_req_ready;
  wire  [9*ENGINES-1:0]     res_req_range;
  wire  [9*ENGINES-1:0]     res_req_offset;
  wire  [32*ENGINES-1:0]    res_req_bitpos;
  wire  [48*ENGINES-1:0]    res_req_cu;
  logic [ENGINES-1:0]       res_rsp_valid;
  wire  [ENGINES-1:0]       res_rsp_ready;
  logic [9*ENGINES-1:0]     res_rsp_range;
  logic [9*ENGINES-1:0]     res_rsp_offset;
  logic [32*ENGINES-1:0]    res_rsp_bitpos;
  logic [4*ENGINES-1:0]     res_rsp_tu;
  wire  [ENGINES-1:0]       cu_valid;
  logic [ENGINES-1:0]       cu_ready;
  wire  [128*ENGINES-1:0]   cu_data;
  logic [7:0]               ring_in_data;
  logic                     ring_in_valid;
  wire  [7:0]               ring_out_data;
  wire                      ring_out_valid;

  gulbene_ctd dut (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .sub_tdata     (sub_tdata),
    .sub_tvalid    (sub_tvalid),
    .sub_tlast     (sub_tlast),
    .sub_tready    (sub_tready),
    .res_req_valid (res_req_valid),
    .res_req_ready (res_req_ready),
    .res_req_range (res_req_range),
    .res_req_offset(res_req_offset),
    .res_req_bitpos(res_req_bitpos),
    .res_req_cu    (res_req_cu),
    .res_rsp_valid (res_rsp_valid),
    .res_rsp_ready (res_rsp_ready),
    .res_rsp_range (res_rsp_range),
    .res_rsp_offset(res_rsp_offset),
    .res_rsp_bitpos(res_rsp_bitpos),
    .res_rsp_tu    (res_rsp_tu),
    .cu_valid      (cu_valid),
    .cu_ready      (cu_ready),
    .cu_data       (cu_data),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid)
  );

  // Written from the chain file: the longest chain and a view of every chain flop
  scan_chain_probe probe ();

  localparam int MAX_LENGTH = scan_chain_sizes::MAX_LENGTH;
  localparam int CYCLES = MAX_LENGTH + SNAPSHOTS * SNAPSHOT_SPACING;

  // CLOCKS
  // Both clocks run at the shift period and in phase.
  always #(PERIOD_NS / 2.0) clk = ~clk;
  always #(PERIOD_NS / 2.0) ring_clk = ~ring_clk;

  // PATTERNS
  // One 16-bit LFSR per chain, each from its own seed.
  logic [15:0]       lfsr [CHAINS];
  logic [CYCLES-1:0] shifted_in [CHAINS];
  logic [CYCLES-1:0] shifted_out [CHAINS];

  function automatic logic [15:0] lfsr_step(input logic [15:0] value);
    return value[0] ? ((value >> 1) ^ 16'hB400) : (value >> 1);
  endfunction

  initial begin : main
    int edges;

    // Shift mode, with both resets idle and the functional inputs quiet
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_in = '0;
    sub_tdata = '0;
    sub_tvalid = '0;
    sub_tlast = '0;
    res_req_ready = '0;
    res_rsp_valid = '0;
    res_rsp_range = '0;
    res_rsp_offset = '0;
    res_rsp_bitpos = '0;
    res_rsp_tu = '0;
    cu_ready = '0;
    ring_in_data = '0;
    ring_in_valid = 1'b0;
    for (int c = 0; c < CHAINS; c++) lfsr[c] = 16'hACE1 ^ 16'(c * 16'h1F35);

    // Bit k enters each chain on rising edge k. What scan_out shows after
    // that edge is recorded as bit k of the output.
    edges = 0;
    @(negedge clk);
    for (int k = 0; k < CYCLES; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        lfsr[c] = lfsr_step(lfsr[c]);
        scan_in[c] = lfsr[c][0];
        shifted_in[c][k] = lfsr[c][0];
      end
      @(posedge clk);
      edges++;
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) shifted_out[c][k] = scan_out[c];
      if (edges > MAX_LENGTH && (edges - MAX_LENGTH) % SNAPSHOT_SPACING == 0) begin
        probe.sample();
        for (int c = 0; c < CHAINS; c++) begin
          $display("scan state %0d %0d %b", c, edges, probe.state[c]);
        end
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("scan in %0d %0d %b", c, CYCLES, shifted_in[c]);
      $display("scan out %0d %0d %b", c, CYCLES, shifted_out[c]);
    end
    $display("scan shift done after %0d edges", edges);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD_NS * (CYCLES + 100) * 2);
    $fatal(1, "watchdog: the shift did not end");
  end

endmodule
