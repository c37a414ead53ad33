// Initial state of one coding-tree context for an intra slice.
module ctd_context_init (
  input  logic [5:0]  context_index,
  input  logic [5:0]  slice_qp,
  output logic [27:0] context_word    // {shiftIdx, pStateIdx1, pStateIdx0}
);

  logic [9:0] table_entry;    // {initValue, shiftIdx}
  logic [5:0] init_value;
  logic [3:0] shift_index;

  // INITIALIZATION TABLE
  always_comb begin
    case (context_index)
      // split_cu_flag
      6'd0: table_entry = {6'd19, 4'd12};
      6'd1: table_entry = {6'd28, 4'd13};
      6'd2: table_entry = {6'd38, 4'd8};
      6'd3: table_entry = {6'd27, 4'd8};
      6'd4: table_entry = {6'd29, 4'd13};
      6'd5: table_entry = {6'd38, 4'd12};
      6'd6: table_entry = {6'd20, 4'd5};
      6'd7: table_entry = {6'd30, 4'd9};
      6'd8: table_entry = {6'd31, 4'd9};
      // split_qt_flag
      6'd9: table_entry = {6'd27, 4'd0};
      6'd10: table_entry = {6'd6, 4'd8};
      6'd11: table_entry = {6'd15, 4'd8};
      6'd12: table_entry = {6'd25, 4'd12};
      6'd13: table_entry = {6'd19, 4'd12};
      6'd14: table_entry = {6'd37, 4'd8};
      // mtt_split_cu_vertical_flag
      6'd15: table_entry = {6'd43, 4'd9};
      6'd16: table_entry = {6'd42, 4'd8};
      6'd17: table_entry = {6'd29, 4'd9};
      6'd18: table_entry = {6'd27, 4'd8};
      6'd19: table_entry = {6'd44, 4'd5};
      // mtt_split_cu_binary_flag
      6'd20: table_entry = {6'd36, 4'd12};
      6'd21: table_entry = {6'd45, 4'd13};
      6'd22: table_entry = {6'd36, 4'd12};
      6'd23: table_entry = {6'd45, 4'd13};
      // intra_mip_flag
      6'd24: table_entry = {6'd33, 4'd9};
      6'd25: table_entry = {6'd49, 4'd10};
      6'd26: table_entry = {6'd50, 4'd9};
      6'd27: table_entry = {6'd25, 4'd6};
      // intra_luma_ref_idx
      6'd28: table_entry = {6'd25, 4'd5};
      6'd29: table_entry = {6'd60, 4'd8};
      // intra subpartitions and MPM
      6'd30: table_entry = {6'd33, 4'd9};
      6'd31: table_entry = {6'd43, 4'd2};
      6'd32: table_entry = {6'd45, 4'd6};
      6'd33: table_entry = {6'd13, 4'd1};
      6'd34: table_entry = {6'd28, 4'd5};
      // BDPCM
      6'd35: table_entry = {6'd19, 4'd1};
      6'd36: table_entry = {6'd35, 4'd4};
      6'd37: table_entry = {6'd1, 4'd1};
      6'd38: table_entry = {6'd27, 4'd0};
      // chroma mode
      6'd39: table_entry = {6'd59, 4'd4};
      6'd40: table_entry = {6'd27, 4'd9};
      6'd41: table_entry = {6'd34, 4'd5};
      // lfnst_idx
      6'd42: table_entry = {6'd52, 4'd9};
      6'd43: table_entry = {6'd42, 4'd10};
      // mts_idx
      6'd44: table_entry = {6'd29, 4'd8};
      6'd45: table_entry = {6'd0, 4'd0};
      6'd46: table_entry = {6'd28, 4'd9};
      6'd47: table_entry = {6'd0, 4'd0};
      default: table_entry = 10'd0;
    endcase
  end

  assign init_value = table_entry[9:4];
  assign shift_index = table_entry[3:0];

  // STATE FROM SLICE QP
  // SliceQpY arrives as 0 to 63, so its clip to that range is already done.
  logic signed [3:0]  slope;
  logic signed [6:0]  qp_difference;
  logic signed [10:0] product;
  logic signed [10:0] state_sum;
  logic [6:0]         state_offset;
  logic [6:0]         pre_state;

  assign slope = signed'({1'b0, init_value[5:3]}) - 4'sd4;
  assign qp_difference = signed'({1'b0, slice_qp}) - 7'sd16;
  assign product = 11'(slope) * 11'(qp_difference);
  assign state_offset = {4'b0000, init_value[2:0]} * 7'd18 + 7'd1;
  assign state_sum = (product >>> 1) + signed'({4'b0000, state_offset});

  always_comb begin
    if (state_sum < 11'sd1) begin
      pre_state = 7'd1;
    end else if (state_sum > 11'sd127) begin
      pre_state = 7'd127;
    end else begin
      pre_state = state_sum[6:0];
    end
  end

  assign context_word = {shift_index, pre_state, 7'd0, pre_state, 3'd0};

endmodule
