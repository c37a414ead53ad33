// Allowed splits of one coding-tree node.
module ctd_split_legality
  import ctd_pkg::*;
(
  input  tree_limits_t limits,          // limits of the node's tree
  input  logic         chroma,          // node of the chroma tree
  input  logic         narrow_rules,    // rules N1 to N3 apply (4:2:0)
  input  logic         chroma_422,      // SubHeightC is 1
  input  logic         max_tb_64,
  input  logic [4:0]   x,               // x0 / 4 inside the CTU
  input  logic [4:0]   y,               // y0 / 4 inside the CTU
  input  logic [2:0]   log2_width,
  input  logic [2:0]   log2_height,
  input  logic [3:0]   mtt_depth,
  input  logic [4:0]   mtt_budget,      // MaxMttDepth + depthOffset - mttDepth
  input  logic         forbid_bt_ver,   // middle part of a vertical TT split
  input  logic         forbid_bt_hor,   // middle part of a horizontal TT split
  input  logic [5:0]   room_right,      // picture columns from the CTU's left edge, in 4-sample units, at most 32
  input  logic [5:0]   room_below,      // picture rows from the CTU's top edge, in 4-sample units, at most 32
  output logic         allow_qt,
  output logic         allow_bt_ver,
  output logic         allow_bt_hor,
  output logic         allow_tt_ver,
  output logic         allow_tt_hor,
  output logic         crosses_right,
  output logic         crosses_bottom,
  output logic         in_picture
);

  // PICTURE EDGES
  logic [5:0] width4;
  logic [5:0] height4;
  logic [5:0] right_end;
  logic [5:0] bottom_end;

  assign width4 = 6'd1 << (log2_width - 3'd2);
  assign height4 = 6'd1 << (log2_height - 3'd2);
  assign right_end = {1'b0, x} + width4;
  assign bottom_end = {1'b0, y} + height4;
  assign crosses_right = right_end > room_right;
  assign crosses_bottom = bottom_end > room_below;
  assign in_picture = !crosses_right && !crosses_bottom;

  // SIZE AND DEPTH LIMITS
  logic       depth_reached;
  logic       above_min_qt;
  logic [3:0] log2_corner_min;
  logic       above_corner_min;
  logic       bt_size_ok;
  logic [2:0] log2_tt_limit;
  logic       tt_size_ok;
  logic [3:0] log2_area;
  logic       chroma_area_16;
  logic       chroma_area_32;

  // The walker carries maxMtt - mttDepth down the tree, so the depth test
  // needs no adder here.
  assign depth_reached = mtt_budget == 5'd0;
  assign above_min_qt = log2_width > limits.log2_min_qt;
  // A node that crosses both picture edges compares with MinQtSize of its
  // tree. In a 4:2:2 chroma tree the register holds the quad split's bound,
  // log2 MinQtSizeC less 1, so the binary splits' bound is the field plus 1.
  assign log2_corner_min = {1'b0, limits.log2_min_qt} + {3'b000, chroma && chroma_422};
  assign above_corner_min = {1'b0, log2_width} > log2_corner_min;
  assign bt_size_ok = (log2_width <= limits.log2_max_bt) && (log2_height <= limits.log2_max_bt);
  assign log2_tt_limit = (!max_tb_64 && limits.log2_max_tt > 3'd5) ? 3'd5 : limits.log2_max_tt;
  assign tt_size_ok = (log2_width <= log2_tt_limit) && (log2_height <= log2_tt_limit);

  // The chroma area is (w / 2) * (h / SubHeightC), so it is at most 16
  // exactly when log2 w + log2 h is at most 5, plus 1 when SubHeightC is 2.
  assign log2_area = {1'b0, log2_width} + {1'b0, log2_height};
  assign chroma_area_16 = chroma && (log2_area <= (chroma_422 ? 4'd5 : 4'd6));
  assign chroma_area_32 = chroma && (log2_area <= (chroma_422 ? 4'd6 : 4'd7));

  // NARROW CHROMA RULES
  logic narrow;
  logic n1_qt;
  logic n2_bt_ver;
  logic n3_tt_ver;

  assign narrow = chroma && narrow_rules;
  assign n1_qt = narrow && (log2_width <= 3'd3);
  assign n2_bt_ver = narrow && (log2_width == 3'd3);
  assign n3_tt_ver = narrow && (log2_width == 3'd4);

  // QUAD SPLIT
  assign allow_qt = (mtt_depth == 4'd0) && above_min_qt && !n1_qt;

  // BINARY SPLITS
  logic bt_common;

  assign bt_common = bt_size_ok && !depth_reached && !chroma_area_16
                     && !(crosses_right && crosses_bottom && above_corner_min);
  assign allow_bt_ver = bt_common && (log2_width > 3'd2) && !n2_bt_ver && !crosses_bottom && !forbid_bt_ver;
  assign allow_bt_hor = bt_common && (log2_height > 3'd2) && !(crosses_right && !crosses_bottom) && !forbid_bt_hor;

  // TERNARY SPLITS
  logic tt_common;

  assign tt_common = tt_size_ok && !depth_reached && !crosses_right && !crosses_bottom && !chroma_area_32;
  assign allow_tt_ver = tt_common && (log2_width > 3'd3) && !n3_tt_ver;
  assign allow_tt_hor = tt_common && (log2_height > 3'd3);

endmodule
