// Coded split flags, their contexts and the first element of a node, from its registered legality.
module ctd_split_flags (
  input  logic        allow_qt,
  input  logic        allow_bt_ver,
  input  logic        allow_bt_hor,
  input  logic        allow_tt_ver,
  input  logic        allow_tt_hor,
  input  logic        in_picture,
  input  logic [1:0]  split_neighbors,
  input  logic [2:0]  split_qt_increment,
  input  logic [1:0]  vertical_neighbors,
  input  logic        shallow,
  input  logic [5:0]  cu_context,
  // split flags
  output logic        split_cu_coded,
  output logic        split_qt_coded,
  output logic        vertical_coded,
  output logic        vertical_default,
  output logic        binary_coded_ver,
  output logic        binary_coded_hor,
  output logic [5:0]  split_cu_context,
  output logic [5:0]  split_qt_context,
  output logic [5:0]  vertical_context,
  output logic [5:0]  binary_context_ver,
  output logic [5:0]  binary_context_hor,
  // first element of the node
  output logic [2:0]  entry,
  output logic [5:0]  entry_context,
  output logic [2:0]  entry_mode
);

  // NODE ENTRY
  localparam logic [2:0] ENTRY_SPLIT_CU = 3'd0;
  localparam logic [2:0] ENTRY_SPLIT_QT = 3'd1;
  localparam logic [2:0] ENTRY_CU = 3'd4;
  localparam logic [2:0] ENTRY_IMPLIED = 3'd5;

  // SPLIT MODES
  localparam logic [2:0] MODE_QT = 3'd1;
  localparam logic [2:0] MODE_BT_VER = 3'd2;
  localparam logic [2:0] MODE_BT_HOR = 3'd3;

  // CONTEXT BASES
  localparam logic [5:0] CTX_SPLIT_QT = 6'd9;
  localparam logic [5:0] CTX_VERTICAL = 6'd15;
  localparam logic [5:0] CTX_BINARY = 6'd20;

  // CODED FLAGS
  logic any_mtt;
  logic any_ver;
  logic any_hor;

  assign any_ver = allow_bt_ver | allow_tt_ver;
  assign any_hor = allow_bt_hor | allow_tt_hor;
  assign any_mtt = any_ver | any_hor;
  assign split_cu_coded = (any_mtt | allow_qt) & in_picture;
  assign split_qt_coded = any_mtt & allow_qt;
  assign vertical_coded = any_ver & any_hor;
  assign vertical_default = !any_hor;
  assign binary_coded_ver = allow_bt_ver & allow_tt_ver;
  assign binary_coded_hor = allow_bt_hor & allow_tt_hor;

  // CONTEXTS
  // ctxSetIdx of split_cu_flag is (allowed - 1) / 2 rounded toward zero, at
  // most 2, with the quad split counted twice. It is written out as logic on
  // the number of multi-type splits, since this sits on the bin's path.
  logic three_mtt;
  logic set_two;
  logic set_one;
  logic ver_two;
  logic ver_one;
  logic hor_two;
  logic hor_one;
  logic more_ver;
  logic more_hor;
  logic [2:0] vertical_increment;

  assign three_mtt = (allow_bt_ver & allow_bt_hor & allow_tt_ver) | (allow_bt_ver & allow_bt_hor & allow_tt_hor)
                     | (allow_bt_ver & allow_tt_ver & allow_tt_hor) | (allow_bt_hor & allow_tt_ver & allow_tt_hor);
  assign set_two = allow_qt & three_mtt;
  assign set_one = (allow_qt & any_mtt) | three_mtt;

  always_comb begin
    case ({set_two, set_one, split_neighbors})
      4'b1100, 4'b1000: split_cu_context = 6'd6;
      4'b1101, 4'b1001: split_cu_context = 6'd7;
      4'b1110, 4'b1010, 4'b1111, 4'b1011: split_cu_context = 6'd8;
      4'b0100: split_cu_context = 6'd3;
      4'b0101: split_cu_context = 6'd4;
      4'b0110, 4'b0111: split_cu_context = 6'd5;
      4'b0001: split_cu_context = 6'd1;
      4'b0010, 4'b0011: split_cu_context = 6'd2;
      default: split_cu_context = 6'd0;
    endcase
  end

  assign split_qt_context = CTX_SPLIT_QT + {3'd0, split_qt_increment};

  assign ver_two = allow_bt_ver & allow_tt_ver;
  assign ver_one = allow_bt_ver ^ allow_tt_ver;
  assign hor_two = allow_bt_hor & allow_tt_hor;
  assign hor_one = allow_bt_hor ^ allow_tt_hor;
  assign more_ver = (ver_two & !hor_two) | (ver_one & !any_hor);
  assign more_hor = (hor_two & !ver_two) | (hor_one & !any_ver);

  always_comb begin
    if (more_ver) begin
      vertical_increment = 3'd4;
    end else if (more_hor) begin
      vertical_increment = 3'd3;
    end else begin
      vertical_increment = {1'b0, vertical_neighbors};
    end
  end

  assign vertical_context = CTX_VERTICAL + {3'd0, vertical_increment};
  assign binary_context_ver = CTX_BINARY + 6'd2 + {5'd0, shallow};
  assign binary_context_hor = CTX_BINARY + {5'd0, shallow};

  // FIRST ELEMENT OF THE NODE
  // A node that crosses the picture's edge is split without split_cu_flag.
  // It allows no ternary split and a binary split in one direction at most,
  // so only its split_qt_flag can be coded, and a multi-type split of it is
  // the binary one. A node that can neither split nor lies inside the picture
  // breaks the configuration rules and is taken as a coding unit, so that the
  // walker cannot stall on it.
  always_comb begin
    entry_mode = MODE_QT;
    if (split_cu_coded) begin
      entry = ENTRY_SPLIT_CU;
      entry_context = split_cu_context;
    end else if (in_picture || !(allow_qt || any_mtt)) begin
      entry = ENTRY_CU;
      entry_context = cu_context;
    end else if (split_qt_coded) begin
      entry = ENTRY_SPLIT_QT;
      entry_context = split_qt_context;
    end else begin
      entry = ENTRY_IMPLIED;
      entry_context = split_qt_context;
      if (!allow_qt) begin
        entry_mode = allow_bt_ver ? MODE_BT_VER : MODE_BT_HOR;
      end
    end
  end

endmodule
