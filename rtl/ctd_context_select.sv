// Context indices and first syntax element of one coding-tree node.
module ctd_context_select
  import ctd_pkg::*;
(
  input  config_t     cfg,
  input  logic        chroma,
  input  logic [2:0]  log2_width,
  input  logic [2:0]  log2_height,
  input  logic [2:0]  cqt_depth,
  input  logic [3:0]  mtt_depth,
  input  logic        top_of_ctu,         // y0 is the first row of the CTU
  input  logic        allow_qt,
  input  logic        allow_bt_ver,
  input  logic        allow_bt_hor,
  input  logic        allow_tt_ver,
  input  logic        allow_tt_hor,
  input  logic        in_picture,
  input  logic        left_available,
  input  logic [9:0]  left_entry,         // {intra_mip_flag, CqtDepth, log2 height, log2 width}
  input  logic        above_available,
  input  logic [9:0]  above_entry,
  // split syntax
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
  // coding unit
  output logic        bdpcm_coded,
  output logic        mrl_coded,
  output logic        isp_coded,
  output logic [1:0]  mip_size_id,
  output logic [5:0]  mip_context,
  output logic [2:0]  cu_first,           // first coding-unit element, see below
  output logic [5:0]  cu_context,
  // first element of the node
  output logic [2:0]  entry,
  output logic [5:0]  entry_context,
  output logic        entry_vertical,
  output logic [2:0]  entry_mode
);

  // FIRST CODING-UNIT ELEMENT
  localparam logic [2:0] FIRST_BDPCM = 3'd0;
  localparam logic [2:0] FIRST_MIP_OR_CCLM = 3'd1;
  localparam logic [2:0] FIRST_REF_OR_CHROMA_MODE = 3'd2;
  localparam logic [2:0] FIRST_ISP = 3'd3;
  localparam logic [2:0] FIRST_MPM = 3'd4;

  // NODE ENTRY
  localparam logic [2:0] ENTRY_SPLIT_CU = 3'd0;
  localparam logic [2:0] ENTRY_SPLIT_QT = 3'd1;
  localparam logic [2:0] ENTRY_VERTICAL = 3'd2;
  localparam logic [2:0] ENTRY_BINARY = 3'd3;
  localparam logic [2:0] ENTRY_CU = 3'd4;
  localparam logic [2:0] ENTRY_IMPLIED = 3'd5;

  // SPLIT MODES
  localparam logic [2:0] MODE_QT = 3'd1;
  localparam logic [2:0] MODE_BT_VER = 3'd2;
  localparam logic [2:0] MODE_BT_HOR = 3'd3;
  localparam logic [2:0] MODE_TT_VER = 3'd4;
  localparam logic [2:0] MODE_TT_HOR = 3'd5;

  // CONTEXT BASES
  localparam logic [5:0] CTX_SPLIT_QT = 6'd9;
  localparam logic [5:0] CTX_VERTICAL = 6'd15;
  localparam logic [5:0] CTX_BINARY = 6'd20;
  localparam logic [5:0] CTX_MIP = 6'd24;
  localparam logic [5:0] CTX_REF_IDX = 6'd28;
  localparam logic [5:0] CTX_ISP_MODE = 6'd30;
  localparam logic [5:0] CTX_MPM_FLAG = 6'd32;
  localparam logic [5:0] CTX_BDPCM_LUMA = 6'd35;
  localparam logic [5:0] CTX_BDPCM_CHROMA = 6'd37;
  localparam logic [5:0] CTX_CCLM_FLAG = 6'd39;
  localparam logic [5:0] CTX_CHROMA_MODE = 6'd41;

  // NEIGHBOR FIELDS
  logic       left_mip;
  logic [2:0] left_cqt;
  logic [2:0] left_log2_height;
  logic       above_mip;
  logic [2:0] above_cqt;
  logic [2:0] above_log2_width;

  assign left_mip = left_entry[9];
  assign left_cqt = left_entry[8:6];
  assign left_log2_height = left_entry[5:3];
  assign above_mip = above_entry[9];
  assign above_cqt = above_entry[8:6];
  assign above_log2_width = above_entry[2:0];

  // SIGNALLED SPLIT FLAGS
  logic any_mtt;
  logic any_ver;
  logic any_hor;

  assign any_mtt = allow_bt_ver | allow_bt_hor | allow_tt_ver | allow_tt_hor;
  assign any_ver = allow_bt_ver | allow_tt_ver;
  assign any_hor = allow_bt_hor | allow_tt_hor;
  assign split_cu_coded = (any_mtt | allow_qt) & in_picture;
  assign split_qt_coded = any_mtt & allow_qt;
  assign vertical_coded = any_ver & any_hor;
  assign vertical_default = !any_hor;
  assign binary_coded_ver = allow_bt_ver & allow_tt_ver;
  assign binary_coded_hor = allow_bt_hor & allow_tt_hor;

  // SPLIT_CU_FLAG
  logic [2:0] allowed_count;
  logic [1:0] set_index;
  logic       split_left;
  logic       split_above;

  assign allowed_count = {2'b00, allow_bt_ver} + {2'b00, allow_bt_hor} + {2'b00, allow_tt_ver}
                         + {2'b00, allow_tt_hor} + {1'b0, allow_qt, 1'b0};
  assign set_index = (allowed_count >= 3'd5) ? 2'd2 : ((allowed_count >= 3'd3) ? 2'd1 : 2'd0);
  assign split_left = left_available && (left_log2_height < log2_height);
  assign split_above = above_available && (above_log2_width < log2_width);
  assign split_cu_context = {5'd0, split_left} + {5'd0, split_above} + {3'd0, set_index, 1'b0} + {4'd0, set_index};

  // SPLIT_QT_FLAG
  logic qt_left;
  logic qt_above;
  logic qt_deep;

  assign qt_left = left_available && (left_cqt > cqt_depth);
  assign qt_above = above_available && (above_cqt > cqt_depth);
  assign qt_deep = cqt_depth >= 3'd2;
  assign split_qt_context = CTX_SPLIT_QT + {5'd0, qt_left} + {5'd0, qt_above} + (qt_deep ? 6'd3 : 6'd0);

  // MTT_SPLIT_CU_VERTICAL_FLAG
  // dA and dL are powers of two, or 0 when the neighbor is larger, so they
  // compare as their log2 with -1 standing for 0.
  logic [1:0] count_ver;
  logic [1:0] count_hor;
  logic [3:0] above_ratio;
  logic [3:0] left_ratio;
  logic [2:0] vertical_increment;

  assign count_ver = {1'b0, allow_bt_ver} + {1'b0, allow_tt_ver};
  assign count_hor = {1'b0, allow_bt_hor} + {1'b0, allow_tt_hor};
  assign above_ratio = (log2_width >= above_log2_width) ? {1'b0, log2_width - above_log2_width} : 4'hF;
  assign left_ratio = (log2_height >= left_log2_height) ? {1'b0, log2_height - left_log2_height} : 4'hF;

  always_comb begin
    if (count_ver > count_hor) begin
      vertical_increment = 3'd4;
    end else if (count_ver < count_hor) begin
      vertical_increment = 3'd3;
    end else if (!left_available || !above_available || above_ratio == left_ratio) begin
      vertical_increment = 3'd0;
    end else if ($signed(above_ratio) < $signed(left_ratio)) begin
      vertical_increment = 3'd1;
    end else begin
      vertical_increment = 3'd2;
    end
  end

  assign vertical_context = CTX_VERTICAL + {3'd0, vertical_increment};

  // MTT_SPLIT_CU_BINARY_FLAG
  logic shallow;

  assign shallow = mtt_depth <= 4'd1;
  assign binary_context_ver = CTX_BINARY + 6'd2 + {5'd0, shallow};
  assign binary_context_hor = CTX_BINARY + {5'd0, shallow};

  // CODING-UNIT CONDITIONS
  logic [2:0] log2_ts;
  logic [2:0] log2_tb;
  logic       luma_bdpcm;
  logic       chroma_bdpcm;
  logic       mip_skewed;
  logic [3:0] log2_area;

  assign log2_ts = cfg.log2_max_ts;
  assign log2_tb = cfg.max_tb_64 ? 3'd6 : 3'd5;
  assign log2_area = {1'b0, log2_width} + {1'b0, log2_height};
  assign luma_bdpcm = (log2_width <= log2_ts) && (log2_height <= log2_ts);
  assign chroma_bdpcm = ({1'b0, log2_width} <= {1'b0, log2_ts} + 4'd1)
                        && ({1'b0, log2_height} <= {1'b0, log2_ts} + {3'd0, cfg.chroma_format != 2'd2});
  assign bdpcm_coded = cfg.bdpcm_enabled && (chroma ? chroma_bdpcm : luma_bdpcm);
  assign mrl_coded = cfg.mrl_enabled && !top_of_ctu;
  assign isp_coded = cfg.isp_enabled && (log2_width <= log2_tb) && (log2_height <= log2_tb) && (log2_area > 4'd4);
  assign mip_skewed = (log2_width > log2_height + 3'd1) || (log2_height > log2_width + 3'd1);
  assign mip_context = mip_skewed ? CTX_MIP + 6'd3
                                  : CTX_MIP + {5'd0, left_available & left_mip} + {5'd0, above_available & above_mip};

  always_comb begin
    if (log2_width == 3'd2 && log2_height == 3'd2) begin
      mip_size_id = 2'd0;
    end else if (log2_width == 3'd2 || log2_height == 3'd2 || (log2_width == 3'd3 && log2_height == 3'd3)) begin
      mip_size_id = 2'd1;
    end else begin
      mip_size_id = 2'd2;
    end
  end

  // FIRST CODING-UNIT ELEMENT
  always_comb begin
    if (bdpcm_coded) begin
      cu_first = FIRST_BDPCM;
      cu_context = chroma ? CTX_BDPCM_CHROMA : CTX_BDPCM_LUMA;
    end else if (chroma) begin
      if (cfg.cclm_enabled) begin
        cu_first = FIRST_MIP_OR_CCLM;
        cu_context = CTX_CCLM_FLAG;
      end else begin
        cu_first = FIRST_REF_OR_CHROMA_MODE;
        cu_context = CTX_CHROMA_MODE;
      end
    end else if (cfg.mip_enabled) begin
      cu_first = FIRST_MIP_OR_CCLM;
      cu_context = mip_context;
    end else if (mrl_coded) begin
      cu_first = FIRST_REF_OR_CHROMA_MODE;
      cu_context = CTX_REF_IDX;
    end else if (isp_coded) begin
      cu_first = FIRST_ISP;
      cu_context = CTX_ISP_MODE;
    end else begin
      cu_first = FIRST_MPM;
      cu_context = CTX_MPM_FLAG;
    end
  end

  // FIRST ELEMENT OF THE NODE
  // A node that crosses the picture's edge is split without a flag; its
  // remaining flags follow as in a signalled split.
  always_comb begin
    entry_vertical = vertical_default;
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
    end else if (allow_qt) begin
      entry = ENTRY_IMPLIED;
      entry_context = split_qt_context;
    end else if (vertical_coded) begin
      entry = ENTRY_VERTICAL;
      entry_context = vertical_context;
    end else if (vertical_default ? binary_coded_ver : binary_coded_hor) begin
      entry = ENTRY_BINARY;
      entry_context = vertical_default ? binary_context_ver : binary_context_hor;
    end else begin
      entry = ENTRY_IMPLIED;
      entry_context = split_qt_context;
      if (vertical_default) begin
        entry_mode = allow_bt_ver ? MODE_BT_VER : MODE_TT_VER;
      end else begin
        entry_mode = allow_bt_hor ? MODE_BT_HOR : MODE_TT_HOR;
      end
    end
  end

endmodule
