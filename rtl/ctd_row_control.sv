// Row sequencing, snapshot commands and performance counters of one engine.
module ctd_row_control (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        hold_new_rows,
  output logic        idle,
  output logic        clock_enable,       // for the engine's clock gate, from a register
  // row header from the bitstream unit
  input  logic        hdr_valid,
  input  logic [7:0]  hdr_picture,
  input  logic [7:0]  hdr_ctu_row,
  input  logic [15:0] hdr_row_seq,
  input  logic [5:0]  hdr_slice_qp,
  input  logic        hdr_slice_start,
  input  logic        hdr_next_continues,
  input  logic        hdr_ctu_filters,
  output logic        hdr_take,
  input  logic [15:0] wpp_above_seq,
  // the row's fields
  input  logic [13:0] pic_width,
  output logic [7:0]  picture,
  output logic [7:0]  ctu_row,
  output logic [15:0] row_seq,
  output logic        slice_start,
  output logic        next_continues,
  output logic        ctu_filters,
  output logic [5:0]  last_ctu,
  // commands
  output logic        ctx_init,
  output logic [5:0]  ctx_init_qp,
  output logic        ctx_load,
  output logic        ctx_store,
  input  logic        ctx_busy,
  output logic        arith_init,
  output logic        row_finish,
  output logic        row_start,
  input  logic        row_written,
  output logic        row_done,
  // walker and parser
  output logic        row_go,
  input  logic        snapshot_wanted,
  output logic        snapshot_done,
  input  logic        row_syntax_done,
  input  logic        descriptor_held,
  // decoding cycles
  input  logic        bin_valid,
  input  logic        owns_ctu,
  input  logic        waits_for_ctu,
  input  logic        wait_above,
  input  logic        residual_excluded,
  input  logic        input_starved,
  input  logic        descriptor_wait,
  output logic [15:0] perf_bins,
  output logic [15:0] perf_cycles
);

  typedef enum logic [2:0] {
    IDLE,
    INIT,
    INIT_WAIT,
    ROW,
    SNAPSHOT,
    SNAPSHOT_WAIT,
    FINISH
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [15:0] above_distance;
  logic        above_taken;
  logic        take;

  // A row is taken only once the engine above has taken row s-1. A staged
  // configuration stops new rows, and a taken row waits for the row above,
  // so taking row s earlier could leave it waiting on a row never started.
  // The test is registered. The header's row number settles a cycle before
  // hdr_valid rises, and the published row above only moves forward.
  assign above_distance = wpp_above_seq - hdr_row_seq + 16'd1;

  always_ff @(posedge clk) begin
    above_taken <= !above_distance[15];
  end

  assign take = state == IDLE && hdr_valid && !hold_new_rows && above_taken;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (take) begin
          state_next = INIT;
        end
      end
      INIT: begin
        state_next = INIT_WAIT;
      end
      INIT_WAIT: begin
        if (!ctx_busy) begin
          state_next = ROW;
        end
      end
      ROW: begin
        if (row_syntax_done) begin
          state_next = FINISH;
        end else if (snapshot_wanted && !snapshot_done) begin
          state_next = SNAPSHOT;
        end
      end
      SNAPSHOT: begin
        state_next = SNAPSHOT_WAIT;
      end
      SNAPSHOT_WAIT: begin
        if (!ctx_busy) begin
          state_next = ROW;
        end
      end
      default: begin
        if (row_written) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  // SEQUENCE
  // Commands leave registers and are seen by the gated part of the engine
  // one edge later, when its clock already runs.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      state <= IDLE;
      idle <= 1'b1;
      clock_enable <= 1'b0;
      hdr_take <= 1'b0;
      row_start <= 1'b0;
      ctx_init <= 1'b0;
      ctx_load <= 1'b0;
      ctx_store <= 1'b0;
      arith_init <= 1'b0;
      row_go <= 1'b0;
      snapshot_done <= 1'b0;
      row_finish <= 1'b0;
      row_done <= 1'b0;
    end else begin
      state <= state_next;
      idle <= state_next == IDLE;
      clock_enable <= state_next != IDLE || descriptor_held;
      hdr_take <= take;
      row_start <= take;
      ctx_init <= take && hdr_slice_start;
      ctx_load <= take && !hdr_slice_start;
      arith_init <= take;
      row_go <= state == INIT_WAIT && state_next == ROW;
      ctx_store <= state == ROW && state_next == SNAPSHOT;
      snapshot_done <= state == SNAPSHOT_WAIT && state_next == ROW;
      row_finish <= state == ROW && state_next == FINISH;
      row_done <= state == FINISH && state_next == IDLE;
    end
  end

  // ROW FIELDS
  always_ff @(posedge clk) begin
    if (take) begin
      picture <= hdr_picture;
      ctu_row <= hdr_ctu_row;
      row_seq <= hdr_row_seq;
      slice_start <= hdr_slice_start;
      next_continues <= hdr_next_continues;
      ctu_filters <= hdr_ctu_filters;
      ctx_init_qp <= hdr_slice_qp;
      last_ctu <= 6'((pic_width - 14'd1) >> 7);
    end
  end

  // DECODING CYCLES
  // A cycle that decides a bin always counts, so the counters never show
  // more bins than cycles.
  logic excluded;

  assign excluded = residual_excluded || (waits_for_ctu && wait_above) || input_starved || descriptor_wait;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      perf_bins <= 16'd0;
      perf_cycles <= 16'd0;
    end else begin
      if (bin_valid) begin
        perf_bins <= perf_bins + 16'd1;
      end
      if (owns_ctu && (bin_valid || !excluded)) begin
        perf_cycles <= perf_cycles + 16'd1;
      end
    end
  end

endmodule
