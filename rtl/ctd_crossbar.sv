// Crossbar between the engines and the twelve line-buffer banks.
module ctd_crossbar #(
  parameter int ENGINES = 4,
  parameter int LUMA_BANKS = 8,
  parameter int CHROMA_BANKS = 4
) (
  input  logic                                     clk,
  input  logic                                     core_reset,
  input  logic                                     test_mode,

  // ENGINE SIDE
  input  logic [ENGINES-1:0]                       req_valid,
  output logic [ENGINES-1:0]                       req_ready,
  input  logic [ENGINES-1:0]                       req_write,
  input  logic [ENGINES-1:0]                       req_chroma,
  input  logic [ENGINES-1:0][10:0]                 req_column,
  input  logic [ENGINES-1:0][31:0]                 req_wdata,
  output logic [ENGINES-1:0]                       rsp_valid,
  output logic [ENGINES-1:0][31:0]                 rsp_rdata,
  output logic [ENGINES-1:0]                       write_pending,  // a write of the engine waits for its bank

  // BANK SIDE
  output logic [LUMA_BANKS+CHROMA_BANKS-1:0]       bank_enable,
  output logic [LUMA_BANKS+CHROMA_BANKS-1:0]       bank_write,
  output logic [LUMA_BANKS+CHROMA_BANKS-1:0][7:0]  bank_address,
  output logic [LUMA_BANKS+CHROMA_BANKS-1:0][31:0] bank_write_data,
  input  logic [LUMA_BANKS+CHROMA_BANKS-1:0][31:0] bank_read_data
);

  localparam int BANKS = LUMA_BANKS + CHROMA_BANKS;

  logic gated_clock;
  logic in_flight;

  // Request queues: the head and the entry behind it
  logic [ENGINES-1:0]            head_valid;
  logic [ENGINES-1:0]            head_write;
  logic [ENGINES-1:0][BANKS-1:0] head_bank;
  logic [ENGINES-1:0][7:0]       head_word;
  logic [ENGINES-1:0][31:0]      head_wdata;
  logic [ENGINES-1:0]            second_valid;
  logic [ENGINES-1:0][BANKS-1:0] second_bank;
  logic [ENGINES-1:0][7:0]       second_word;

  logic [BANKS-1:0][ENGINES-1:0] bank_request;
  logic [BANKS-1:0][ENGINES-1:0] bank_grant;
  logic [ENGINES-1:0][BANKS-1:0] engine_grant;
  logic [ENGINES-1:0]            engine_granted;
  logic [ENGINES-1:0]            read_pending;

  // CLOCK GATE
  assign in_flight = (req_valid != '0) | (head_valid != '0) | (read_pending != '0) | (rsp_valid != '0);

  ctd_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (in_flight),
    .test_enable(test_mode),
    .force_on   (core_reset),
    .gated_clock(gated_clock)
  );

  // REQUEST QUEUES
  for (genvar e = 0; e < ENGINES; e++) begin : gen_queue

    logic             push;
    logic             pop;
    logic [BANKS-1:0] incoming_bank;
    logic [7:0]       incoming_word;
    logic             head_valid_q;
    logic             head_write_q;
    logic [BANKS-1:0] head_bank_q;
    logic [7:0]       head_word_q;
    logic [31:0]      head_wdata_q;
    logic             second_valid_q;
    logic             second_write_q;
    logic [BANKS-1:0] second_bank_q;
    logic [7:0]       second_word_q;
    logic [31:0]      second_wdata_q;

    // Luma column c sits in bank c[2:0], chroma column c in chroma bank c[1:0]
    always_comb begin
      incoming_bank = '0;
      if (req_chroma[e]) begin
        incoming_bank[LUMA_BANKS + int'(req_column[e][1:0])] = 1'b1;
        incoming_word = req_column[e][9:2];
      end else begin
        incoming_bank[int'(req_column[e][2:0])] = 1'b1;
        incoming_word = req_column[e][10:3];
      end
    end

    assign push = req_valid[e] & !second_valid_q;
    assign pop = engine_granted[e];

    always_ff @(posedge gated_clock) begin
      if (core_reset) begin
        head_valid_q <= 1'b0;
        second_valid_q <= 1'b0;
      end else begin
        head_valid_q <= push | second_valid_q | (head_valid_q & !pop);
        second_valid_q <= (second_valid_q & !pop) | (push & head_valid_q & !pop);
      end
    end

    always_ff @(posedge gated_clock) begin
      if (pop && second_valid_q) begin
        head_write_q <= second_write_q;
        head_bank_q <= second_bank_q;
        head_word_q <= second_word_q;
        head_wdata_q <= second_wdata_q;
      end else if (push && (!head_valid_q || pop)) begin
        head_write_q <= req_write[e];
        head_bank_q <= incoming_bank;
        head_word_q <= incoming_word;
        head_wdata_q <= req_wdata[e];
      end
    end

    always_ff @(posedge gated_clock) begin
      if (push && head_valid_q && !pop) begin
        second_write_q <= req_write[e];
        second_bank_q <= incoming_bank;
        second_word_q <= incoming_word;
        second_wdata_q <= req_wdata[e];
      end
    end

    // Ready is the inverted full flag, so it never depends on the request
    assign req_ready[e] = !second_valid_q;
    assign head_valid[e] = head_valid_q;
    assign head_write[e] = head_write_q;
    assign head_bank[e] = head_bank_q;
    assign head_word[e] = head_word_q;
    assign head_wdata[e] = head_wdata_q;
    assign second_valid[e] = second_valid_q;
    assign second_bank[e] = second_bank_q;
    assign second_word[e] = second_word_q;
    assign write_pending[e] = (head_valid_q & head_write_q) | (second_valid_q & second_write_q);

    // Only the head is served, so requests leave in the order they came
    assert property (@(posedge clk) disable iff (core_reset)
                     !engine_granted[e] || head_valid[e])
      else $error("engine %0d granted with an empty queue", e);
    assert property (@(posedge clk) disable iff (core_reset)
                     !$past(engine_granted[e] && second_valid[e]) || (head_word[e] == $past(second_word[e]) && head_bank[e] == $past(second_bank[e])))
      else $error("engine %0d queue lost its order", e);

  end

  // BANK ARBITRATION
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank

    for (genvar e = 0; e < ENGINES; e++) begin : gen_request
      assign bank_request[b][e] = head_valid[e] & head_bank[e][b];
      assign engine_grant[e][b] = bank_grant[b][e];
    end

    ctd_bank_arbiter #(
      .REQUESTERS(ENGINES)
    ) u_arbiter (
      .clk       (gated_clock),
      .core_reset(core_reset),
      .request   (bank_request[b]),
      .grant     (bank_grant[b])
    );

    // The grant is one-hot, so an OR of the gated heads is the selection
    always_comb begin
      bank_write[b] = 1'b0;
      bank_address[b] = '0;
      bank_write_data[b] = '0;
      for (int e = 0; e < ENGINES; e++) begin
        if (bank_grant[b][e]) begin
          bank_write[b] = bank_write[b] | head_write[e];
          bank_address[b] = bank_address[b] | head_word[e];
          bank_write_data[b] = bank_write_data[b] | head_wdata[e];
        end
      end
    end

    assign bank_enable[b] = |bank_grant[b];

    assert property (@(posedge clk) disable iff (core_reset) (bank_grant[b] & (bank_grant[b] - 1'b1)) == '0)
      else $error("line-buffer bank %0d served two requests in one cycle", b);

  end

  // RESPONSES
  for (genvar e = 0; e < ENGINES; e++) begin : gen_response

    logic             read_pending_q;
    logic [BANKS-1:0] read_bank_q;
    logic [31:0]      read_data;
    logic             rsp_valid_q;
    logic [31:0]      rsp_rdata_q;

    assign engine_granted[e] = |engine_grant[e];

    always_ff @(posedge gated_clock) begin
      if (core_reset) begin
        read_pending_q <= 1'b0;
        rsp_valid_q <= 1'b0;
      end else begin
        read_pending_q <= engine_granted[e] & !head_write[e];
        rsp_valid_q <= read_pending_q;
      end
    end

    always_ff @(posedge gated_clock) begin
      if (engine_granted[e]) begin
        read_bank_q <= head_bank[e];
      end
    end

    // Banks that were not read give unknown data, so only the read bank is selected
    always_comb begin
      read_data = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (read_bank_q[b]) begin
          read_data = read_data | bank_read_data[b];
        end
      end
    end

    always_ff @(posedge gated_clock) begin
      if (read_pending_q) begin
        rsp_rdata_q <= read_data;
      end
    end

    assign read_pending[e] = read_pending_q;
    assign rsp_valid[e] = rsp_valid_q;
    assign rsp_rdata[e] = rsp_rdata_q;

    // Each read answers exactly two cycles after its grant
    assert property (@(posedge clk) disable iff (core_reset)
                     (engine_grant[e] & (engine_grant[e] - 1'b1)) == '0)
      else $error("engine %0d granted by two banks", e);
    assert property (@(posedge clk) disable iff (core_reset)
                     $past(core_reset) || $past(core_reset, 2) || rsp_valid_q == $past(engine_granted[e] && !head_write[e], 2))
      else $error("engine %0d read not answered two cycles after its grant", e);

  end

endmodule
