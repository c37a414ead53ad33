// Neighbor compares and coding-unit conditions of one coding-tree node.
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
  input  logic        left_available,
  input  logic [9:0]  left_entry,         // {intra_mip_flag, CqtDepth, log2 height, log2 width}
  input  logic        above_available,
  input  logic [9:0]  above_entry,
  // split flags, without the split legality
  output logic [1:0]  split_neighbors,    // condL + condA of split_cu_flag
  output logic [2:0]  split_qt_increment,
  output logic [1:0]  vertical_neighbors, // ctxInc of mtt_split_cu_vertical_flag when V equals H
  output logic        shallow,            // mttDepth <= 1
  // coding unit
  output logic        mrl_coded,
  output logic        isp_coded,
  output logic [1:0]  mip_size_id,
  output logic [5:0]  mip_context,
  output logic [2:0]  cu_first,           // first coding-unit element, see below
  output logic [5:0]  cu_context
);

  // FIRST CODING-UNIT ELEMENT
  localparam logic [2:0] FIRST_BDPCM = 3'd0;
  localparam logic [2:0] FIRST_MIP_OR_CCLM = 3'd1;
  localparam logic [2:0] FIRST_REF_OR_CHROMA_MODE = 3'd2;
  localparam logic [2:0] FIRST_ISP = 3'd3;
  localparam logic [2:0] FIRST_MPM = 3'd4;

  // CONTEXT BASES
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

  // SPLIT_CU_FLAG AND SPLIT_QT_FLAG
  logic split_left;
  logic split_above;
  logic qt_left;
  logic qt_above;

  assign split_left = left_available && (left_log2_height < log2_height);
  assign split_above = above_available && (above_log2_width < log2_width);
  assign split_neighbors = {1'b0, split_left} + {1'b0, split_above};
  assign qt_left = left_available && (left_cqt > cqt_depth);
  assign qt_above = above_available && (above_cqt > cqt_depth);
  assign split_qt_increment = {2'd0, qt_left} + {2'd0, qt_above} + ((cqt_depth >= 3'd2) ? 3'd3 : 3'd0);

  // MTT_SPLIT_CU_VERTICAL_FLAG
  // dA and dL are powers of two, or 0 when the neighbor is larger, so they
  // compare as their log2 with -1 standing for 0.
  logic [3:0] above_ratio;
  logic [3:0] left_ratio;

  assign above_ratio = (log2_width >= above_log2_width) ? {1'b0, log2_width - above_log2_width} : 4'hF;
  assign left_ratio = (log2_height >= left_log2_height) ? {1'b0, log2_height - left_log2_height} : 4'hF;

  always_comb begin
    if (!left_available || !above_available || above_ratio == left_ratio) begin
      vertical_neighbors = 2'd0;
    end else if ($signed(above_ratio) < $signed(left_ratio)) begin
      vertical_neighbors = 2'd1;
    end else begin
      vertical_neighbors = 2'd2;
    end
  end

  assign shallow = mtt_depth <= 4'd1;

  // CODING-UNIT CONDITIONS
  logic [2:0] log2_ts;
  logic [2:0] log2_tb;
  logic [3:0] log2_area;
  logic       luma_bdpcm;
  logic       chroma_bdpcm;
  logic       bdpcm_coded;
  logic       mip_skewed;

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

endmodule
