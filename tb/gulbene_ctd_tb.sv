// Self-checking top-level testbench of the coding-tree decoder, driven from the case files.
`timescale 1ns / 1ps

`ifndef CTD_ENGINES
`define CTD_ENGINES 3
`endif

module gulbene_ctd_tb;

  localparam int ENGINES = `CTD_ENGINES;
  localparam int MAX_WORDS = 65536;
  localparam int MAX_CUS = 16384;
  localparam int MAX_ROWS = 1024;
  localparam int MAX_FILTERS = 4096;
  localparam int MAX_CONFIG = 256;
  localparam int MAX_CASES = 16;
  localparam int MAX_ERRORS = 8;
  localparam longint QUIET_LIMIT = 20000;      // core cycles without any transfer
  localparam longint CYCLE_LIMIT = 1000000;    // core cycles in one run
  localparam real RING_PERIOD_NS = 10.0;

  // REGISTER MAP
  localparam logic [7:0] ADDR_IDENT = 8'h00;
  localparam logic [7:0] ADDR_PIC_WIDTH = 8'h01;
  localparam logic [7:0] ADDR_PIC_HEIGHT = 8'h02;
  localparam logic [7:0] ADDR_LUMA_TREE = 8'h03;
  localparam logic [7:0] ADDR_CHROMA_TREE = 8'h04;
  localparam logic [7:0] ADDR_TOOLS = 8'h05;
  localparam logic [7:0] ADDR_CONTROL = 8'h06;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_CU_COUNT = 8'h11;
  localparam logic [7:0] ADDR_ROW_COUNT = 8'h12;
  localparam logic [7:0] ADDR_PERF = 8'h20;
  localparam logic [7:0] ADDR_UNUSED = 8'h7E;
  localparam logic [15:0] IDENT_VALUE = {12'hC7D, 4'(ENGINES)};

  // RING COMMANDS
  localparam logic [1:0] COMMAND_WRITE = 2'd0;
  localparam logic [1:0] COMMAND_READ = 2'd1;
  localparam logic [1:0] COMMAND_COMMIT = 2'd2;
  localparam logic [1:0] COMMAND_DONE = 2'd3;

  // STATUS BITS
  localparam int STATUS_LOST = 0;
  localparam int STATUS_IDLE = 1;
  localparam int STATUS_RESERVED = 2;
  localparam int STATUS_ERROR = 3;
  localparam int STATUS_PENDING = 4;
  localparam int STATUS_CLOSED = 5;
  localparam logic [15:0] STATUS_SETTLED = 16'h0031;   // lost, pending and closed all 0

  // ALWAYS-ON RULES, REPORTED ONCE PER RESET WITH A COUNT AT THE END
  localparam int RULE_EDGE_SUB = 0;
  localparam int RULE_EDGE_REQUEST = 1;
  localparam int RULE_EDGE_RESPONSE = 2;
  localparam int RULE_EDGE_DESCRIPTOR = 3;
  localparam int RULE_EDGE_RING = 4;
  localparam int RULE_CLOSED = 5;
  localparam int RULE_STATUS_CLOSED = 6;
  localparam int RULES = 7;

  // SCENARIOS
  localparam int SCENARIO_PLAIN = 0;
  localparam int SCENARIO_CORE_RESET = 1;
  localparam int SCENARIO_IDLE_RESET = 2;
  localparam int SCENARIO_RING_RESET = 3;
  localparam int SCENARIO_COMMIT = 4;
  localparam int SCENARIO_STREAM_ERROR = 5;
  localparam int SCENARIO_RESTART = 6;

  // DAMAGED ROW
  localparam int DAMAGE_NONE = 0;
  localparam int DAMAGE_BACKWARD = 1;          // last residual response goes back
  localparam int DAMAGE_TRUNCATED = 2;         // packet cut to half its words
  localparam int DAMAGE_FORWARD = 3;           // last residual response skips past the packet

  // DESIGN PORTS
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic test_mode;
  logic scan_en;
  logic [8:0] scan_in;
  wire [8:0] scan_out;
  logic [32*ENGINES-1:0] sub_tdata;
  logic [ENGINES-1:0] sub_tvalid;
  logic [ENGINES-1:0] sub_tlast;
  wire [ENGINES-1:0] sub_tready;
  wire [ENGINES-1:0] res_req_valid;
  logic [ENGINES-1:0] res_req_ready;
  wire [9*ENGINES-1:0] res_req_range;
  wire [9*ENGINES-1:0] res_req_offset;
  wire [32*ENGINES-1:0] res_req_bitpos;
  wire [48*ENGINES-1:0] res_req_cu;
  logic [ENGINES-1:0] res_rsp_valid;
  wire [ENGINES-1:0] res_rsp_ready;
  logic [9*ENGINES-1:0] res_rsp_range;
  logic [9*ENGINES-1:0] res_rsp_offset;
  logic [32*ENGINES-1:0] res_rsp_bitpos;
  logic [4*ENGINES-1:0] res_rsp_tu;
  wire [ENGINES-1:0] cu_valid;
  logic [ENGINES-1:0] cu_ready;
  wire [128*ENGINES-1:0] cu_data;
  logic [7:0] ring_in_data;
  logic ring_in_valid;
  wire [7:0] ring_out_data;
  wire ring_out_valid;

  gulbene_ctd dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .sub_tdata(sub_tdata),
    .sub_tvalid(sub_tvalid),
    .sub_tlast(sub_tlast),
    .sub_tready(sub_tready),
    .res_req_valid(res_req_valid),
    .res_req_ready(res_req_ready),
    .res_req_range(res_req_range),
    .res_req_offset(res_req_offset),
    .res_req_bitpos(res_req_bitpos),
    .res_req_cu(res_req_cu),
    .res_rsp_valid(res_rsp_valid),
    .res_rsp_ready(res_rsp_ready),
    .res_rsp_range(res_rsp_range),
    .res_rsp_offset(res_rsp_offset),
    .res_rsp_bitpos(res_rsp_bitpos),
    .res_rsp_tu(res_rsp_tu),
    .cu_valid(cu_valid),
    .cu_ready(cu_ready),
    .cu_data(cu_data),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid)
  );

  // RUN SETTINGS
  real period_ns;
  string test_name;
  string case_dir;
  string case_names [MAX_CASES];
  int case_total;
  int seed;
  int scenario;
  int error_count;
  bit stall_substream;
  bit stall_request;
  bit stall_response;
  bit stall_descriptor;
  bit ring_gaps;
  bit pad_packets;                             // words after the syntax, before tlast
  int long_gap;                                // shortest starving gap in stall mode
  bit wpp_check;
  bit perf_poll;
  int answer_delay;                            // fixed residual delay without stalls

  // CASE DATA
  logic [32:0] packet_memory [MAX_WORDS];
  logic [143:0] row_memory [MAX_ROWS+1];
  logic [279:0] cu_memory [MAX_CUS];
  logic [151:0] filter_memory [MAX_FILTERS+1];
  logic [23:0] config_memory [MAX_CONFIG];
  logic [63:0] info_memory [1];
  string case_name;
  int num_rows;
  int num_cus;
  int num_words;
  int num_config;
  int num_filters;
  int row_word_start [MAX_ROWS];
  int row_word_count [MAX_ROWS];
  int row_cu_start [MAX_ROWS];
  int row_cu_count [MAX_ROWS];
  int row_bins [MAX_ROWS];
  int row_filter_start [MAX_ROWS];
  int row_filter_count [MAX_ROWS];
  int engine_bins [ENGINES];
  int engine_rows [ENGINES];
  bit row_slice_start [MAX_ROWS];
  logic [15:0] case_pic_width;
  logic [15:0] case_pic_height;

  // CONTROL FROM THE MAIN SEQUENCE
  bit dma_enable;
  bit hold_descriptors [ENGINES];
  bit hold_requests [ENGINES];
  bit dma_pause;                               // no new word offered
  int dma_hold_row;                            // rows from here on are not offered
  int dma_flush_arm;
  bit inputs_closed_expected;
  bit strict_freeze;                           // an idle engine may start no row while frozen
  bit quiet_expected;
  int freeze_arm;
  int damage_row;
  int damage_kind;
  int damage_words;
  bit core_reset_seen;
  bit ring_reset_seen;

  // CORE-SIDE STATE
  longint core_cycle;
  logic [1:0] core_sync;                       // the two stages of the core's reset synchronizer
  int cycles_since_reset;
  bit core_judged;
  longint last_progress_cycle;
  int last_ring_count;
  logic [31:0] random_state;
  int dma_row [ENGINES];
  int dma_word [ENGINES];
  bit dma_offer [ENGINES];
  int dma_gap [ENGINES];                       // cycles left of a long substream gap
  int request_row [ENGINES];
  int request_unit [ENGINES];
  int request_filter [ENGINES];
  int descriptor_row [ENGINES];
  int descriptor_unit [ENGINES];
  int requests_done [ENGINES];
  int answers_done [ENGINES];
  int unit_answers_done [ENGINES];             // responses to transform-tree requests
  int descriptors_done [ENGINES];
  bit outstanding [ENGINES];
  bit outstanding_filter [ENGINES];
  logic [53:0] answer_payload [ENGINES];
  int answer_wait [ENGINES];
  bit answer_offer [ENGINES];
  bit stale_offer [ENGINES];
  logic [53:0] stale_payload [ENGINES];
  int descriptor_block [ENGINES];
  bit previous_request_pending [ENGINES];
  logic [97:0] previous_request_payload [ENGINES];
  bit previous_descriptor_pending [ENGINES];
  logic [127:0] previous_descriptor_payload [ENGINES];
  int wpp_row [ENGINES];
  int wpp_column [ENGINES];
  int order_row [ENGINES];                     // request transferred on this edge, for the order check
  int order_column [ENGINES];
  int row_started [MAX_ROWS];
  int row_descriptors [MAX_ROWS];
  int row_ctus_done [MAX_ROWS];
  int requests_total;
  int filter_requests_total;
  int descriptors_total;
  int stale_dropped;
  int stale_created;
  int freeze_taken;
  int dma_flush_taken;
  bit freeze_active;
  int freeze_row [ENGINES];
  int drain_count;
  int observed_descriptors;
  bit damage_diverged;

  // DRIVEN VALUES, COPIED TO THE PORTS ON THE FALLING EDGE
  bit drive_sub_valid [ENGINES];
  logic [32:0] drive_sub_word [ENGINES];
  bit drive_request_ready [ENGINES];
  bit drive_answer_valid [ENGINES];
  logic [53:0] drive_answer [ENGINES];
  bit drive_descriptor_ready [ENGINES];

  // RING-SIDE STATE
  logic [1:0] ring_sync;
  bit ring_judged;
  int ring_rx_count;
  logic [7:0] ring_rx_bytes [4];
  bit previous_ring_accepted;
  logic [31:0] ring_random_state;

  // PERFORMANCE
  int perf_last_bins [ENGINES];
  int perf_last_cycles [ENGINES];
  longint perf_total_bins [ENGINES];
  longint perf_total_cycles [ENGINES];
  longint run_decode_cycles;
  longint decode_start_cycle;                  // the RESTART that opened the inputs
  real lowest_ratio;
  bit figure_valid;

  // PORT EDGES
  realtime clk_rise_time;
  realtime ring_rise_time;

  // ERRORS
  int max_errors;
  int rule_count [RULES];
  int rule_episode [RULES];                    // the reset after which the rule last printed
  int core_reset_number;
  int ring_reset_number;

  function automatic void fail(input string message);
    error_count++;
    $display("BENCH FAIL at %0.3f ns (%s, case %s): %s", $realtime, test_name, case_name, message);
    if (error_count >= max_errors) $fatal(1, "BENCH FAIL: %0d errors, run stopped", error_count);
  endfunction

  function automatic string rule_name(input int rule);
    case (rule)
      RULE_EDGE_SUB: return "sub_tready changing between edges";
      RULE_EDGE_REQUEST: return "res_req_* changing between edges";
      RULE_EDGE_RESPONSE: return "res_rsp_ready changing between edges";
      RULE_EDGE_DESCRIPTOR: return "cu_valid or cu_data changing between edges";
      RULE_EDGE_RING: return "ring_out_* changing between edges";
      RULE_CLOSED: return "inputs closed until RESTART";
      default: return "STATUS inputs-closed bit";
    endcase
  endfunction

  // an always-on rule prints its first violation after each reset of its side, and the count at the end
  function automatic void fail_rule(input int rule, input string message);
    int episode;
    episode = (rule == RULE_EDGE_RING) ? ring_reset_number : core_reset_number;
    rule_count[rule]++;
    if (rule_count[rule] == 1 || rule_episode[rule] != episode) fail(message);
    rule_episode[rule] = episode;
  endfunction

  always @(negedge rst_n) core_reset_number++;
  always @(negedge ring_rst_n) ring_reset_number++;

  // a check that cannot go on ends the run at once
  function automatic void abort(input string message);
    error_count++;
    $fatal(1, "BENCH FAIL at %0.3f ns (%s, case %s): %s", $realtime, test_name, case_name, message);
  endfunction

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    random_state = xorshift(random_state);
    return random_state % limit;
  endfunction

  function automatic int unsigned ring_random_below(input int unsigned limit);
    ring_random_state = xorshift(ring_random_state);
    return ring_random_state % limit;
  endfunction

  // CASE FIELDS
  function automatic logic [97:0] expected_request(input int index);
    return cu_memory[index][279:182];
  endfunction

  function automatic logic [53:0] case_answer(input int index);
    return cu_memory[index][181:128];
  endfunction

  function automatic logic [127:0] expected_descriptor(input int index);
    return cu_memory[index][127:0];
  endfunction

  function automatic logic [97:0] expected_filter_request(input int index);
    return filter_memory[index][151:54];
  endfunction

  function automatic logic [53:0] filter_answer(input int index);
    return filter_memory[index][53:0];
  endfunction

  function automatic int unit_column(input int index);
    return int'(cu_memory[index][88:83]);
  endfunction

  // x0 / 4 of the CTU, over 32
  function automatic int filter_column(input int index);
    return int'(filter_memory[index][64:59]);
  endfunction

  function automatic int first_row_with_units(input int row);
    int next;
    next = row;
    while (next < num_rows && row_cu_count[next] == 0 && row_filter_count[next] == 0) next += ENGINES;
    return next;
  endfunction

  // a CTU's filter request comes ahead of the CTU's first transform-tree request
  function automatic bit filter_expected(input int e);
    int row;
    row = request_row[e];
    if (row >= num_rows || request_filter[e] >= row_filter_count[row]) return 1'b0;
    if (request_unit[e] >= row_cu_count[row]) return 1'b1;
    return filter_column(row_filter_start[row] + request_filter[e]) <= unit_column(row_cu_start[row] + request_unit[e]);
  endfunction

  // CLOCKS
  function automatic real core_period();
    real value;
    if (!$value$plusargs("period_ns=%f", value)) value = 1.176;
    return value;
  endfunction

  // each initial block reads the period itself, so none depends on the order at time 0
  initial begin
    real half_period;
    half_period = core_period() / 2.0;
    clk = 1'b0;
    forever begin
      #(half_period);
      if (!clk) clk_rise_time = $realtime;
      clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      if (!ring_clk) ring_rise_time = $realtime;
      ring_clk = ~ring_clk;
    end
  end

  // OUTPUTS CHANGE ONLY WITH THEIR OWN CLOCK
  function automatic void check_core_edge(input int rule, input string port, input logic [ENGINES-1:0] valid);
    if (core_judged && test_mode === 1'b0 && $realtime != clk_rise_time) begin
      fail_rule(rule, $sformatf("%s changed %0.3f ns after the last rising edge of clk (now %b)", port, $realtime - clk_rise_time, valid));
    end
  endfunction

  always @(sub_tready) check_core_edge(RULE_EDGE_SUB, "sub_tready", sub_tready);
  always @(res_req_valid or res_req_range or res_req_offset or res_req_bitpos or res_req_cu) begin
    check_core_edge(RULE_EDGE_REQUEST, "res_req_valid or its payload", res_req_valid);
  end
  always @(res_rsp_ready) check_core_edge(RULE_EDGE_RESPONSE, "res_rsp_ready", res_rsp_ready);
  always @(cu_valid or cu_data) check_core_edge(RULE_EDGE_DESCRIPTOR, "cu_valid or cu_data", cu_valid);

  always @(ring_out_valid or ring_out_data) begin
    if (ring_judged && test_mode === 1'b0 && $realtime != ring_rise_time) begin
      fail_rule(RULE_EDGE_RING, $sformatf("ring_out_* changed %0.3f ns after the last rising edge of ring_clk", $realtime - ring_rise_time));
    end
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (core_cycle > CYCLE_LIMIT) begin
      abort($sformatf("watchdog: run exceeded %0d core cycles", CYCLE_LIMIT));
    end
    if (core_cycle - last_progress_cycle > QUIET_LIMIT) begin
      abort($sformatf("watchdog: no transfer on any port for %0d core cycles", QUIET_LIMIT));
    end
  end

  // PROGRESS BOOKKEEPING
  // the DMA keeps what it holds over a core reset until the host flushes it
  function automatic void dma_restart();
    for (int e = 0; e < ENGINES; e++) begin
      dma_row[e] = e;
      dma_word[e] = 0;
      dma_offer[e] = 1'b0;
      dma_gap[e] = 0;
    end
  endfunction

  function automatic string dma_positions();
    string text;
    text = "";
    for (int e = 0; e < ENGINES; e++) begin
      text = {text, $sformatf(" engine %0d row %0d word %0d", e, dma_row[e], dma_word[e])};
      if (dma_offer[e]) text = {text, " offered"};
    end
    return text;
  endfunction

  function automatic void restart_progress();
    for (int e = 0; e < ENGINES; e++) begin
      request_row[e] = first_row_with_units(e);
      request_unit[e] = 0;
      request_filter[e] = 0;
      descriptor_row[e] = first_row_with_units(e);
      descriptor_unit[e] = 0;
      requests_done[e] = 0;
      answers_done[e] = 0;
      unit_answers_done[e] = 0;
      descriptors_done[e] = 0;
      outstanding[e] = 1'b0;
      outstanding_filter[e] = 1'b0;
      order_row[e] = -1;
      answer_offer[e] = 1'b0;
      answer_wait[e] = 0;
      descriptor_block[e] = 0;
      previous_request_pending[e] = 1'b0;
      previous_descriptor_pending[e] = 1'b0;
      freeze_row[e] = 0;
    end
    for (int r = 0; r < MAX_ROWS; r++) begin
      row_started[r] = 0;
      row_descriptors[r] = 0;
      row_ctus_done[r] = 0;
    end
    requests_total = 0;
    filter_requests_total = 0;
    descriptors_total = 0;
    observed_descriptors = 0;
    damage_diverged = 1'b0;
    freeze_active = 1'b0;
  endfunction

  function automatic int padding(input int row);
    if (!pad_packets) return 0;
    return int'(xorshift(32'(row + 1) * 32'h9E3779B1 ^ 32'(seed)) % 5);
  endfunction

  function automatic int words_to_send(input int row);
    if (row == damage_row && damage_kind == DAMAGE_TRUNCATED) return damage_words;
    return row_word_count[row] + padding(row);
  endfunction

  function automatic bit row_finished(input int row);
    return row_descriptors[row] == row_cu_count[row];
  endfunction

  function automatic bit decode_complete();
    bit complete;
    complete = (requests_total == num_cus) && (descriptors_total == num_cus) && (filter_requests_total == num_filters);
    for (int e = 0; e < ENGINES; e++) begin
      if (outstanding[e] || dma_row[e] < num_rows || stale_offer[e]) complete = 1'b0;
    end
    return complete;
  endfunction

  // RESIDUAL REQUEST
  function automatic string request_text(input logic [97:0] request);
    return $sformatf("range %h offset %h bitpos %h cu %h", request[97:89], request[88:80], request[79:48], request[47:0]);
  endfunction

  function automatic string request_kind(input logic filter);
    string kind;
    kind = (filter === 1'b1) ? "CTU filter request" : "transform-tree request";
    return kind;
  endfunction

  function automatic void take_request(input int e, input logic [97:0] payload);
    int row;
    int index;
    bit filter;
    bit damaged;
    bit row_end;
    string what;
    logic [97:0] expected;
    logic [53:0] answer;
    row = request_row[e];
    if (row >= num_rows) begin
      fail($sformatf("engine %0d sent a residual request beyond the case: %s", e, request_text(payload)));
      return;
    end
    filter = filter_expected(e);
    if (filter) begin
      index = row_filter_start[row] + request_filter[e];
      expected = expected_filter_request(index);
      answer = filter_answer(index);
      what = $sformatf("CTU filter request %0d", index);
      order_column[e] = filter_column(index);
    end else begin
      index = row_cu_start[row] + request_unit[e];
      expected = expected_request(index);
      answer = case_answer(index);
      what = $sformatf("cu %0d residual request", index);
      order_column[e] = unit_column(index);
    end
    order_row[e] = row;

    // a truncated row is answered at the engine's own state once it leaves the case
    damaged = row == damage_row && damage_kind == DAMAGE_TRUNCATED;
    if (damaged) begin
      if (damage_diverged || request_unit[e] >= row_cu_count[row] || payload !== expected) begin
        damage_diverged = 1'b1;
        answer = {payload[97:48], 4'd0};
      end
    end else if (payload[35] !== expected[35]) begin
      fail($sformatf("engine %0d row %0d: %s where a %s is expected (%s): got %s, expected %s", e, row,
                     request_kind(payload[35]), request_kind(filter), what, request_text(payload), request_text(expected)));
    end else if (payload !== expected) begin
      fail($sformatf("engine %0d row %0d %s: got %s, expected %s", e, row, what, request_text(payload), request_text(expected)));
    end
    if (!filter && row == damage_row && damage_kind == DAMAGE_BACKWARD && request_unit[e] == row_cu_count[row] - 1) begin
      answer = {answer[53:36], payload[79:48] - 32'd5, 4'd0};
    end
    if (!filter && row == damage_row && damage_kind == DAMAGE_FORWARD && request_unit[e] == row_cu_count[row] - 1) begin
      answer = {answer[53:36], 32'(32 * row_word_count[row] + 1000), 4'd0};
    end

    // res_rsp_tu of a filter response is ignored, so the stall runs fill it at random
    if (filter && stall_response) answer[3:0] = 4'(random_below(16));

    // new row while a staged configuration waits
    if (request_unit[e] == 0 && request_filter[e] == 0) begin
      row_started[row] = 1;
      if (freeze_active && row > freeze_row[e]) begin
        fail($sformatf("engine %0d started row %0d while a commit was pending", e, row));
      end
    end

    // the engine's own request type decides whether a descriptor may follow the response
    outstanding[e] = 1'b1;
    outstanding_filter[e] = damaged ? filter : payload[35];
    answer_payload[e] = answer;
    answer_offer[e] = 1'b0;
    if (stall_response) begin
      if (random_below(20) == 0) answer_wait[e] = 40 + random_below(120);
      else answer_wait[e] = random_below(12);
    end else begin
      answer_wait[e] = answer_delay;
    end

    // a truncated row ends with its descriptor that has the last-of-row flag
    requests_done[e]++;
    if (filter) request_filter[e]++;
    else request_unit[e]++;
    if (!damaged) begin
      if (filter) filter_requests_total++;
      else requests_total++;
      row_end = request_unit[e] >= row_cu_count[row] && request_filter[e] >= row_filter_count[row];
      if (row_end) begin
        request_row[e] = first_row_with_units(row + ENGINES);
        request_unit[e] = 0;
        request_filter[e] = 0;
      end
    end
  endfunction

  // WPP ORDER OF REQUESTS: ROW S ASKS NOTHING IN CTU X BEFORE ROW S-1 HAS ASKED ALL OF CTU X
  function automatic void check_request_order(input int e);
    int row;
    int column;
    int above;
    int engine;
    int next;
    row = order_row[e];
    column = order_column[e];
    order_row[e] = -1;
    if (row <= 0) return;
    above = row - 1;
    if (row_cu_count[above] == 0) return;
    if (damage_kind == DAMAGE_TRUNCATED && (row == damage_row || above == damage_row)) return;
    engine = above % ENGINES;
    if (request_row[engine] > above) return;
    if (request_row[engine] < above) begin
      fail($sformatf("wavefront order: row %0d sent a request in CTU %0d before row %0d sent any", row, column, above));
      return;
    end
    next = request_unit[engine];
    if (next < row_cu_count[above] && unit_column(row_cu_start[above] + next) <= column) begin
      fail($sformatf("wavefront order: row %0d sent a request in CTU %0d while row %0d had sent %0d of its %0d requests and was in CTU %0d",
                     row, column, above, next, row_cu_count[above], unit_column(row_cu_start[above] + next)));
    end
  endfunction

  // CU DESCRIPTOR
  function automatic void take_descriptor(input int e, input logic [127:0] payload);
    int row;
    int index;
    logic [127:0] expected;
    row = descriptor_row[e];
    wpp_row[e] = -1;
    if (row >= num_rows) begin
      fail($sformatf("engine %0d sent a descriptor beyond the case: %h", e, payload));
      return;
    end
    index = row_cu_start[row] + descriptor_unit[e];
    expected = expected_descriptor(index);
    observed_descriptors++;
    if (descriptors_done[e] >= unit_answers_done[e]) begin
      fail($sformatf("engine %0d sent the descriptor of cu %0d before its residual response", e, index));
    end
    descriptors_done[e]++;
    wpp_row[e] = row;
    wpp_column[e] = int'(payload[88:83]);
    if (payload[89]) row_ctus_done[row]++;

    // truncated row: counted, not compared
    if (row == damage_row && damage_kind == DAMAGE_TRUNCATED) begin
      if (descriptor_unit[e] >= row_cu_count[row] || payload !== expected) damage_diverged = 1'b1;
      descriptor_unit[e]++;
      if (payload[90]) begin
        row_descriptors[row] = row_cu_count[row];
        descriptors_total += row_cu_count[row];
        requests_total += row_cu_count[row];
        filter_requests_total += row_filter_count[row];
        descriptor_row[e] = first_row_with_units(row + ENGINES);
        descriptor_unit[e] = 0;
        request_row[e] = descriptor_row[e];
        request_unit[e] = 0;
        request_filter[e] = 0;
      end
      return;
    end

    // no residual state came back, so neither lfnst_idx nor mts_idx was read
    if (row == damage_row && (damage_kind == DAMAGE_BACKWARD || damage_kind == DAMAGE_FORWARD)
        && descriptor_unit[e] == row_cu_count[row] - 1) begin
      expected[94:91] = 4'd0;
      expected[59:55] = 5'd0;
    end
    if (payload !== expected) begin
      fail($sformatf("engine %0d row %0d cu %0d descriptor: got %h, expected %h (differs in %h)",
                     e, row, index, payload, expected, payload ^ expected));
    end

    row_descriptors[row]++;
    descriptor_unit[e]++;
    if (descriptor_unit[e] >= row_cu_count[row]) begin
      descriptor_row[e] = first_row_with_units(row + ENGINES);
      descriptor_unit[e] = 0;
    end
    descriptors_total++;
  endfunction

  // WPP ORDER: ROW S, CTU X NOT BEFORE THE LAST CU OF ROW S-1, CTU X
  function automatic void check_wavefront(input int e);
    int row;
    int column;
    row = wpp_row[e];
    column = wpp_column[e];
    if (!wpp_check || row <= 0) return;
    if (row_ctus_done[row-1] <= column && !row_finished(row - 1)) begin
      fail($sformatf("wavefront order: row %0d sent a descriptor of CTU %0d before row %0d finished that CTU (%0d CTUs done)",
                     row, column, row - 1, row_ctus_done[row-1]));
    end
  endfunction

  // CORE-SIDE SAMPLING AND CHECKS
  always @(posedge clk) begin : core_side
    bit in_reset;
    logic [97:0] request_payload;
    logic [127:0] descriptor_payload;
    core_cycle++;

    // the synchronized reset rises and falls on the second edge after the port, except in test mode
    in_reset = test_mode ? !rst_n : core_sync[1];
    core_sync = {core_sync[0], !rst_n};
    if (in_reset && core_reset_seen) core_judged = 1'b1;

    if (ring_rx_count != last_ring_count || !dma_enable) last_progress_cycle = core_cycle;
    last_ring_count = ring_rx_count;

    // no transfer offered or accepted in reset
    if (in_reset && core_judged) begin
      if (sub_tready !== '0) fail($sformatf("sub_tready %b while the core is in reset", sub_tready));
      if (res_req_valid !== '0) fail($sformatf("res_req_valid %b while the core is in reset", res_req_valid));
      if (res_rsp_ready !== '0) fail($sformatf("res_rsp_ready %b while the core is in reset", res_rsp_ready));
      if (cu_valid !== '0) fail($sformatf("cu_valid %b while the core is in reset", cu_valid));
    end

    if (in_reset) begin
      cycles_since_reset = 0;
      for (int e = 0; e < ENGINES; e++) begin
        if (outstanding[e]) begin
          stale_offer[e] = 1'b1;
          stale_created++;
          stale_payload[e] = answer_payload[e];
        end
      end
      restart_progress();
      inputs_closed_expected = 1'b1;
    end else if (core_judged) begin
      cycles_since_reset++;
      if ($isunknown({sub_tready, res_req_valid, res_rsp_ready, cu_valid})) begin
        fail($sformatf("unknown handshake output: sub_tready %b res_req_valid %b res_rsp_ready %b cu_valid %b",
                       sub_tready, res_req_valid, res_rsp_ready, cu_valid));
      end
      if (res_rsp_ready !== {ENGINES{1'b1}}) begin
        fail($sformatf("res_rsp_ready %b is not 1 out of reset", res_rsp_ready));
      end
      if (quiet_expected && (res_req_valid !== '0 || cu_valid !== '0)) begin
        fail("residual request or descriptor offered before a configuration was applied");
      end

      // after a core reset the inputs stay closed until a configuration with the restart mark is applied
      if (inputs_closed_expected && (sub_tready !== '0 || res_req_valid !== '0 || cu_valid !== '0)) begin
        fail_rule(RULE_CLOSED, $sformatf("inputs not closed before RESTART: sub_tready %b (sub_tvalid %b), res_req_valid %b, cu_valid %b,%s",
                                         sub_tready, sub_tvalid, res_req_valid, cu_valid, dma_positions()));
      end

      for (int e = 0; e < ENGINES; e++) begin
        request_payload = {res_req_range[9*e +: 9], res_req_offset[9*e +: 9],
                           res_req_bitpos[32*e +: 32], res_req_cu[48*e +: 48]};
        descriptor_payload = cu_data[128*e +: 128];
        wpp_row[e] = -1;

        // substream
        if (sub_tvalid[e] && sub_tready[e]) begin
          last_progress_cycle = core_cycle;
          dma_offer[e] = 1'b0;
          dma_word[e]++;
          if (dma_word[e] >= words_to_send(dma_row[e])) begin
            dma_row[e] += ENGINES;
            dma_word[e] = 0;
          end

          // the engine starves before its first bits and in mid-row
          if (stall_substream && (dma_word[e] == 2 || dma_word[e] == row_word_count[dma_row[e]] / 2)) begin
            dma_gap[e] = long_gap + random_below(2 * long_gap);
          end
        end

        // a request is outstanding up to and including the edge of its response
        if (res_req_valid[e] && outstanding[e]) begin
          fail($sformatf("engine %0d offers a second residual request while one is outstanding", e));
        end

        // residual response
        if (res_rsp_valid[e] && res_rsp_ready[e]) begin
          last_progress_cycle = core_cycle;
          if (stale_offer[e]) begin
            stale_offer[e] = 1'b0;
            stale_dropped++;
          end else if (answer_offer[e]) begin
            answer_offer[e] = 1'b0;
            outstanding[e] = 1'b0;
            answers_done[e]++;
            if (!outstanding_filter[e]) unit_answers_done[e]++;
          end
        end

        // residual request
        if (previous_request_pending[e]) begin
          if (res_req_valid[e] !== 1'b1) fail($sformatf("engine %0d dropped res_req_valid before the transfer", e));
          else if (request_payload !== previous_request_payload[e]) begin
            fail($sformatf("engine %0d changed the residual request before the transfer", e));
          end
        end
        if (res_req_valid[e] && $isunknown(request_payload)) begin
          fail($sformatf("engine %0d residual request has unknown bits: %h", e, request_payload));
        end
        if (res_req_valid[e] && res_req_ready[e]) begin
          last_progress_cycle = core_cycle;
          take_request(e, request_payload);
        end
        previous_request_pending[e] = res_req_valid[e] && !res_req_ready[e];
        previous_request_payload[e] = request_payload;

        // descriptor
        if (previous_descriptor_pending[e]) begin
          if (cu_valid[e] !== 1'b1) fail($sformatf("engine %0d dropped cu_valid before the transfer", e));
          else if (descriptor_payload !== previous_descriptor_payload[e]) begin
            fail($sformatf("engine %0d changed the descriptor before the transfer", e));
          end
        end
        if (cu_valid[e] && $isunknown(descriptor_payload)) begin
          fail($sformatf("engine %0d descriptor has unknown bits: %h", e, descriptor_payload));
        end
        if (cu_valid[e] && cu_ready[e]) begin
          last_progress_cycle = core_cycle;
          take_descriptor(e, descriptor_payload);
        end
        previous_descriptor_pending[e] = cu_valid[e] && !cu_ready[e];
        previous_descriptor_payload[e] = descriptor_payload;

        // residual parser delay
        if (outstanding[e] && !answer_offer[e]) begin
          if (answer_wait[e] == 0) answer_offer[e] = 1'b1;
          else answer_wait[e]--;
        end
      end

      // every transfer of the edge is counted before the order is judged
      for (int e = 0; e < ENGINES; e++) begin
        check_wavefront(e);
        check_request_order(e);
      end

      // staged configuration: every engine finishes its current row, then all stop
      if (freeze_arm != freeze_taken) begin
        freeze_taken = freeze_arm;
        freeze_active = 1'b1;
        for (int e = 0; e < ENGINES; e++) begin
          freeze_row[e] = descriptor_row[e];
          if (strict_freeze && (freeze_row[e] >= num_rows || row_started[freeze_row[e]] == 0)) freeze_row[e] -= ENGINES;
        end
      end
      if (freeze_active) begin
        bit drained;
        drained = 1'b1;
        for (int e = 0; e < ENGINES; e++) begin
          if (freeze_row[e] < num_rows && row_started[freeze_row[e]] != 0 && !row_finished(freeze_row[e])) drained = 1'b0;
        end
        if (drained) begin
          freeze_active = 1'b0;
          drain_count++;
        end
      end
    end

    // the host flushes the DMA and starts it again at row 0
    if (dma_flush_arm != dma_flush_taken) begin
      dma_flush_taken = dma_flush_arm;
      dma_restart();
    end

    // NEXT VALUES TO DRIVE
    for (int e = 0; e < ENGINES; e++) begin
      if (!dma_enable || dma_row[e] >= num_rows) begin
        dma_offer[e] = 1'b0;
      end else if (dma_gap[e] > 0) begin
        dma_gap[e]--;
      end else if (!dma_offer[e] && !dma_pause && dma_row[e] < dma_hold_row) begin
        dma_offer[e] = !stall_substream || random_below(8) < 5;
      end
      drive_sub_valid[e] = dma_offer[e];
      if (dma_row[e] < num_rows) begin
        if (dma_word[e] < row_word_count[dma_row[e]]) drive_sub_word[e] = packet_memory[row_word_start[dma_row[e]] + dma_word[e]];
        else drive_sub_word[e] = {1'b0, xorshift(32'(dma_word[e]) ^ random_state)};
        drive_sub_word[e][32] = dma_word[e] == words_to_send(dma_row[e]) - 1;
      end else begin
        drive_sub_word[e] = '0;
      end

      drive_request_ready[e] = !hold_requests[e] && (!stall_request || random_below(3) != 0);

      if (stale_offer[e]) begin
        drive_answer_valid[e] = 1'b1;
        drive_answer[e] = stale_payload[e];
      end else if (answer_offer[e]) begin
        drive_answer_valid[e] = 1'b1;
        drive_answer[e] = answer_payload[e];
      end else begin
        drive_answer_valid[e] = 1'b0;
        drive_answer[e] = '0;
      end

      if (descriptor_block[e] > 0) descriptor_block[e]--;
      else if (stall_descriptor && random_below(64) == 0) descriptor_block[e] = 10 + random_below(60);
      drive_descriptor_ready[e] = !hold_descriptors[e] && descriptor_block[e] == 0
                                  && (!stall_descriptor || random_below(3) != 0);
    end
  end

  // PORT DRIVERS
  always @(negedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      sub_tvalid[e] = drive_sub_valid[e];
      sub_tdata[32*e +: 32] = drive_sub_word[e][31:0];
      sub_tlast[e] = drive_sub_word[e][32];
      res_req_ready[e] = drive_request_ready[e];
      res_rsp_valid[e] = rst_n && drive_answer_valid[e];
      {res_rsp_range[9*e +: 9], res_rsp_offset[9*e +: 9], res_rsp_bitpos[32*e +: 32], res_rsp_tu[4*e +: 4]} = drive_answer[e];
      cu_ready[e] = drive_descriptor_ready[e];
    end
  end

  // RING-SIDE SAMPLING AND CHECKS
  always @(posedge ring_clk) begin : ring_side
    bit in_reset;
    in_reset = test_mode ? !ring_rst_n : ring_sync[1];
    ring_sync = {ring_sync[0], !ring_rst_n};
    if (in_reset && ring_reset_seen) ring_judged = 1'b1;

    if (in_reset) begin
      if (ring_judged && ring_out_valid !== 1'b0) fail("ring_out_valid is 1 while the ring is in reset");
      ring_rx_count = 0;
      previous_ring_accepted = 1'b0;
    end else if (ring_judged) begin
      if (ring_out_valid !== previous_ring_accepted) begin
        fail($sformatf("ring_out_valid is %b one ring cycle after ring_in_valid %b", ring_out_valid, previous_ring_accepted));
      end
      if (ring_out_valid === 1'b1) begin
        if ($isunknown(ring_out_data)) fail("ring_out_data has unknown bits");
        ring_rx_bytes[ring_rx_count % 4] = ring_out_data;
        ring_rx_count++;
      end
      previous_ring_accepted = ring_in_valid;
    end
  end

  // RING HOST
  task automatic ring_idle(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  task automatic ring_send(input logic [7:0] value);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = value;
    if (ring_gaps) begin
      while (ring_random_below(3) == 0) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = 8'(ring_random_below(256));
      end
    end
  endtask

  task automatic ring_frame(input logic [5:0] hops, input logic [1:0] command, input logic [7:0] address,
                            input logic [15:0] data, output logic [15:0] result);
    int start;
    int waited;
    logic [7:0] expected_head;
    start = ring_rx_count;
    ring_send({command, hops});
    ring_send(address);
    ring_send(data[15:8]);
    ring_send(data[7:0]);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    waited = 0;
    while (ring_rx_count < start + 4 && waited < 8) begin
      @(posedge ring_clk);
      waited++;
    end
    result = {ring_rx_bytes[2], ring_rx_bytes[3]};
    if (ring_rx_count != start + 4) begin
      fail($sformatf("ring frame to %h returned %0d bytes instead of 4", address, ring_rx_count - start));
      return;
    end
    if (command == COMMAND_DONE) expected_head = {command, hops};
    else if (hops != 0) expected_head = {command, hops - 6'd1};
    else expected_head = {COMMAND_DONE, 6'd0};
    if (ring_rx_bytes[0] !== expected_head || ring_rx_bytes[1] !== address) begin
      fail($sformatf("ring frame %h %h returned head %h %h, expected %h %h",
                     {command, hops}, address, ring_rx_bytes[0], ring_rx_bytes[1], expected_head, address));
    end
    if ((command != COMMAND_READ || hops != 0) && result !== data) begin
      fail($sformatf("ring frame %h %h changed its data from %h to %h", {command, hops}, address, data, result));
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] result;
    ring_frame(6'd0, COMMAND_WRITE, address, data, result);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] data);
    ring_frame(6'd0, COMMAND_READ, address, 16'h0000, data);
  endtask

  task automatic ring_commit();
    logic [15:0] result;
    ring_frame(6'd0, COMMAND_COMMIT, 8'h00, 16'h0000, result);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    ring_read(address, value);
    if (value !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  // waits until the masked status bits read as wanted
  task automatic wait_status(input logic [15:0] mask, input logic [15:0] wanted, input int attempts, input string what);
    logic [15:0] value;
    int count;
    count = 0;
    value = ~wanted;
    while (count < attempts && (value & mask) !== (wanted & mask)) begin
      ring_read(ADDR_STATUS, value);
      count++;
    end
    if ((value & mask) !== (wanted & mask)) begin
      fail($sformatf("%s: STATUS reads %h after %0d reads", what, value, count));
    end
  endtask

  // forwarding, read-only and unused addresses
  task automatic ring_checks();
    logic [15:0] value;
    logic [15:0] width;
    ring_read(ADDR_PIC_WIDTH, width);
    ring_frame(6'd1, COMMAND_WRITE, ADDR_PIC_WIDTH, ~width, value);
    ring_frame(6'd5, COMMAND_DONE, ADDR_PIC_WIDTH, 16'h1234, value);
    ring_frame(6'd2, COMMAND_READ, ADDR_PIC_WIDTH, 16'h5A5A, value);
    ring_frame(6'd1, COMMAND_COMMIT, 8'h00, 16'hA5A5, value);
    expect_register(ADDR_PIC_WIDTH, width, "frame for a later node");
    ring_write(ADDR_IDENT, 16'h0000);
    expect_register(ADDR_IDENT, IDENT_VALUE, "IDENT");
    ring_write(ADDR_UNUSED, 16'hFFFF);
    expect_register(ADDR_UNUSED, 16'h0000, "unused address");

    // a CONTROL write without bit 0 issues no RESTART, which the inputs-closed rule would show after the commit
    ring_write(ADDR_CONTROL, 16'hFFFE);
    expect_register(ADDR_CONTROL, 16'h0000, "CONTROL");
  endtask

  task automatic expect_reset_registers(input string what);
    expect_register(ADDR_PIC_WIDTH, 16'h0780, what);
    expect_register(ADDR_PIC_HEIGHT, 16'h0438, what);
    expect_register(ADDR_LUMA_TREE, 16'h3652, what);
    expect_register(ADDR_CHROMA_TREE, 16'h3652, what);
    expect_register(ADDR_TOOLS, 16'h063F, what);
    expect_register(ADDR_IDENT, IDENT_VALUE, what);
  endtask

  // RESETS
  task automatic core_reset_pulse(input int cycles);
    @(posedge clk);
    #(period_ns / 4.0);
    core_reset_seen = 1'b1;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(input int cycles);
    @(posedge ring_clk);
    #(RING_PERIOD_NS / 4.0);
    ring_reset_seen = 1'b1;
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #(RING_PERIOD_NS / 4.0);
    ring_rst_n = 1'b1;
  endtask

  // CASE LOADING
  task automatic load_case(input string name);
    string path;
    int words_seen;
    int units_seen;
    int filters_seen;
    bit ctu_filters;
    int handle;

    // a case drawn again for this engine count replaces the base case
    path = $sformatf("%s/%s_e%0d/info.hex", case_dir, name, ENGINES);
    handle = $fopen(path, "r");
    if (handle != 0) begin
      $fclose(handle);
      name = $sformatf("%s_e%0d", name, ENGINES);
    end
    case_name = name;

    // cleared first, so that a missing file fails the format checks below
    info_memory[0] = '1;
    for (int i = 0; i < MAX_CONFIG; i++) config_memory[i] = '0;
    for (int i = 0; i <= MAX_ROWS; i++) row_memory[i] = '0;
    for (int i = 0; i < MAX_WORDS; i++) packet_memory[i] = '0;
    for (int i = 0; i < MAX_CUS; i++) cu_memory[i] = '0;
    for (int i = 0; i <= MAX_FILTERS; i++) filter_memory[i] = '0;

    path = {case_dir, "/", name, "/info.hex"};
    $readmemh(path, info_memory);
    path = {case_dir, "/", name, "/config.hex"};
    $readmemh(path, config_memory);
    path = {case_dir, "/", name, "/rows.hex"};
    $readmemh(path, row_memory);
    path = {case_dir, "/", name, "/packets.hex"};
    $readmemh(path, packet_memory);
    path = {case_dir, "/", name, "/cus.hex"};
    $readmemh(path, cu_memory);
    path = {case_dir, "/", name, "/filters.hex"};
    $readmemh(path, filter_memory);

    if ($isunknown(info_memory[0]) || info_memory[0] === '1) begin
      abort($sformatf("case %s has no info.hex", name));
    end
    num_rows = int'(info_memory[0][63:48]);
    num_cus = int'(info_memory[0][47:24]);
    num_words = int'(info_memory[0][23:0]);
    if (num_rows < 1 || num_rows > MAX_ROWS || num_cus > MAX_CUS || num_words > MAX_WORDS) begin
      abort($sformatf("case %s is outside the limits: %0d rows, %0d cus, %0d words", name, num_rows, num_cus, num_words));
    end
    num_config = 0;
    while (num_config < MAX_CONFIG && config_memory[num_config] !== 24'hFFFFFF) num_config++;
    if (num_config == MAX_CONFIG) abort($sformatf("case %s: config.hex has no end line", name));
    if (row_memory[num_rows] !== '1) abort($sformatf("case %s: rows.hex does not end after %0d rows", name, num_rows));

    // rows must tile the packet, coding-unit and filter lists in order
    words_seen = 0;
    units_seen = 0;
    filters_seen = 0;
    for (int e = 0; e < ENGINES; e++) begin
      engine_bins[e] = 0;
      engine_rows[e] = 0;
    end
    for (int r = 0; r < num_rows; r++) begin
      row_word_start[r] = int'(row_memory[r][143:120]);
      row_word_count[r] = int'(row_memory[r][119:104]);
      row_cu_start[r] = int'(row_memory[r][103:80]);
      row_cu_count[r] = int'(row_memory[r][79:64]);
      row_bins[r] = int'(row_memory[r][63:40]);
      row_filter_start[r] = int'(row_memory[r][39:16]);
      row_filter_count[r] = int'(row_memory[r][15:0]);
      engine_bins[r % ENGINES] += row_bins[r];
      engine_rows[r % ENGINES]++;
      if (row_word_start[r] != words_seen || row_cu_start[r] != units_seen || row_word_count[r] < 3
          || words_seen + row_word_count[r] > num_words) begin
        abort($sformatf("case %s: row %0d does not follow the previous one", name, r));
      end
      row_slice_start[r] = packet_memory[row_word_start[r] + 1][6];
      ctu_filters = packet_memory[row_word_start[r] + 1][8];
      if (row_filter_start[r] != filters_seen || ctu_filters != (row_filter_count[r] > 0)
          || filters_seen + row_filter_count[r] > MAX_FILTERS) begin
        abort($sformatf("case %s: row %0d has ctu_filters %0d and filters %0d to %0d, after %0d", name, r, ctu_filters,
                        row_filter_start[r], row_filter_start[r] + row_filter_count[r] - 1, filters_seen));
      end
      for (int f = filters_seen; f < filters_seen + row_filter_count[r]; f++) begin
        if ($isunknown(filter_memory[f]) || filter_memory[f][89] !== 1'b1 || filter_memory[f][81:76] !== 6'o77) begin
          abort($sformatf("case %s: filters.hex line %0d is no CTU filter request: %h", name, f, filter_memory[f]));
        end
      end
      filters_seen += row_filter_count[r];
      for (int w = 0; w < row_word_count[r]; w++) begin
        if (packet_memory[words_seen + w][32] !== (w == row_word_count[r] - 1)) begin
          abort($sformatf("case %s: row %0d has tlast on the wrong word", name, r));
        end
      end
      if (packet_memory[words_seen][31:16] !== 16'(r)) fail($sformatf("case %s: row %0d has row_seq %0d", name, r, packet_memory[words_seen][31:16]));
      words_seen += row_word_count[r];
      units_seen += row_cu_count[r];
    end
    if (words_seen != num_words || units_seen != num_cus) begin
      abort($sformatf("case %s: rows hold %0d words and %0d cus, info.hex says %0d and %0d", name, words_seen, units_seen, num_words, num_cus));
    end
    num_filters = filters_seen;
    if (filter_memory[num_filters] !== '1) abort($sformatf("case %s: filters.hex does not end after %0d lines", name, num_filters));
    case_pic_width = 16'h0780;
    case_pic_height = 16'h0438;
    for (int i = 0; i < num_config; i++) begin
      if (config_memory[i][23:16] == ADDR_PIC_WIDTH) case_pic_width = config_memory[i][15:0];
      if (config_memory[i][23:16] == ADDR_PIC_HEIGHT) case_pic_height = config_memory[i][15:0];
    end
    $display("case %s: %0d rows, %0d coding units, %0d CTU filter requests, %0d words", name, num_rows, num_cus, num_filters, num_words);
  endtask

  // CONFIGURATION
  task automatic write_case_config();
    for (int i = 0; i < num_config; i++) ring_write(config_memory[i][23:16], config_memory[i][15:0]);
  endtask

  task automatic expect_closed(input string what);
    logic [15:0] value;
    ring_read(ADDR_STATUS, value);
    if (value[STATUS_CLOSED] !== 1'b1) fail_rule(RULE_STATUS_CLOSED, $sformatf("%s: STATUS reads %h, inputs closed expected", what, value));
  endtask

  // the host flushes the DMA, which then offers row 0 again
  task automatic dma_flush();
    dma_flush_arm++;
    wait_cycles(2);
    dma_enable = 1'b1;
  endtask

  task automatic open_inputs(input string what);
    inputs_closed_expected = 1'b0;
    decode_start_cycle = core_cycle;
    ring_write(ADDR_CONTROL, 16'h0001);
    ring_idle(8);
    wait_status(STATUS_SETTLED, 16'h0000, 60, what);
  endtask

  // the DMA offers row 0 for a while before RESTART, which the closed inputs must refuse
  task automatic configure_case();
    write_case_config();
    for (int i = 0; i < num_config; i++) begin
      expect_register(config_memory[i][23:16], config_memory[i][15:0], "configuration write");
    end
    ring_commit();
    ring_idle(8);
    wait_status(16'h0011, 16'h0000, 60, "configuration not applied after the commit");
    expect_closed("configuration applied without RESTART");
    dma_flush();
    wait_cycles(100);
    open_inputs("inputs not opened by RESTART after the commit");
  endtask

  // host sequence after a core reset, while the DMA still offers what it held
  task automatic host_restart();
    ring_idle(8);
    wait_status(16'h0011, 16'h0000, 60, "committed set not sent again after the core reset");
    expect_closed("committed set sent again after the core reset");
    wait_cycles(100);
    dma_flush();
    wait_cycles(20);
    open_inputs("inputs not opened by RESTART after the core reset");
  endtask

  // PERFORMANCE COUNTERS
  task automatic perf_clear();
    for (int e = 0; e < ENGINES; e++) begin
      perf_last_bins[e] = 0;
      perf_last_cycles[e] = 0;
      perf_total_bins[e] = 0;
      perf_total_cycles[e] = 0;
    end
  endtask

  // reads every counter and adds what it moved, modulo 65,536
  task automatic perf_sample();
    logic [15:0] bin_count;
    logic [15:0] cycle_count;
    for (int e = 0; e < ENGINES; e++) begin
      ring_read(ADDR_PERF + 8'(2 * e), bin_count);
      ring_read(ADDR_PERF + 8'(2 * e + 1), cycle_count);
      perf_total_bins[e] += (int'(bin_count) - perf_last_bins[e] + 65536) % 65536;
      perf_total_cycles[e] += (int'(cycle_count) - perf_last_cycles[e] + 65536) % 65536;
      perf_last_bins[e] = int'(bin_count);
      perf_last_cycles[e] = int'(cycle_count);
    end
  endtask

  task automatic wait_decode(input int poll_cycles);
    int waited;
    while (!decode_complete()) begin
      waited = 0;
      while (!decode_complete() && waited < poll_cycles) begin
        @(posedge clk);
        waited++;
      end
      if (perf_poll) perf_sample();
    end
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // RESULTS OF A CASE
  task automatic finish_case(input longint started);
    logic [15:0] value;
    real ratio;
    longint decode_cycles;
    decode_cycles = core_cycle - started;
    run_decode_cycles += decode_cycles;
    ring_idle(40);
    ring_read(ADDR_STATUS, value);
    if (value[STATUS_LOST] !== 1'b0 || value[STATUS_IDLE] !== 1'b1 || value[STATUS_RESERVED] !== 1'b0
        || value[STATUS_ERROR] !== (damage_kind != DAMAGE_NONE) || value[STATUS_PENDING] !== 1'b0
        || value[STATUS_CLOSED] !== 1'b0) begin
      fail($sformatf("STATUS reads %h after the case, expected lost 0, idle 1, error %0d, pending 0, closed 0",
                     value, damage_kind != DAMAGE_NONE));
    end
    expect_register(ADDR_CU_COUNT, 16'(observed_descriptors), "CU_COUNT");
    expect_register(ADDR_ROW_COUNT, 16'(num_rows), "ROW_COUNT");
    if (!perf_poll) perf_clear();
    perf_sample();
    for (int e = 0; e < ENGINES; e++) begin
      if (damage_kind != DAMAGE_NONE && e == damage_row % ENGINES) continue;
      if (perf_last_bins[e] != engine_bins[e] % 65536) begin
        fail($sformatf("PERF_BINS of engine %0d reads %0d, the case has %0d bins", e, perf_last_bins[e], engine_bins[e]));
      end
      if (engine_rows[e] == 0) begin
        if (perf_last_cycles[e] != 0) fail($sformatf("PERF_CYCLES of engine %0d, which had no row, reads %0d", e, perf_last_cycles[e]));
        continue;
      end
      if (perf_poll || cycles_since_reset < 65536) begin
        if (perf_total_cycles[e] < perf_total_bins[e] || perf_total_cycles[e] > cycles_since_reset) begin
          fail($sformatf("PERF_CYCLES of engine %0d reads %0d for %0d bins in %0d cycles since the reset",
                         e, perf_total_cycles[e], perf_total_bins[e], cycles_since_reset));
        end
        if (perf_total_cycles[e] > 0) begin
          ratio = real'(perf_total_bins[e]) / real'(perf_total_cycles[e]);
          if (!figure_valid || ratio < lowest_ratio) lowest_ratio = ratio;
          figure_valid = 1'b1;
          $display("case %s: engine %0d decoded %0d bins in %0d decoding cycles (%0.4f bins per cycle)",
                   case_name, e, perf_total_bins[e], perf_total_cycles[e], ratio);
        end
      end
    end
    $display("case %s: %0d coding units checked in %0d core cycles, %0d stale responses dropped",
             case_name, num_cus, decode_cycles, stale_dropped);
  endtask

  // SCENARIOS
  task automatic wait_until_outstanding(input int minimum_requests);
    int waited;
    bit found;
    waited = 0;
    found = 1'b0;
    while (!found && waited < QUIET_LIMIT) begin
      @(posedge clk);
      waited++;
      for (int e = 0; e < ENGINES; e++) begin
        if (outstanding[e] && !answer_offer[e] && answer_wait[e] >= 4 && requests_done[e] >= minimum_requests) found = 1'b1;
      end
    end
    if (!found) fail("no residual request stayed outstanding to reset against");
  endtask

  task automatic wait_descriptors(input int count);
    while (descriptors_total < count && !decode_complete()) @(posedge clk);
  endtask

  // rst_n falls a quarter period after an edge while requests, descriptors and ready inputs are up
  task automatic reset_with_traffic();
    int waited;
    bit found;

    // descriptors are held and the DMA paused, then requests are held once an input FIFO has room
    dma_pause = 1'b1;
    for (int e = 0; e < ENGINES; e++) hold_descriptors[e] = 1'b1;
    waited = 0;
    while ((sub_tready & ~sub_tvalid) == '0 && waited < 3000) begin
      @(posedge clk);
      #(period_ns / 4.0);
      waited++;
    end
    for (int e = 0; e < ENGINES; e++) hold_requests[e] = 1'b1;
    waited = 0;
    found = 1'b0;
    while (!found && waited < 3000) begin
      @(posedge clk);
      #(period_ns / 4.0);
      waited++;
      found = (cu_valid & res_req_valid & sub_tready) != '0;
      if (waited > 1500 && cu_valid != '0 && res_req_valid != '0 && sub_tready != '0) found = 1'b1;
    end
    if (!found) fail("no cycle with cu_valid, res_req_valid and sub_tready at 1 to reset against");
    $display("core reset of two cycles falling with cu_valid %b, res_req_valid %b, sub_tready %b, after %0d descriptors",
             cu_valid, res_req_valid, sub_tready, descriptors_total);
    core_reset_seen = 1'b1;
    rst_n = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      hold_requests[e] = 1'b0;
      hold_descriptors[e] = 1'b0;
    end
    dma_pause = 1'b0;
    repeat (2) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  // a reset of the minimum length under traffic, then a long one in mid-row with requests outstanding
  task automatic scenario_core_reset();
    logic [15:0] value;
    int dropped;
    int created;
    bit mid_row;
    wait_descriptors(num_cus / 5);
    reset_with_traffic();
    $display("DMA after the reset:%s", dma_positions());
    host_restart();

    wait_descriptors(num_cus / 3);
    wait_until_outstanding(2);
    dropped = stale_dropped;
    created = stale_created;
    $display("core reset of 150 cycles after %0d descriptors, with requests outstanding and ring frames", descriptors_total);
    fork
      core_reset_pulse(150);
      begin
        ring_idle(2);
        ring_read(ADDR_STATUS, value);
        if (value[STATUS_LOST] !== 1'b1) fail($sformatf("STATUS reads %h during a core reset", value));
        ring_commit();
      end
    join

    // the first edge out of reset takes the stale answer and refuses the held word
    mid_row = 1'b0;
    for (int e = 0; e < ENGINES; e++) if (dma_offer[e] && dma_word[e] >= 2) mid_row = 1'b1;
    $display("DMA after the reset:%s", dma_positions());
    if (!mid_row) fail("no DMA stream held a word in mid-row over the core reset");
    wait_cycles(4);
    if (stale_created == created) fail("no residual request was outstanding at the core reset");
    if (stale_dropped - dropped != stale_created - created) begin
      fail("a stale residual response was not taken in the first cycle after the core reset");
    end
    host_restart();
    wait_decode(4000);
  endtask

  // core reset with every engine idle, and again while unconfigured with row 0 offered
  task automatic scenario_idle_reset();
    logic [15:0] value;
    longint plain_cycles [ENGINES];
    longint limit;
    wait_decode(4000);
    perf_clear();
    perf_sample();
    for (int e = 0; e < ENGINES; e++) plain_cycles[e] = perf_total_cycles[e];
    wait_cycles(300);
    $display("ring reset, then core reset with every engine idle");
    ring_reset_pulse(3);
    ring_idle(3);
    core_reset_pulse(2);
    quiet_expected = 1'b1;
    wait_cycles(400);
    ring_read(ADDR_STATUS, value);
    if (value[STATUS_LOST] !== 1'b1) fail($sformatf("STATUS reads %h after a core reset with nothing committed", value));
    expect_closed("core reset with nothing committed");

    // every counter starts again from the core reset
    expect_register(ADDR_CU_COUNT, 16'h0000, "CU_COUNT after a core reset");
    expect_register(ADDR_ROW_COUNT, 16'h0000, "ROW_COUNT after a core reset");
    for (int e = 0; e < 2 * ENGINES; e++) expect_register(ADDR_PERF + 8'(e), 16'h0000, "performance counter after a core reset");

    // with nothing committed a RESTART waits for the next commit
    $display("RESTART with nothing committed, row 0 offered");
    dma_flush();
    ring_write(ADDR_CONTROL, 16'h0001);
    wait_cycles(300);
    ring_read(ADDR_STATUS, value);
    if (value[STATUS_LOST] !== 1'b1) fail($sformatf("STATUS reads %h after a RESTART with nothing committed", value));
    expect_closed("RESTART with nothing committed");

    // the second pass stalls every port, which must not change the decoding cycles
    stall_substream = 1'b1;
    stall_request = 1'b1;
    stall_response = 1'b1;
    stall_descriptor = 1'b1;
    long_gap = 500;
    wpp_check = 1'b0;
    $display("core reset with row 0 offered and no configuration");
    core_reset_pulse(3);
    wait_cycles(200);
    quiet_expected = 1'b0;

    // the waiting RESTART marks the commit's transfer, so the commit alone opens the inputs
    write_case_config();
    inputs_closed_expected = 1'b0;
    ring_commit();
    ring_idle(8);
    wait_status(STATUS_SETTLED, 16'h0000, 60, "the commit after a waiting RESTART did not open the inputs");
    wait_decode(4000);
    perf_clear();
    perf_sample();
    for (int e = 0; e < ENGINES; e++) begin
      limit = plain_cycles[e] * 15 / 100 + 50;
      $display("engine %0d: %0d decoding cycles without stalls, %0d with", e, plain_cycles[e], perf_total_cycles[e]);
      if (perf_total_cycles[e] > plain_cycles[e] + limit || perf_total_cycles[e] + limit < plain_cycles[e]) begin
        fail($sformatf("PERF_CYCLES of engine %0d reads %0d with stalls on every port and %0d without",
                       e, perf_total_cycles[e], plain_cycles[e]));
      end
    end
  endtask

  // RESTART while decoding, then a ring reset in mid-decoding with half a frame in flight
  task automatic scenario_ring_reset();
    logic [15:0] value;
    wait_descriptors(num_cus / 4);

    // RESTART sends the committed set again, not the registers
    ring_write(ADDR_PIC_HEIGHT, case_pic_height + 16'd128);
    $display("RESTART while decoding after %0d descriptors, with PIC_HEIGHT written and not committed", descriptors_total);
    ring_write(ADDR_CONTROL, 16'h0001);
    ring_idle(20);
    wait_status(16'h0031, 16'h0000, 300, "RESTART while decoding not applied");

    $display("ring reset after %0d descriptors, with half a frame in flight", descriptors_total);
    ring_send({COMMAND_READ, 6'd0});
    ring_send(ADDR_PIC_WIDTH);

    // the reset falls while the second byte is on its way out
    ring_reset_pulse(3);

    // the third edge after the release is the first out of reset
    @(posedge ring_clk);
    @(posedge ring_clk);
    expect_register(ADDR_PIC_WIDTH, 16'h0780, "first access after the ring reset");
    expect_reset_registers("after the ring reset");
    ring_idle(10);
    ring_read(ADDR_STATUS, value);
    if (value[STATUS_LOST] !== 1'b0 || value[STATUS_CLOSED] !== 1'b0) fail($sformatf("STATUS reads %h after a ring reset alone", value));
    wait_decode(4000);
  endtask

  // in test mode both resets take effect and end with their ports, without the synchronizers
  task automatic test_mode_resets();
    $display("core and ring resets in test mode");
    @(negedge clk);
    test_mode = 1'b1;
    core_reset_pulse(2);
    wait_cycles(3);
    ring_reset_pulse(2);
    expect_register(ADDR_IDENT, IDENT_VALUE, "first access after a ring reset in test mode");
    ring_idle(2);
    @(negedge clk);
    test_mode = 1'b0;
  endtask

  // partial write and two commits while decoding
  task automatic commit_while_decoding();
    int row;
    int engine;
    logic [15:0] wrong_width;
    logic [15:0] value;

    wait_descriptors(num_cus / 4);
    row = num_rows;
    for (int e = 0; e < ENGINES; e++) if (descriptor_row[e] < row) row = descriptor_row[e];
    if (row >= num_rows) begin
      fail("the case ended before a commit could be made during decoding");
      return;
    end
    engine = row % ENGINES;
    hold_descriptors[engine] = 1'b1;
    $display("descriptors of engine %0d held at row %0d, after %0d descriptors", engine, row, descriptors_total);
    wait_cycles(20);

    // an uncommitted write must not reach the core
    wrong_width = (case_pic_width > 16'd256) ? case_pic_width - 16'd128 : case_pic_width + 16'd128;
    ring_write(ADDR_PIC_WIDTH, wrong_width);
    expect_register(ADDR_PIC_WIDTH, wrong_width, "partial write");
    wait_cycles(100);
    ring_commit();
    ring_idle(4);
    wait_status(16'h0010, 16'h0010, 20, "commit pending not set while engines decode");
    freeze_arm++;

    // the later set replaces the staged one
    ring_write(ADDR_PIC_WIDTH, case_pic_width);
    ring_commit();
    ring_idle(6);
    ring_read(ADDR_STATUS, value);
    if (value[STATUS_PENDING] !== 1'b1) fail($sformatf("STATUS reads %h while one engine is held", value));
    hold_descriptors[engine] = 1'b0;
    wait_status(16'h0011, 16'h0000, 200, "staged configuration not applied");
    if (drain_count == 0) fail("the engines did not all finish their rows before the staged configuration was applied");
    $display("staged configuration applied after every engine finished its row, at %0d descriptors", descriptors_total);
    wait_decode(4000);
  endtask

  // a written but uncommitted PIC_WIDTH, a core reset and RESTART: the committed set must come back
  task automatic restart_keeps_committed_set();
    logic [15:0] wrong_width;
    wrong_width = (case_pic_width > 16'd256) ? case_pic_width - 16'd128 : case_pic_width + 16'd128;
    ring_write(ADDR_PIC_WIDTH, wrong_width);
    $display("PIC_WIDTH %h written without a commit, then a core reset alone and RESTART", wrong_width);
    core_reset_pulse(3);
    host_restart();
    wait_decode(4000);
    ring_write(ADDR_PIC_WIDTH, case_pic_width);
  endtask

  // The case starts under a PIC_HEIGHT that changes only the last CTU row. The right set is
  // committed while the row above the last one is held and the last row's header waits in
  // an idle engine, and the last row must decode with it.
  task automatic commit_with_rows_waiting();
    int last;
    int busy;
    logic [15:0] wrong_height;
    logic [15:0] value;
    last = num_rows - 1;
    busy = last - 1;
    if (busy < 2) abort("the commit case needs at least four rows");
    wrong_height = (case_pic_height % 128 == 0) ? case_pic_height - 16'd8 : case_pic_height + 16'd8;
    core_reset_pulse(3);
    ring_write(ADDR_PIC_HEIGHT, wrong_height);
    ring_commit();
    ring_idle(8);
    wait_status(16'h0011, 16'h0000, 60, "configuration not applied after the commit");
    dma_hold_row = last;
    dma_flush();
    wait_cycles(20);
    open_inputs("inputs not opened by RESTART after the core reset");
    $display("decoding with PIC_HEIGHT %h, row %0d not offered", wrong_height, last);

    // hold the row above the last one and let every other row finish
    while (descriptor_row[busy % ENGINES] < busy || (descriptor_row[busy % ENGINES] == busy && descriptor_unit[busy % ENGINES] == 0)) begin
      @(posedge clk);
    end
    if (descriptor_row[busy % ENGINES] > busy) abort("the row above the last one finished before it could be held");
    hold_descriptors[busy % ENGINES] = 1'b1;
    while (!row_finished(busy - 1) || !row_finished(busy - 2)) @(posedge clk);
    wait_cycles(50);
    if (row_finished(busy)) abort("the held row finished before the commit");

    ring_write(ADDR_PIC_HEIGHT, case_pic_height);
    ring_commit();
    ring_idle(4);
    wait_status(16'h0010, 16'h0010, 20, "commit pending not set while one engine decodes");
    strict_freeze = 1'b1;
    freeze_arm++;
    dma_hold_row = MAX_ROWS + 1;
    wait_cycles(300);
    $display("row %0d offered while the commit is staged:%s", last, dma_positions());
    ring_read(ADDR_STATUS, value);
    if (value[STATUS_PENDING] !== 1'b1) fail($sformatf("STATUS reads %h while one engine is held", value));
    hold_descriptors[busy % ENGINES] = 1'b0;
    wait_status(16'h0011, 16'h0000, 200, "staged configuration not applied with a row header waiting");
    wait_decode(4000);
    strict_freeze = 1'b0;
  endtask

  task automatic scenario_commit();
    commit_while_decoding();
    restart_keeps_committed_set();
    commit_with_rows_waiting();
  endtask

  // three damaged substreams, each on a row before a slice start, with a core reset between them
  task automatic scenario_stream_error();
    logic [15:0] value;
    damage_row = -1;
    for (int r = 0; r + ENGINES < num_rows; r++) if (row_slice_start[r+1]) damage_row = r;
    if (damage_row < 0) abort("the case has no row before a slice start with a later row on its engine");
    damage_words = row_word_count[damage_row] / 2;

    // the skip past the packet's end must take no word of the engine's next packet
    damage_kind = DAMAGE_FORWARD;
    $display("row %0d ends on a residual response past the end of its packet", damage_row);
    wait_decode(4000);

    damage_kind = DAMAGE_BACKWARD;
    $display("row %0d ends on a residual response that goes back", damage_row);
    core_reset_pulse(3);
    host_restart();
    wait_decode(4000);
    ring_idle(20);
    ring_read(ADDR_STATUS, value);
    if (value[STATUS_ERROR] !== 1'b1) fail($sformatf("STATUS reads %h after a residual response went back", value));
    ring_commit();
    ring_idle(8);
    wait_status(16'h0039, 16'h0000, 40, "stream error not cleared by an applied configuration");

    damage_kind = DAMAGE_TRUNCATED;
    $display("row %0d cut to %0d of its %0d words", damage_row, damage_words, row_word_count[damage_row]);
    core_reset_pulse(3);
    host_restart();
    wait_decode(4000);
    if (!damage_diverged) fail("the truncated row decoded like the whole row");
    $display("row %0d sent %0d descriptors before its end", damage_row, observed_descriptors - num_cus + row_cu_count[damage_row]);
  endtask

  // RESTART AGAINST A CORE RESET
  bit restart_byte_taken;                      // the ring node has taken the RESTART frame's last byte

  // RESTART, written again while STATUS still shows the inputs closed
  task automatic restart_until_open(input string what);
    logic [15:0] value;
    int tries;
    int reads;
    inputs_closed_expected = 1'b0;
    decode_start_cycle = core_cycle;
    value = 16'h0020;
    tries = 0;
    while (value[STATUS_CLOSED] !== 1'b0 && tries < 3) begin
      ring_write(ADDR_CONTROL, 16'h0001);
      tries++;
      ring_idle(8);
      reads = 0;
      do begin
        ring_read(ADDR_STATUS, value);
        reads++;
      end while (value[STATUS_CLOSED] !== 1'b0 && reads < 10);
    end
    if (tries > 1) $display("RESTART written %0d times before STATUS showed the inputs open", tries);
    if (value[STATUS_CLOSED] !== 1'b0) fail($sformatf("%s: STATUS reads %h after %0d RESTART writes", what, value, tries));
  endtask

  // the block idles with its inputs open and has counted the whole case
  task automatic expect_decoded(input string what);
    ring_idle(40);
    wait_status(16'h003F, 16'h0002, 20, what);
    expect_register(ADDR_CU_COUNT, 16'(observed_descriptors), what);
    expect_register(ADDR_ROW_COUNT, 16'(num_rows), what);
  endtask

  // A commit and a RESTART go back to back, so the RESTART waits in the ring node while the
  // commit's transfer is still in its handshake. rst_n then falls ring_cycles ring edges and
  // core_edges core edges after the edge that takes the RESTART frame's last byte.
  task automatic restart_before_reset(input int ring_cycles, input int core_edges);
    logic [7:0] frame_bytes [8];
    logic [7:0] returned [8];
    logic [7:0] expected;
    int start;
    int received;
    int waited;
    realtime taken;
    realtime fall;
    frame_bytes = '{{COMMAND_COMMIT, 6'd0}, 8'h00, 8'h00, 8'h00, {COMMAND_WRITE, 6'd0}, ADDR_CONTROL, 8'h00, 8'h01};
    restart_byte_taken = 1'b0;
    start = ring_rx_count;
    received = 0;
    taken = 0.0;
    fall = 0.0;
    fork
      begin
        for (int i = 0; i < 8; i++) ring_send(frame_bytes[i]);
        @(posedge ring_clk);
        restart_byte_taken = 1'b1;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
      end

      // one byte comes back each ring cycle, so each is copied before the next frame overwrites it
      begin
        waited = 0;
        while (received < 8 && waited < 20) begin
          @(negedge ring_clk);
          waited++;
          while (received < 8 && ring_rx_count > start + received) begin
            returned[received] = ring_rx_bytes[(start + received) % 4];
            received++;
          end
        end
      end

      begin
        wait (restart_byte_taken);
        taken = $realtime;
        repeat (ring_cycles) @(posedge ring_clk);
        repeat (core_edges) @(posedge clk);
        fork
          core_reset_pulse(3);
          begin
            @(negedge rst_n);
            fall = $realtime;
          end
        join
      end
    join
    $display("core reset of three cycles falling %0.3f ns after the edge that took the RESTART frame's last byte", fall - taken);

    if (received != 8) begin
      fail($sformatf("commit and RESTART frames returned %0d bytes instead of 8", received));
    end else begin
      for (int i = 0; i < 8; i++) begin
        expected = (i % 4 == 0) ? {COMMAND_DONE, 6'd0} : frame_bytes[i];
        if (returned[i] !== expected) fail($sformatf("commit and RESTART frames: byte %0d returned %h, expected %h", i, returned[i], expected));
      end
    end

    // the set comes back without the restart mark, and row 0 is offered while the inputs stay closed
    ring_idle(8);
    wait_status(16'h0011, 16'h0000, 60, "committed set not sent again after the core reset");
    expect_closed("RESTART written before a core reset that found the inputs open");
    dma_flush();
    wait_cycles(400);
    expect_closed("row 0 offered after a core reset that cancelled a waiting RESTART");
    restart_until_open("inputs not opened by RESTART after the core reset");
    wait_decode(4000);
  endtask

  // A RESTART waits for a commit after a ring reset, and a core reset then finds the inputs
  // open while the DMA holds a row's middle. The commit that follows must not open them.
  task automatic restart_before_ring_and_core_reset(input int reset_cycles, input int gap_before, input int gap_after);
    bit mid_row;
    int waited;

    // decoding from row 0
    core_reset_pulse(3);
    host_restart();
    wait_descriptors(num_cus / 5);
    $display("ring reset after %0d descriptors, RESTART with nothing committed, then a core reset of %0d cycles",
             descriptors_total, reset_cycles);
    ring_reset_pulse(3);
    ring_idle(3);
    ring_write(ADDR_CONTROL, 16'h0001);
    ring_idle(gap_before);

    // rst_n falls while some stream holds a word past its row header
    mid_row = 1'b0;
    waited = 0;
    while (!mid_row && waited < 2000) begin
      @(negedge clk);
      waited++;
      for (int e = 0; e < ENGINES; e++) if (dma_offer[e] && dma_word[e] >= 2) mid_row = 1'b1;
    end
    if (!mid_row) fail("no DMA stream held a word in mid-row before the core reset");
    core_reset_pulse(reset_cycles);
    $display("DMA after the reset:%s", dma_positions());
    ring_idle(gap_after);

    // configuration and commit, with no RESTART after the core reset
    write_case_config();
    ring_commit();
    ring_idle(8);
    wait_status(16'h0011, 16'h0000, 60, "commit after the core reset not applied");
    expect_closed("commit after a core reset that cancelled a waiting RESTART");
    wait_cycles(400);
    expect_closed("DMA in mid-row after a commit that carried no new RESTART");
    dma_flush();
    wait_cycles(20);
    restart_until_open("inputs not opened by RESTART after the commit");
    wait_decode(4000);
  endtask

  // reset start swept over the ring cycles after the RESTART frame, at several phases within a cycle
  task automatic scenario_restart();
    wait_decode(4000);
    expect_decoded("decode before the commit and RESTART frames");
    for (int step = 0; step < 16; step++) begin
      restart_before_reset(step % 13, (3 * step + (step >= 13 ? 3 : 0)) % 8);
      expect_decoded("decode after the restart sequence");
    end
    for (int i = 0; i < 6; i++) begin
      restart_before_ring_and_core_reset(2 + i, i, 2 * (i % 3));
      expect_decoded("decode after the restart sequence");
    end
  endtask

  // MAIN SEQUENCE
  initial begin : main
    string list;
    longint started;
    bit first_case;

    // quiet start
    period_ns = core_period();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    error_count = 0;
    max_errors = MAX_ERRORS;
    core_cycle = 0;
    core_sync = 2'b00;
    ring_sync = 2'b00;
    clk_rise_time = 0.0;
    ring_rise_time = 0.0;
    core_reset_number = 0;
    ring_reset_number = 0;
    for (int i = 0; i < RULES; i++) begin
      rule_count[i] = 0;
      rule_episode[i] = 0;
    end
    cycles_since_reset = 0;
    core_judged = 1'b0;
    ring_judged = 1'b0;
    core_reset_seen = 1'b0;
    ring_reset_seen = 1'b0;
    last_progress_cycle = 0;
    last_ring_count = 0;
    ring_rx_count = 0;
    previous_ring_accepted = 1'b0;
    dma_enable = 1'b0;
    dma_pause = 1'b0;
    dma_hold_row = MAX_ROWS + 1;
    dma_flush_arm = 0;
    dma_flush_taken = 0;
    inputs_closed_expected = 1'b0;
    strict_freeze = 1'b0;
    decode_start_cycle = 0;
    quiet_expected = 1'b0;
    freeze_arm = 0;
    damage_row = -1;
    damage_kind = DAMAGE_NONE;
    damage_words = 0;
    freeze_taken = 0;
    drain_count = 0;
    stale_dropped = 0;
    stale_created = 0;
    run_decode_cycles = 0;
    lowest_ratio = 0.0;
    figure_valid = 1'b0;
    num_rows = 0;
    num_cus = 0;
    num_words = 0;
    num_filters = 0;
    case_name = "none";
    for (int e = 0; e < ENGINES; e++) begin
      hold_descriptors[e] = 1'b0;
      hold_requests[e] = 1'b0;
      stale_offer[e] = 1'b0;
      drive_sub_valid[e] = 1'b0;
      drive_sub_word[e] = '0;
      drive_request_ready[e] = 1'b0;
      drive_answer_valid[e] = 1'b0;
      drive_answer[e] = '0;
      drive_descriptor_ready[e] = 1'b0;
      wpp_row[e] = -1;
      wpp_column[e] = 0;
      order_column[e] = 0;
    end
    dma_restart();
    restart_progress();
    perf_clear();

    // plusargs
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = MAX_ERRORS;
    random_state = 32'h9E3779B9 ^ (32'(seed) * 32'h85EBCA6B);
    if (random_state == 0) random_state = 32'h1;
    ring_random_state = xorshift(random_state ^ 32'h5bd1e995);
    stall_substream = 1'b0;
    stall_request = 1'b0;
    stall_response = 1'b0;
    stall_descriptor = 1'b0;
    ring_gaps = 1'b0;
    pad_packets = 1'b0;
    long_gap = 100;
    perf_poll = 1'b0;
    answer_delay = 2;
    scenario = SCENARIO_PLAIN;
    if (test_name == "workload") begin
      list = "workload";
      perf_poll = 1'b1;
    end else if (test_name == "stalls") begin
      list = (seed % 3 == 1) ? "uneven,two_pictures" : (seed % 3 == 2) ? "residual_mix,snapshot" : "odd_size,few_rows,deep";
      stall_substream = 1'b1;
      stall_request = 1'b1;
      stall_response = 1'b1;
      stall_descriptor = 1'b1;
      ring_gaps = 1'b1;
      pad_packets = 1'b1;
    end else if (test_name == "limits") begin
      list = "wide8192,one_row,few_rows,odd_size,two_pictures,edges,picture_seam";
    end else if (test_name == "snapshot") begin
      list = "snapshot,uneven";
    end else if (test_name == "residual") begin
      list = "residual_mix,chroma422,tools_off,chroma420_limits,chroma422_limits,above_columns,mode_pairs,filters";
    end else if (test_name == "core_reset") begin
      list = "snapshot";
      answer_delay = 30;
      scenario = SCENARIO_CORE_RESET;
    end else if (test_name == "idle_reset") begin
      list = "two_pictures,bare_rows";
      scenario = SCENARIO_IDLE_RESET;
    end else if (test_name == "ring_reset") begin
      list = "two_pictures";
      scenario = SCENARIO_RING_RESET;
    end else if (test_name == "commit") begin
      list = "snapshot";
      scenario = SCENARIO_COMMIT;
    end else if (test_name == "stream_error") begin
      list = "snapshot";
      pad_packets = 1'b1;
      scenario = SCENARIO_STREAM_ERROR;
    end else if (test_name == "restart_reset") begin
      list = "smoke";
      scenario = SCENARIO_RESTART;
    end else begin
      abort($sformatf("unknown test %s", test_name));
    end
    if ($value$plusargs("cases=%s", list)) $display("cases taken from the plusargs: %s", list);
    wpp_check = !stall_descriptor && scenario != SCENARIO_COMMIT;

    // case list, comma separated
    case_total = 0;
    begin
      int start;
      start = 0;
      for (int i = 0; i <= list.len(); i++) begin
        if (i == list.len() || list[i] == 8'h2C) begin
          if (i > start && case_total < MAX_CASES) begin
            case_names[case_total] = list.substr(start, i - 1);
            case_total++;
          end
          start = i + 1;
        end
      end
    end
    $display("test %s, seed %0d, period %0.3f ns, %0d case(s)", test_name, seed, period_ns, case_total);

    // both resets at power-up
    first_case = 1'b1;
    for (int c = 0; c < case_total; c++) begin
      load_case(case_names[c]);
      if (first_case) begin
        #(period_ns / 8.0);
        core_reset_seen = 1'b1;
        ring_reset_seen = 1'b1;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        ring_idle(3);
        #(RING_PERIOD_NS / 4.0);
        ring_rst_n = 1'b1;
        ring_idle(3);
        core_reset_pulse(2);
        ring_checks();
      end else begin
        // the ring forgets its committed set, so the core waits for this case's
        ring_reset_pulse(2);
        ring_idle(3);
        core_reset_pulse(3);
      end
      first_case = 1'b0;

      configure_case();
      perf_clear();
      started = decode_start_cycle;
      case (scenario)
        SCENARIO_CORE_RESET: scenario_core_reset();
        SCENARIO_IDLE_RESET: scenario_idle_reset();
        SCENARIO_RING_RESET: scenario_ring_reset();
        SCENARIO_COMMIT: scenario_commit();
        SCENARIO_STREAM_ERROR: scenario_stream_error();
        SCENARIO_RESTART: scenario_restart();
        default: wait_decode(4000);
      endcase
      finish_case(started);
      if (scenario == SCENARIO_RING_RESET) test_mode_resets();
      dma_enable = 1'b0;
    end

    // FIGURES
    if (test_name == "workload" && figure_valid) begin
      $display("FIGURE engine_bins_per_cycle %0.4f", lowest_ratio);
    end
    $display("FIGURE cycles %0d", run_decode_cycles);
    for (int i = 0; i < RULES; i++) begin
      if (rule_count[i] > 1) $display("BENCH FAIL: %s broken %0d times in all", rule_name(i), rule_count[i]);
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  end

endmodule
