// Four-state run from power-up in which no control output may stay unknown once its reset has acted.

`ifndef CTD_ENGINES
`define CTD_ENGINES 3
`endif

module reset_xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ENGINES = `CTD_ENGINES;
  localparam real CORE_PERIOD_NS = 1.176;
  localparam real RING_PERIOD_NS = 10.0;
  localparam int MAX_WORDS = 65536;
  localparam int MAX_ROWS = 1024;
  localparam int MAX_CONFIG = 64;
  localparam int TRAFFIC_CYCLES = 3000;
  localparam int REPORT_LIMIT = 10;

  // RING
  localparam logic [1:0] COMMAND_WRITE = 2'd0;
  localparam logic [1:0] COMMAND_READ = 2'd1;
  localparam logic [1:0] COMMAND_COMMIT = 2'd2;
  localparam logic [7:0] ADDR_IDENT = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h06;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [15:0] STATUS_LOST_OR_PENDING = 16'h0011;
  localparam logic [15:0] STATUS_INPUTS_CLOSED = 16'h0020;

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

  // CLOCKS
  always #(CORE_PERIOD_NS / 2.0) clk = ~clk;
  always #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) $error("at %0.3f ns: %s", $realtime, message);
  endtask

  // RESET WINDOWS
  // Each synchronized reset follows its port through two flops, so it rises
  // and falls on the second rising edge after the port changes. The ports
  // change a quarter period away from any edge, so the model is exact.
  logic       checking = 1'b0;
  logic [1:0] core_stages = 2'b00;
  logic [1:0] ring_stages = 2'b00;
  logic       core_in_reset;
  logic       ring_in_reset;
  logic       core_acted = 1'b0;
  logic       ring_acted = 1'b0;

  always @(posedge clk) begin
    core_stages <= {core_stages[0], rst_n !== 1'b1};
    if (core_stages[1]) core_acted <= 1'b1;
  end

  always @(posedge ring_clk) begin
    ring_stages <= {ring_stages[0], ring_rst_n !== 1'b1};
    if (ring_stages[1]) ring_acted <= 1'b1;
  end

  assign core_in_reset = core_stages[1];
  assign ring_in_reset = ring_stages[1];

  // The design's assertions hold from the first edge of a reset, and before
  // the power-up reset has passed its synchronizers they would read state
  // that nothing has set.
  initial begin
    $assertoff;
    wait (core_acted && ring_acted);
    $asserton;
  end

  // CONTROL OUTPUTS
  // Sampled in the middle of each cycle of their own clock.
  typedef enum int {SUB_TREADY, RES_REQ_VALID, RES_RSP_READY, CU_VALID, RING_OUT_VALID, SCAN_OUT} output_t;
  localparam int OUTPUTS = 6;
  localparam string OUTPUT_NAMES [OUTPUTS] = '{"sub_tready", "res_req_valid", "res_rsp_ready", "cu_valid",
                                              "ring_out_valid", "scan_out"};

  longint samples [OUTPUTS];
  longint unknown [OUTPUTS];
  longint set_in_reset [OUTPUTS];

  task automatic judge(input output_t index, input logic [7:0] value, input logic in_reset,
                       input logic forced_low);
    samples[index]++;
    if ($isunknown(value)) begin
      unknown[index]++;
      fail($sformatf("%s is %b", OUTPUT_NAMES[index], value));
    end else if (forced_low && in_reset && value != '0) begin
      set_in_reset[index]++;
      fail($sformatf("%s is %b in reset", OUTPUT_NAMES[index], value));
    end
  endtask

  always @(negedge clk) begin
    if (checking && core_acted) begin
      judge(SUB_TREADY, sub_tready, core_in_reset, 1'b1);
      judge(RES_REQ_VALID, res_req_valid, core_in_reset, 1'b1);
      judge(RES_RSP_READY, res_rsp_ready, core_in_reset, 1'b1);
      judge(CU_VALID, cu_valid, core_in_reset, 1'b1);
      // Core chains need not be known until the reset has been released
      if (!core_in_reset) begin
        judge(SCAN_OUT, scan_out[7:0], 1'b0, 1'b0);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking && ring_acted) begin
      judge(RING_OUT_VALID, {7'd0, ring_out_valid}, ring_in_reset, 1'b1);
      if (!ring_in_reset) begin
        judge(SCAN_OUT, {7'd0, scan_out[8]}, 1'b0, 1'b0);
      end
    end
  end

  // Called just after the second rising edge that follows a reset's fall
  task automatic expect_forced_low(input string when);
    if ({sub_tready, res_req_valid, res_rsp_ready, cu_valid} !== '0) begin
      fail($sformatf("%s: sub_tready %b, res_req_valid %b, res_rsp_ready %b, cu_valid %b", when,
                     sub_tready, res_req_valid, res_rsp_ready, cu_valid));
    end
  endtask

  task automatic expect_ring_forced_low(input string when);
    if (ring_out_valid !== 1'b0) fail($sformatf("%s: ring_out_valid is %b", when, ring_out_valid));
  endtask

  // CASE
  string     case_dir;
  logic [63:0]  info_memory [1];
  logic [23:0]  config_memory [MAX_CONFIG];
  logic [143:0] row_memory [MAX_ROWS + 1];
  logic [32:0]  packet_memory [MAX_WORDS];
  int        num_rows;
  int        num_config;

  task automatic load_case();
    if (!$value$plusargs("case=%s", case_dir)) case_dir = "tests/cases/smoke";
    info_memory[0] = 'x;
    for (int i = 0; i < MAX_CONFIG; i++) config_memory[i] = 'x;
    $readmemh({case_dir, "/info.hex"}, info_memory);
    $readmemh({case_dir, "/config.hex"}, config_memory);
    $readmemh({case_dir, "/rows.hex"}, row_memory);
    $readmemh({case_dir, "/packets.hex"}, packet_memory);
    if ($isunknown(info_memory[0])) begin
      $fatal(1, "case %s cannot be read", case_dir);
    end
    num_rows = int'(info_memory[0][63:48]);
    num_config = 0;
    while (num_config < MAX_CONFIG && config_memory[num_config] !== 24'hFFFFFF) begin
      if ($isunknown(config_memory[num_config])) $fatal(1, "case %s: config.hex has no end line", case_dir);
      num_config++;
    end
    if (num_rows < 1 || num_rows > MAX_ROWS || num_config == MAX_CONFIG) begin
      $fatal(1, "case %s: %0d rows and %0d configuration writes are out of range", case_dir, num_rows, num_config);
    end
    $display("xprop case %s: %0d rows, %0d configuration writes", case_dir, num_rows, num_config);
  endtask

  // RING HOST
  logic [7:0] ring_received [4];
  int         ring_received_count = 0;

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      ring_received[ring_received_count % 4] = ring_out_data;
      ring_received_count++;
    end
  end

  task automatic ring_send(input logic [7:0] value);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = value;
  endtask

  task automatic ring_frame(input logic [1:0] command, input logic [7:0] address, input logic [15:0] data,
                            output logic [15:0] result);
    int start;
    start = ring_received_count;
    ring_send({command, 6'd0});
    ring_send(address);
    ring_send(data[15:8]);
    ring_send(data[7:0]);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
    repeat (4) @(negedge ring_clk);
    if (ring_received_count != start + 4) begin
      $fatal(1, "ring frame to %h came back with %0d bytes", address, ring_received_count - start);
    end
    result = {ring_received[2], ring_received[3]};
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] result;
    ring_frame(COMMAND_WRITE, address, data, result);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] data);
    ring_frame(COMMAND_READ, address, 16'h0000, data);
  endtask

  task automatic wait_status(input logic [15:0] mask, input string when);
    logic [15:0] status;
    int reads;
    status = 16'hFFFF;
    reads = 0;
    while (reads < 60 && (status & mask) !== 16'h0000) begin
      ring_read(ADDR_STATUS, status);
      reads++;
    end
    if ((status & mask) !== 16'h0000) begin
      $fatal(1, "%s: STATUS reads %h after %0d reads, the configuration was not applied", when, status, reads);
    end
  endtask

  // SUBSTREAMS
  // Engine e takes rows e, e + ENGINES and so on. Inputs change on the falling
  // edge and ready is judged a quarter cycle later, before the rising edge.
  logic feeding = 1'b0;
  int   words_taken = 0;

  task automatic feed_engine(input int engine);
    for (int row = engine; row < num_rows && feeding; row += ENGINES) begin
      int first = int'(row_memory[row][143:120]);
      int count = int'(row_memory[row][119:104]);
      for (int word = first; word < first + count && feeding; word++) begin
        @(negedge clk);
        sub_tvalid[engine] = 1'b1;
        sub_tdata[32*engine +: 32] = packet_memory[word][31:0];
        sub_tlast[engine] = packet_memory[word][32];
        #(CORE_PERIOD_NS / 4.0);
        while (sub_tready[engine] !== 1'b1 && feeding) begin
          @(negedge clk);
          #(CORE_PERIOD_NS / 4.0);
        end
        if (feeding) words_taken++;
      end
    end
    @(negedge clk);
    sub_tvalid[engine] = 1'b0;
    sub_tdata[32*engine +: 32] = 'x;
    sub_tlast[engine] = 1'bx;
  endtask

  // RESIDUAL PARSER
  // Each request is answered with its own range, offset and position, which
  // keeps every returned value known.
  int requests_taken = 0;

  task automatic answer_engine(input int engine);
    logic [8:0]  range_value;
    logic [8:0]  offset_value;
    logic [31:0] bitpos_value;
    while (feeding) begin
      @(negedge clk);
      #(CORE_PERIOD_NS / 4.0);
      if (res_req_valid[engine] === 1'b1 && res_req_ready[engine] === 1'b1) begin
        range_value = res_req_range[9*engine +: 9];
        offset_value = res_req_offset[9*engine +: 9];
        bitpos_value = res_req_bitpos[32*engine +: 32];
        requests_taken++;
        @(negedge clk);
        res_rsp_valid[engine] = 1'b1;
        res_rsp_range[9*engine +: 9] = range_value;
        res_rsp_offset[9*engine +: 9] = offset_value;
        res_rsp_bitpos[32*engine +: 32] = bitpos_value;
        res_rsp_tu[4*engine +: 4] = 4'h0;
        #(CORE_PERIOD_NS / 4.0);
        while (res_rsp_ready[engine] !== 1'b1 && feeding) begin
          @(negedge clk);
          #(CORE_PERIOD_NS / 4.0);
        end
        @(negedge clk);
        res_rsp_valid[engine] = 1'b0;
        res_rsp_range[9*engine +: 9] = 'x;
        res_rsp_offset[9*engine +: 9] = 'x;
        res_rsp_bitpos[32*engine +: 32] = 'x;
        res_rsp_tu[4*engine +: 4] = 'x;
      end
    end
    res_rsp_valid[engine] = 1'b0;
  endtask

  // PREDICTION CONTROLLER
  int descriptors = 0;
  int core_cycle = 0;

  // Ready drops one cycle in five, so that the descriptor FIFOs fill
  always @(negedge clk) begin
    core_cycle++;
    cu_ready = (core_cycle % 5 == 4) ? '0 : '1;
    #(CORE_PERIOD_NS / 4.0);
    for (int e = 0; e < ENGINES; e++) begin
      if (cu_valid[e] === 1'b1 && cu_ready[e] === 1'b1) descriptors++;
    end
  end

  task automatic traffic(input int cycles);
    feeding = 1'b1;
    for (int e = 0; e < ENGINES; e++) begin
      automatic int engine = e;
      fork
        feed_engine(engine);
        answer_engine(engine);
      join_none
    end
    repeat (cycles) @(negedge clk);
  endtask

  task automatic stop_traffic();
    feeding = 1'b0;
    repeat (4) @(negedge clk);
    sub_tvalid = '0;
    res_rsp_valid = '0;
  endtask

  // SEQUENCE
  initial begin : main
    logic [15:0] ident;
    logic [15:0] unused;
    load_case();

    // Power-up: every register is unknown and every data input floats.
    // Both resets fall before the first clock edge, so that the design's own
    // assertions never see a clock without a reset.
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    sub_tvalid = '0;
    res_req_ready = '1;
    res_rsp_valid = '0;
    ring_in_valid = 1'b0;
    #(0.1);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    checking = 1'b1;
    repeat (2) @(posedge ring_clk);
    #(0.05);
    expect_forced_low("both resets asserted");
    expect_ring_forced_low("both resets asserted");
    repeat (2) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (20) @(negedge ring_clk);

    // Configuration from the case, then the commit
    for (int i = 0; i < num_config; i++) ring_write(config_memory[i][23:16], config_memory[i][15:0]);
    ring_frame(COMMAND_COMMIT, 8'h00, 16'h0000, unused);
    ring_write(ADDR_CONTROL, 16'h0001);
    wait_status(STATUS_LOST_OR_PENDING | STATUS_INPUTS_CLOSED, "after the commit and the restart");

    // Traffic, then a core reset in the middle of it
    traffic(TRAFFIC_CYCLES);
    @(negedge clk);
    #(CORE_PERIOD_NS / 4.0);
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #(0.05);
    expect_forced_low("core reset in traffic");
    stop_traffic();
    @(negedge clk);
    rst_n = 1'b1;
    repeat (40) @(negedge clk);
    wait_status(STATUS_LOST_OR_PENDING, "after the core reset, from the ring's copy");

    // Ring reset alone
    @(negedge ring_clk);
    #(RING_PERIOD_NS / 4.0);
    ring_rst_n = 1'b0;
    repeat (2) @(posedge ring_clk);
    #(0.05);
    expect_ring_forced_low("ring reset");
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    ring_read(ADDR_IDENT, ident);
    if ($isunknown(ident)) fail($sformatf("IDENT reads %h after the ring reset", ident));
    repeat (10) @(negedge ring_clk);
    checking = 1'b0;

    // FIGURES
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("xprop %s: %0d unknown and %0d set in reset, of %0d samples", OUTPUT_NAMES[i], unknown[i],
               set_in_reset[i], samples[i]);
    end
    $display("xprop traffic: %0d words taken, %0d residual requests, %0d descriptors", words_taken,
             requests_taken, descriptors);
    if (words_taken == 0 || descriptors == 0) fail("the traffic reached no engine");
    if (errors == 0) $display("XPROP PASS");
    else $display("XPROP FAIL with %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(2ms);
    $fatal(1, "watchdog: the run did not end");
  end

endmodule
