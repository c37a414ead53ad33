// Configuration, status flags and counters of the core.
module ctd_core_control
  import ctd_pkg::*;
#(
  parameter int ENGINES = 4
) (
  input  logic                             clk,
  input  logic                             core_reset,

  // CONFIGURATION FROM THE RING
  input  logic                             config_valid,    // config_data holds a new committed set
  input  config_t                          config_data,
  input  logic                             config_restart,  // the set carries the restart mark
  output config_t                          cfg,
  output logic                             hold_new_rows,
  output logic                             inputs_open,     // the engines may take substream words

  // ENGINES
  input  logic [ENGINES-1:0]               engine_idle,
  input  logic [ENGINES-1:0]               stream_error,
  input  logic [ENGINES-1:0]               row_done,
  input  logic [ENGINES-1:0]               cu_valid,
  input  logic [ENGINES-1:0]               cu_ready,
  input  logic [ENGINES-1:0][15:0]         perf_bins,
  input  logic [ENGINES-1:0][15:0]         perf_cycles,

  // STATUS, EACH FLAG STRAIGHT FROM A REGISTER
  output logic                             config_lost,
  output logic                             core_idle,
  output logic                             reserved_flag,
  output logic                             stream_error_flag,
  output logic                             commit_pending,
  output logic                             inputs_closed,
  output logic [2*ENGINES+1:0][15:0]       status_words  // CU_COUNT, ROW_COUNT, then bins and cycles of each engine
);

  localparam config_t RESET_CONFIG = config_from_registers(RESET_PIC_WIDTH, RESET_PIC_HEIGHT, RESET_TREE, RESET_TREE, RESET_TOOLS);

  config_t            staged;
  logic               staged_restart;
  logic               apply_armed;
  (* keep *) logic    apply;           // named for the status flag of a later metal change
  logic               commit_pending_next;
  logic               config_lost_next;
  logic [ENGINES-1:0] cu_transfer_q;
  logic [ENGINES-1:0] row_done_q;
  logic               error_seen_q;
  logic [15:0]        cu_count;
  logic [15:0]        row_count;
  logic [2:0]         cu_increment;
  logic [2:0]         row_increment;

  // STAGED AND APPLIED CONFIGURATION
  // A set is applied once the engines have seen hold_new_rows for a cycle
  // and all of them are idle, so no row can start under the old set.
  assign apply = commit_pending & apply_armed & core_idle & !config_valid;
  assign commit_pending_next = config_valid | (commit_pending & !apply);
  assign config_lost_next = config_lost & !apply;

  always_ff @(posedge clk) begin
    if (config_valid) begin
      staged <= config_data;
      staged_restart <= config_restart;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      cfg <= RESET_CONFIG;
      commit_pending <= 1'b0;
      apply_armed <= 1'b0;
      config_lost <= 1'b1;
      hold_new_rows <= 1'b1;
    end else begin
      if (apply) begin
        cfg <= staged;
      end
      commit_pending <= commit_pending_next;
      apply_armed <= commit_pending & !apply;
      config_lost <= config_lost_next;
      hold_new_rows <= commit_pending_next | config_lost_next;
    end
  end

  // SUBSTREAM INPUTS
  // Closed from every core reset until a set with the restart mark is
  // applied, because the DMA may still hold the rest of a row from before
  // the reset. The engines read inputs_open, a register of its own, so that
  // their fan-out stays off the flag that the status synchronizer reads.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      inputs_closed <= 1'b1;
      inputs_open <= 1'b0;
    end else if (apply && staged_restart) begin
      inputs_closed <= 1'b0;
      inputs_open <= 1'b1;
    end
  end

  // STATUS FLAGS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_idle <= 1'b0;
      error_seen_q <= 1'b0;
      stream_error_flag <= 1'b0;
    end else begin
      core_idle <= &engine_idle;
      error_seen_q <= |stream_error;
      if (error_seen_q) begin
        stream_error_flag <= 1'b1;
      end else if (apply) begin
        stream_error_flag <= 1'b0;
      end
    end
  end

  // Spare status bit: a tie in this revision, wired to a spare register by a metal change
  assign reserved_flag = 1'b0;

  // COUNTERS
  always_comb begin
    cu_increment = '0;
    row_increment = '0;
    for (int e = 0; e < ENGINES; e++) begin
      cu_increment = cu_increment + 3'(cu_transfer_q[e]);
      row_increment = row_increment + 3'(row_done_q[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      cu_transfer_q <= '0;
      row_done_q <= '0;
      cu_count <= '0;
      row_count <= '0;
    end else begin
      cu_transfer_q <= cu_valid & cu_ready;
      row_done_q <= row_done;
      cu_count <= cu_count + 16'(cu_increment);
      row_count <= row_count + 16'(row_increment);
    end
  end

  // STATUS WORDS
  // The engines' performance counters are registers in the engines and go
  // into the status copy without another stage.
  assign status_words[0] = cu_count;
  assign status_words[1] = row_count;
  for (genvar e = 0; e < ENGINES; e++) begin : gen_perf
    assign status_words[2+2*e] = perf_bins[e];
    assign status_words[3+2*e] = perf_cycles[e];
  end

endmodule
