// Arithmetic decoder of one engine for regular, bypass and terminate bins.
module ctd_arith_decoder (
  input  logic        clk,
  input  logic        core_reset,
  // bin requests
  input  logic        bin_req_valid,
  input  logic [1:0]  bin_req_kind,       // 1 regular, 2 bypass, 3 terminate
  output logic        bin_ready,
  output logic        bin_valid,
  output logic        bin_value,
  output logic        bin_done,
  // context store
  output logic        ctx_read,
  input  logic [27:0] ctx_state,
  input  logic        ctx_busy,
  output logic        ctx_update,
  output logic [27:0] ctx_update_state,
  // bitstream
  input  logic [9:0]  bits_window,
  input  logic        bits_ready,
  output logic [3:0]  bits_consume,
  // initialization and residual hand-over
  input  logic        arith_init,
  output logic [8:0]  res_state_range,
  output logic [8:0]  res_state_offset,
  input  logic        res_resume,
  input  logic [8:0]  res_resume_range,
  input  logic [8:0]  res_resume_offset
);

  // STATE
  logic       phase_a;            // first cycle of a regular bin
  logic       phase_b;            // second cycle of a regular bin
  logic       phase_bypass;
  logic       phase_terminate;
  logic       request_ready;
  logic       init_pending;
  logic       decided_bin;        // the bin of the current decision cycle
  logic [8:0] current_range;
  logic [8:0] current_offset;

  // Cycle A results, used in cycle B
  logic        lps_taken;
  logic [7:0]  lps_range;
  logic [8:0]  mps_range;
  logic [8:0]  lps_offset;
  logic [27:0] context_state;

  // REQUESTS
  logic take;
  logic take_regular;
  logic take_bypass;
  logic take_terminate;

  assign bin_ready = request_ready & bits_ready & !ctx_busy;
  assign take = bin_req_valid & bin_ready;
  assign take_regular = take & !bin_req_kind[1];
  assign take_bypass = take & bin_req_kind[1] & !bin_req_kind[0];
  assign take_terminate = take & bin_req_kind[1] & bin_req_kind[0];

  assign ctx_read = take_regular;
  assign bin_valid = phase_b | phase_bypass | phase_terminate;
  assign bin_value = decided_bin;
  assign res_state_range = current_range;
  assign res_state_offset = current_offset;

  // CYCLE A
  // The offset compare is done here too, as offset - range + LPS range >= 0,
  // so that the bin leaves a register at the start of cycle B. Ten bits hold
  // that sum because the range is at least 254 before a regular bin.
  logic [14:0] probability;
  logic        a_val_mps;
  logic [4:0]  lps_scale;
  logic [8:0]  lps_product;
  logic [7:0]  a_lps_range;
  logic [8:0]  a_mps_range;
  logic [9:0]  offset_margin;
  logic [9:0]  a_lps_offset;
  logic        a_lps_taken;

  assign probability = {1'b0, ctx_state[23:10]} + {1'b0, ctx_state[9:0], 4'd0};
  assign a_val_mps = probability[14];
  assign lps_scale = 5'(probability >> 9) ^ {5{a_val_mps}};
  assign lps_product = current_range[8:5] * lps_scale;
  assign a_lps_range = 8'(lps_product >> 1) + 8'd4;
  assign a_mps_range = current_range - {1'b0, a_lps_range};
  assign offset_margin = {1'b0, current_offset} - {1'b0, current_range};
  assign a_lps_offset = offset_margin + {2'b00, a_lps_range};
  assign a_lps_taken = !a_lps_offset[9];

  always_ff @(posedge clk) begin
    if (phase_a) begin
      lps_taken <= a_lps_taken;
      lps_range <= a_lps_range;
      mps_range <= a_mps_range;
      lps_offset <= 9'(a_lps_offset);
      context_state <= ctx_state;
    end
  end

  // RENORMALIZATION
  function automatic logic [3:0] leading_zeros(input logic [8:0] value);
    logic [3:0] count;
    count = 4'd9;
    for (int i = 0; i <= 8; i++) begin
      if (value[i]) begin
        count = 4'(8 - i);
      end
    end
    return count;
  endfunction

  logic [8:0]  terminate_range;
  logic [8:0]  base_range;
  logic [8:0]  base_offset;
  logic        renormalize;
  logic [3:0]  renormalize_shift;
  logic [8:0]  range_renormalized;
  logic [17:0] offset_extended;

  assign terminate_range = current_range - 9'd2;

  always_comb begin
    if (phase_terminate) begin
      base_range = terminate_range;
      base_offset = current_offset;
    end else if (lps_taken) begin
      base_range = {1'b0, lps_range};
      base_offset = lps_offset;
    end else begin
      base_range = mps_range;
      base_offset = current_offset;
    end
  end

  assign renormalize = phase_b | (phase_terminate & !decided_bin);
  assign renormalize_shift = renormalize ? leading_zeros(base_range) : 4'd0;
  assign range_renormalized = base_range << renormalize_shift;
  assign offset_extended = {base_offset, bits_window[9:1]} << renormalize_shift;

  // BYPASS
  logic [8:0] bypass_doubled;
  logic [8:0] bypass_reduced;

  assign bypass_doubled = {current_offset[7:0], bits_window[9]};
  assign bypass_reduced = bypass_doubled - current_range;

  // NEXT RANGE AND OFFSET
  logic       init_start;
  logic       init_pending_next;
  logic [8:0] range_next;
  logic [8:0] offset_next;

  assign init_start = init_pending & bits_ready;
  assign init_pending_next = arith_init | (init_pending & !bits_ready);

  always_comb begin
    range_next = current_range;
    offset_next = current_offset;
    bits_consume = 4'd0;
    if (res_resume) begin
      range_next = res_resume_range;
      offset_next = res_resume_offset;
    end else if (init_start) begin
      range_next = 9'd510;
      offset_next = bits_window[9:1];
      bits_consume = 4'd9;
    end else if (phase_bypass) begin
      offset_next = decided_bin ? bypass_reduced : bypass_doubled;
      bits_consume = 4'd1;
    end else if (phase_b | phase_terminate) begin
      range_next = range_renormalized;
      offset_next = 9'(offset_extended >> 9);
      bits_consume = renormalize_shift;
    end
  end

  always_ff @(posedge clk) begin
    current_range <= range_next;
    current_offset <= offset_next;
  end

  // LOOKAHEAD
  // The bypass and terminate decisions of a bin taken at this edge are made
  // now from the next range, offset and first bit, so that their bin also
  // leaves a register. The bitstream guarantees nine valid bits beyond the
  // ones consumed here whenever a request can be taken.
  logic       next_bit;
  logic       bypass_ahead;
  logic       terminate_ahead;

  assign next_bit = |(bits_window & (10'h200 >> bits_consume));
  assign bypass_ahead = {offset_next, next_bit} >= {1'b0, range_next};
  assign terminate_ahead = ({1'b0, offset_next} + 10'd2) >= {1'b0, range_next};

  // CONTROL
  always_ff @(posedge clk) begin
    if (core_reset) begin
      phase_a <= 1'b0;
      phase_b <= 1'b0;
      phase_bypass <= 1'b0;
      phase_terminate <= 1'b0;
      request_ready <= 1'b1;
      init_pending <= 1'b0;
      decided_bin <= 1'b0;
      bin_done <= 1'b0;
    end else begin
      phase_a <= take_regular;
      phase_b <= phase_a;
      phase_bypass <= take_bypass;
      phase_terminate <= take_terminate;
      request_ready <= !take_regular & !init_pending_next;
      init_pending <= init_pending_next;
      bin_done <= bin_valid;
      if (phase_a) begin
        decided_bin <= a_val_mps ^ a_lps_taken;
      end else if (take_terminate) begin
        decided_bin <= terminate_ahead;
      end else if (take_bypass) begin
        decided_bin <= bypass_ahead;
      end
    end
  end

  // CONTEXT UPDATE
  logic [3:0]  shift_index;
  logic [2:0]  shift0;
  logic [3:0]  shift1;
  logic [9:0]  state0;
  logic [13:0] state1;
  logic [9:0]  state0_next;
  logic [13:0] state1_next;

  assign shift_index = context_state[27:24];
  assign shift0 = {1'b0, shift_index[3:2]} + 3'd2;
  assign shift1 = {2'b00, shift_index[1:0]} + 4'd3 + {1'b0, shift0};
  assign state0 = context_state[9:0];
  assign state1 = context_state[23:10];
  assign state0_next = state0 - (state0 >> shift0) + (decided_bin ? (10'd1023 >> shift0) : 10'd0);
  assign state1_next = state1 - (state1 >> shift1) + (decided_bin ? (14'd16383 >> shift1) : 14'd0);

  assign ctx_update = phase_b;
  assign ctx_update_state = {shift_index, state1_next, state0_next};

endmodule
