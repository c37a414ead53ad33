// Coding-unit syntax, intra mode derivation, residual hand-over and descriptor of one engine.
module ctd_cu_parser
  import ctd_pkg::*;
(
  input  logic         clk,
  input  logic         core_reset,
  input  config_t      cfg,
  // row
  input  logic [7:0]   picture,
  input  logic [7:0]   ctu_row,
  input  logic [5:0]   ctu_column,
  // current node
  input  logic         node_chroma,
  input  logic [4:0]   node_x,
  input  logic [4:0]   node_y,
  input  logic [2:0]   node_log2_width,
  input  logic [2:0]   node_log2_height,
  input  logic [2:0]   node_cqt_depth,
  input  logic [3:0]   node_mtt_depth,
  input  logic         node_mrl_coded,
  input  logic         node_isp_coded,
  input  logic [1:0]   node_mip_size_id,
  input  logic [5:0]   node_mip_context,
  // walker
  input  logic         cu_start,
  input  logic [2:0]   cu_first,
  input  logic         cu_chroma,
  input  logic         cu_finish,
  input  logic         cu_last_in_ctu,
  input  logic         cu_last_in_row,
  output logic         request_valid,      // request of the current element, while no bin is decided
  output logic [1:0]   request_kind,
  output logic [5:0]   request_ctx,
  output logic         done,               // the coding unit waits for the walker
  output logic [1:0]   next_valid,         // request after the bin decided in this cycle, by its value
  output logic [3:0]   next_kind,
  output logic [11:0]  next_ctx,
  output logic [1:0]   next_done,
  output logic         cu_written,
  input  logic         filter_start,       // at this edge the CTU filter request is raised
  output logic         filter_done,        // pulse: the filter response has been applied or refused
  // bins
  input  logic         bin_valid,
  input  logic         bin_value,
  input  logic         request_taken,
  // neighbor store, lookups for the MPM list
  output logic [4:0]   left_index,
  output logic [4:0]   above_index,
  input  logic [16:0]  left_luma,
  input  logic [16:0]  above_luma,
  // neighbor store, coding-unit write
  output logic         write_valid,
  output logic         write_chroma,
  output logic [4:0]   write_column,
  output logic [4:0]   write_row,
  output logic [4:0]   write_columns,
  output logic [4:0]   write_rows,
  output logic [16:0]  write_entry,
  // residual link
  output logic         res_req_valid,
  input  logic         res_req_ready,
  output logic [47:0]  res_req_cu,
  input  logic [31:0]  res_state_bitpos,
  input  logic         res_rsp_valid,
  input  logic [8:0]   res_rsp_range,
  input  logic [8:0]   res_rsp_offset,
  input  logic [31:0]  res_rsp_bitpos,
  input  logic [3:0]   res_rsp_tu,
  output logic         res_resume,
  output logic [8:0]   res_resume_range,
  output logic [8:0]   res_resume_offset,
  output logic [31:0]  res_resume_bitpos,
  output logic         residual_wait,      // from the request's transfer to the first request after the response
  output logic         backward_error,     // pulse: the response's bit position lies below the request's
  // descriptors
  output logic         push_valid,
  input  logic         push_ready,
  output logic [127:0] push_data,
  output logic         descriptor_wait,    // a finished coding unit waits for room in the FIFO
  output logic         descriptor_held
);

  // BIN KINDS
  localparam logic [1:0] KIND_REGULAR = 2'd1;
  localparam logic [1:0] KIND_BYPASS = 2'd2;

  // FIRST ELEMENT, as ctd_context_select gives it
  localparam logic [2:0] FIRST_BDPCM = 3'd0;
  localparam logic [2:0] FIRST_MIP_OR_CCLM = 3'd1;
  localparam logic [2:0] FIRST_REF_OR_CHROMA_MODE = 3'd2;
  localparam logic [2:0] FIRST_ISP = 3'd3;

  // CONTEXTS
  localparam logic [5:0] CTX_REF_IDX = 6'd28;
  localparam logic [5:0] CTX_ISP_MODE = 6'd30;
  localparam logic [5:0] CTX_ISP_SPLIT = 6'd31;
  localparam logic [5:0] CTX_MPM_FLAG = 6'd32;
  localparam logic [5:0] CTX_NOT_PLANAR = 6'd33;
  localparam logic [5:0] CTX_BDPCM_LUMA = 6'd35;
  localparam logic [5:0] CTX_BDPCM_CHROMA = 6'd37;
  localparam logic [5:0] CTX_CCLM_FLAG = 6'd39;
  localparam logic [5:0] CTX_CCLM_IDX = 6'd40;
  localparam logic [5:0] CTX_CHROMA_MODE = 6'd41;
  localparam logic [5:0] CTX_LFNST = 6'd42;
  localparam logic [5:0] CTX_MTS = 6'd44;

  typedef enum logic [4:0] {
    IDLE,
    BDPCM,
    BDPCM_DIR,
    MIP,
    MIP_TRANSPOSED,
    MIP_MODE,
    REF_IDX_0,
    REF_IDX_1,
    ISP_MODE,
    ISP_SPLIT,
    MPM_FLAG,
    NOT_PLANAR,
    MPM_IDX,
    MPM_REMAINDER,
    CCLM_FLAG,
    CCLM_IDX_0,
    CCLM_IDX_1,
    CHROMA_MODE_0,
    CHROMA_MODE_1,
    CHROMA_MODE_2,
    RESIDUAL,
    FILTER,
    RESUME,
    RETIRE,
    LFNST_0,
    LFNST_1,
    MTS,
    DONE
  } element_t;

  // STATE
  element_t   element;
  logic [2:0] count;              // bins of the element so far
  logic [5:0] accumulated;        // fixed-length part of a truncated binary value
  logic       bdpcm;
  logic       bdpcm_dir;
  logic       mip;
  logic       mip_transposed;
  logic [3:0] mip_mode;
  logic [1:0] ref_idx;
  logic       isp_mode;
  logic       isp_split;
  logic       mpm_flag;
  logic       not_planar;
  logic [2:0] mpm_idx;
  logic [5:0] remainder;
  logic       cclm;
  logic [1:0] cclm_idx;
  logic [2:0] chroma_mode;
  logic [3:0] response_tu;

  // TRUNCATED BINARY LENGTHS
  // cMax 15, 7 or 5 for MIP by sizeId, and 60 for the remainder
  logic [2:0] mip_bits;
  logic [4:0] mip_threshold;

  always_comb begin
    case (node_mip_size_id)
      2'd0: begin
        mip_bits = 3'd4;
        mip_threshold = 5'd16;
      end
      2'd1: begin
        mip_bits = 3'd3;
        mip_threshold = 5'd8;
      end
      default: begin
        mip_bits = 3'd2;
        mip_threshold = 5'd2;
      end
    endcase
  end

  localparam logic [2:0] REMAINDER_BITS = 3'd5;
  localparam logic [5:0] REMAINDER_THRESHOLD = 6'd3;

  // ELEMENT SEQUENCES
  element_t luma_after_bdpcm;
  element_t luma_after_mip;
  element_t luma_after_ref;
  element_t chroma_after_bdpcm;
  element_t after_lfnst;
  element_t first_element;

  assign luma_after_ref = node_isp_coded ? ISP_MODE : MPM_FLAG;
  assign luma_after_mip = node_mrl_coded ? REF_IDX_0 : luma_after_ref;
  assign luma_after_bdpcm = cfg.mip_enabled ? MIP : luma_after_mip;
  assign chroma_after_bdpcm = cfg.cclm_enabled ? CCLM_FLAG : CHROMA_MODE_0;

  // mts_idx follows a zero lfnst_idx in a luma coding unit
  assign after_lfnst = (response_tu[1] && !node_chroma) ? MTS : DONE;

  always_comb begin
    case (cu_first)
      FIRST_BDPCM: first_element = BDPCM;
      FIRST_MIP_OR_CCLM: first_element = cu_chroma ? CCLM_FLAG : MIP;
      FIRST_REF_OR_CHROMA_MODE: first_element = cu_chroma ? CHROMA_MODE_0 : REF_IDX_0;
      FIRST_ISP: first_element = ISP_MODE;
      default: first_element = MPM_FLAG;
    endcase
  end

  // REQUEST OF AN ELEMENT
  function automatic logic [8:0] request_of(
    input element_t   which,
    input logic [2:0] bin_count,
    input logic       chroma,
    input logic [5:0] mip_context,
    input logic       isp
  );
    case (which)
      BDPCM: return {1'b1, KIND_REGULAR, chroma ? CTX_BDPCM_CHROMA : CTX_BDPCM_LUMA};
      BDPCM_DIR: return {1'b1, KIND_REGULAR, chroma ? CTX_BDPCM_CHROMA + 6'd1 : CTX_BDPCM_LUMA + 6'd1};
      MIP: return {1'b1, KIND_REGULAR, mip_context};
      REF_IDX_0: return {1'b1, KIND_REGULAR, CTX_REF_IDX};
      REF_IDX_1: return {1'b1, KIND_REGULAR, CTX_REF_IDX + 6'd1};
      ISP_MODE: return {1'b1, KIND_REGULAR, CTX_ISP_MODE};
      ISP_SPLIT: return {1'b1, KIND_REGULAR, CTX_ISP_SPLIT};
      MPM_FLAG: return {1'b1, KIND_REGULAR, CTX_MPM_FLAG};
      NOT_PLANAR: return {1'b1, KIND_REGULAR, CTX_NOT_PLANAR + {5'd0, !isp}};
      CCLM_FLAG: return {1'b1, KIND_REGULAR, CTX_CCLM_FLAG};
      CCLM_IDX_0: return {1'b1, KIND_REGULAR, CTX_CCLM_IDX};
      CHROMA_MODE_0: return {1'b1, KIND_REGULAR, CTX_CHROMA_MODE};
      LFNST_0: return {1'b1, KIND_REGULAR, CTX_LFNST};
      LFNST_1: return {1'b1, KIND_REGULAR, CTX_LFNST + 6'd1};
      MTS: return {1'b1, KIND_REGULAR, CTX_MTS + {4'd0, bin_count[1:0]}};
      MIP_TRANSPOSED, MIP_MODE, MPM_IDX, MPM_REMAINDER, CCLM_IDX_1, CHROMA_MODE_1, CHROMA_MODE_2:
        return {1'b1, KIND_BYPASS, 6'd0};
      default: return {1'b0, KIND_REGULAR, 6'd0};
    endcase
  endfunction

  // SUCCESSOR FOR EACH VALUE OF THE BIN
  element_t   successor [2];
  logic [2:0] successor_count [2];
  logic [5:0] successor_accumulated [2];
  logic [5:0] truncated_value [2];    // value of a finished truncated binary code
  logic [5:0] fixed_value [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      successor[b] = element;
      successor_count[b] = count + 3'd1;
      fixed_value[b] = {accumulated[4:0], b[0]};
      successor_accumulated[b] = fixed_value[b];
      truncated_value[b] = fixed_value[b];
      case (element)
        BDPCM: begin
          if (b == 1) begin
            successor[b] = BDPCM_DIR;
          end else begin
            successor[b] = node_chroma ? chroma_after_bdpcm : luma_after_bdpcm;
          end
        end
        BDPCM_DIR: successor[b] = RESIDUAL;
        MIP: successor[b] = (b == 1) ? MIP_TRANSPOSED : luma_after_mip;
        MIP_TRANSPOSED: begin
          successor[b] = MIP_MODE;
          successor_count[b] = 3'd0;
          successor_accumulated[b] = 6'd0;
        end
        MIP_MODE: begin
          if (count == mip_bits) begin
            successor[b] = RESIDUAL;
            truncated_value[b] = fixed_value[b] - {1'b0, mip_threshold};
          end else if (successor_count[b] == mip_bits && {1'b0, fixed_value[b]} < {2'b00, mip_threshold}) begin
            successor[b] = RESIDUAL;
          end
        end
        REF_IDX_0: successor[b] = (b == 1) ? REF_IDX_1 : luma_after_ref;
        REF_IDX_1: begin
          successor[b] = MPM_IDX;
          successor_count[b] = 3'd0;
        end
        ISP_MODE: successor[b] = (b == 1) ? ISP_SPLIT : MPM_FLAG;
        ISP_SPLIT: successor[b] = MPM_FLAG;
        MPM_FLAG: begin
          successor[b] = (b == 1) ? NOT_PLANAR : MPM_REMAINDER;
          successor_count[b] = 3'd0;
          successor_accumulated[b] = 6'd0;
        end
        NOT_PLANAR: begin
          successor[b] = (b == 1) ? MPM_IDX : RESIDUAL;
          successor_count[b] = 3'd0;
        end
        MPM_IDX: begin
          if (b == 0 || count == 3'd3) begin
            successor[b] = RESIDUAL;
          end
        end
        MPM_REMAINDER: begin
          if (count == REMAINDER_BITS) begin
            successor[b] = RESIDUAL;
            truncated_value[b] = fixed_value[b] - REMAINDER_THRESHOLD;
          end else if (successor_count[b] == REMAINDER_BITS && fixed_value[b] < REMAINDER_THRESHOLD) begin
            successor[b] = RESIDUAL;
          end
        end
        CCLM_FLAG: successor[b] = (b == 1) ? CCLM_IDX_0 : CHROMA_MODE_0;
        CCLM_IDX_0: successor[b] = (b == 1) ? CCLM_IDX_1 : RESIDUAL;
        CCLM_IDX_1: successor[b] = RESIDUAL;
        CHROMA_MODE_0: successor[b] = (b == 1) ? CHROMA_MODE_1 : RESIDUAL;
        CHROMA_MODE_1: successor[b] = CHROMA_MODE_2;
        CHROMA_MODE_2: successor[b] = RESIDUAL;
        LFNST_0: begin
          successor[b] = (b == 1) ? LFNST_1 : after_lfnst;
          successor_count[b] = 3'd0;
        end
        LFNST_1: successor[b] = DONE;
        MTS: begin
          if (b == 0 || count == 3'd3) begin
            successor[b] = DONE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // REQUESTS
  logic [8:0] current_request;
  logic [8:0] successor_request [2];

  assign current_request = request_of(element, count, node_chroma, node_mip_context, isp_mode);
  assign request_valid = current_request[8];
  assign request_kind = current_request[7:6];
  assign request_ctx = current_request[5:0];
  assign done = element == DONE;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      successor_request[b] = request_of(successor[b], successor_count[b], node_chroma, node_mip_context, isp_mode);
      next_valid[b] = successor_request[b][8];
      next_kind[2*b +: 2] = successor_request[b][7:6];
      next_ctx[6*b +: 6] = successor_request[b][5:0];
      next_done[b] = (element == LFNST_0 && b == 0 && after_lfnst == DONE) || element == LFNST_1
                     || (element == MTS && (b == 0 || count == 3'd3));
    end
  end

  // ELEMENT AND VALUES
  logic       own_bin;
  logic       enter_residual;
  logic       response_taken;
  logic       retire;
  logic       hold_valid;
  logic       hold_complete;
  logic       resume_pending;

  assign own_bin = bin_valid && element != IDLE && element != DONE;
  assign enter_residual = own_bin && successor[bin_value] == RESIDUAL;
  assign retire = element == RETIRE && !hold_valid && !res_resume;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      element <= IDLE;
    end else if (cu_start) begin
      element <= first_element;
    end else if (filter_start) begin
      element <= FILTER;
    end else if (cu_finish) begin
      element <= IDLE;
    end else if (own_bin) begin
      element <= successor[bin_value];
    end else if (element == RESIDUAL && response_taken) begin
      element <= RESUME;
    end else if (element == FILTER && response_taken) begin
      element <= IDLE;
    end else if (element == RESUME) begin
      element <= RETIRE;
    end else if (retire) begin
      element <= response_tu[0] ? LFNST_0 : after_lfnst;
    end
  end

  // The coding unit's values go into the descriptor hold at the retire step,
  // which also returns them to their defaults for the next coding unit. A
  // truncated Rice value of 0 is the default, so only its later bins write.
  always_ff @(posedge clk) begin
    if (core_reset || retire) begin
      bdpcm <= 1'b0;
      bdpcm_dir <= 1'b0;
      mip <= 1'b0;
      mip_transposed <= 1'b0;
      mip_mode <= 4'd0;
      ref_idx <= 2'd0;
      isp_mode <= 1'b0;
      isp_split <= 1'b0;
      mpm_flag <= 1'b1;
      not_planar <= 1'b1;
      mpm_idx <= 3'd0;
      remainder <= 6'd0;
      cclm <= 1'b0;
      cclm_idx <= 2'd0;
      chroma_mode <= 3'd0;
    end else if (own_bin) begin
      case (element)
        BDPCM: bdpcm <= bin_value;
        BDPCM_DIR: bdpcm_dir <= bin_value;
        MIP: mip <= bin_value;
        MIP_TRANSPOSED: mip_transposed <= bin_value;
        MIP_MODE: mip_mode <= truncated_value[bin_value][3:0];
        REF_IDX_1: ref_idx <= {bin_value, !bin_value};
        ISP_MODE: isp_mode <= bin_value;
        ISP_SPLIT: isp_split <= bin_value;
        MPM_FLAG: mpm_flag <= bin_value;
        NOT_PLANAR: not_planar <= bin_value;
        MPM_IDX: mpm_idx <= count + {2'd0, bin_value};
        MPM_REMAINDER: remainder <= truncated_value[bin_value];
        CCLM_FLAG: cclm <= bin_value;
        CCLM_IDX_1: cclm_idx <= {bin_value, !bin_value};
        CHROMA_MODE_0: chroma_mode <= bin_value ? 3'd0 : 3'd4;
        CHROMA_MODE_1: chroma_mode <= {1'b0, bin_value, 1'b0};
        CHROMA_MODE_2: chroma_mode <= {1'b0, chroma_mode[1], bin_value};
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      count <= 3'd0;
    end else if (own_bin) begin
      count <= successor_count[bin_value];
      accumulated <= successor_accumulated[bin_value];
    end
  end

  // MPM LIST
  // The candidates are looked up as soon as the node is current and the list
  // and its sort thresholds follow in registers, well before the last bin.
  logic             left_available;
  logic [6:0]       candidate_a;
  logic [6:0]       candidate_b;
  logic [4:0][6:0]  list_next;
  logic [4:0][6:0]  list;
  logic [2:0]       rank [5];
  logic [6:0]       threshold [5];

  assign left_index = node_y + (5'd1 << (node_log2_height - 3'd2)) - 5'd1;
  assign above_index = node_x + (5'd1 << (node_log2_width - 3'd2)) - 5'd1;
  assign left_available = !(ctu_column == 6'd0 && node_x == 5'd0);

  always_ff @(posedge clk) begin
    candidate_a <= (left_available && !left_luma[16]) ? left_luma[15:9] : 7'd0;
    candidate_b <= (node_y != 5'd0 && !above_luma[16]) ? above_luma[15:9] : 7'd0;
  end

  ctd_mpm_list u_mpm_list (
    .candidate_a(candidate_a),
    .candidate_b(candidate_b),
    .list       (list_next)
  );

  // A non-MPM mode is the remainder plus one, plus one for each list entry
  // whose value less its rank in the sorted list is at most that sum.
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      rank[i] = 3'd0;
      for (int j = 0; j < 5; j++) begin
        if (list[j] < list[i]) begin
          rank[i] = rank[i] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    list <= list_next;
    for (int i = 0; i < 5; i++) begin
      threshold[i] <= list[i] - {4'd0, rank[i]};
    end
  end

  // INTRA MODE
  logic [6:0] start_mode;
  logic [2:0] passed;
  logic [6:0] remainder_mode;
  logic [6:0] derived_mode;
  logic [6:0] intra_mode;
  logic       mode_pending;
  logic       write_pending;

  assign start_mode = {1'b0, remainder} + 7'd1;

  always_comb begin
    passed = 3'd0;
    for (int i = 0; i < 5; i++) begin
      if (threshold[i] <= start_mode) begin
        passed = passed + 3'd1;
      end
    end
  end

  assign remainder_mode = start_mode + {4'd0, passed};

  always_comb begin
    if (node_chroma || mip) begin
      derived_mode = 7'd0;
    end else if (bdpcm) begin
      derived_mode = bdpcm_dir ? 7'd50 : 7'd18;
    end else if (!mpm_flag) begin
      derived_mode = remainder_mode;
    end else if (!not_planar) begin
      derived_mode = 7'd0;
    end else begin
      case (mpm_idx)
        3'd1: derived_mode = list[1];
        3'd2: derived_mode = list[2];
        3'd3: derived_mode = list[3];
        3'd4: derived_mode = list[4];
        default: derived_mode = list[0];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (mode_pending) begin
      intra_mode <= derived_mode;
    end
  end

  // NEIGHBOR WRITE
  always_ff @(posedge clk) begin
    if (core_reset) begin
      mode_pending <= 1'b0;
      write_pending <= 1'b0;
      cu_written <= 1'b0;
    end else begin
      mode_pending <= enter_residual;
      write_pending <= mode_pending;
      if (cu_start) begin
        cu_written <= 1'b0;
      end else if (write_pending) begin
        cu_written <= 1'b1;
      end
    end
  end

  assign write_valid = write_pending;
  assign write_chroma = node_chroma;
  assign write_column = node_x;
  assign write_row = node_y;
  assign write_columns = 5'd1 << (node_log2_width - 3'd2);
  assign write_rows = 5'd1 << (node_log2_height - 3'd2);
  assign write_entry = node_chroma ? {8'd0, node_cqt_depth, node_log2_height, node_log2_width}
                                   : {mip, intra_mode, node_cqt_depth, node_log2_height, node_log2_width};

  // RESIDUAL LINK
  // A CTU filter request carries the CTU's position and size in the fields
  // of a coding unit, and request_type tells the two kinds apart.
  logic        outstanding;
  logic        request_type;       // 1 for a CTU filter request
  logic        request_transfer;
  logic [8:0]  response_range;
  logic [8:0]  response_offset;
  logic [31:0] response_bitpos;
  logic [1:0]  isp_type;
  logic [10:0] x_in_picture;
  logic [10:0] y_in_picture;
  logic [47:0] unit_request;
  logic [47:0] filter_request;

  assign request_transfer = res_req_valid && res_req_ready;
  assign response_taken = res_rsp_valid && outstanding;
  assign isp_type = isp_mode ? {isp_split, !isp_split} : 2'd0;
  assign x_in_picture = {ctu_column, node_x};
  assign y_in_picture = {ctu_row[5:0], node_y};
  assign unit_request = {13'd0, bdpcm_dir, bdpcm, mip, isp_type, node_chroma ? TREE_CHROMA : TREE_LUMA,
                         node_log2_height, node_log2_width, y_in_picture, x_in_picture};
  assign filter_request = {12'd0, 1'b1, 7'd0, 3'd7, 3'd7, ctu_row[5:0], 5'd0, ctu_column, 5'd0};
  assign res_req_cu = request_type ? filter_request : unit_request;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      res_req_valid <= 1'b0;
      request_type <= 1'b0;
      outstanding <= 1'b0;
      residual_wait <= 1'b0;
      resume_pending <= 1'b0;
      res_resume <= 1'b0;
      backward_error <= 1'b0;
      filter_done <= 1'b0;
    end else begin
      if (enter_residual || filter_start) begin
        res_req_valid <= 1'b1;
      end else if (request_transfer) begin
        res_req_valid <= 1'b0;
      end
      if (filter_start) begin
        request_type <= 1'b1;
      end else if (enter_residual) begin
        request_type <= 1'b0;
      end
      if (request_transfer) begin
        outstanding <= 1'b1;
      end else if (res_rsp_valid) begin
        outstanding <= 1'b0;
      end
      if (request_transfer) begin
        residual_wait <= 1'b1;
      end else if (request_taken) begin
        residual_wait <= 1'b0;
      end
      resume_pending <= (element == RESIDUAL || element == FILTER) && response_taken;
      res_resume <= resume_pending && response_bitpos >= res_state_bitpos;
      backward_error <= resume_pending && response_bitpos < res_state_bitpos;
      filter_done <= resume_pending && request_type;
    end
  end

  always_ff @(posedge clk) begin
    if (response_taken) begin
      response_range <= res_rsp_range;
      response_offset <= res_rsp_offset;
      response_bitpos <= res_rsp_bitpos;
    end
    if (response_taken && element == RESIDUAL) begin
      response_tu <= res_rsp_tu;
    end
  end

  assign res_resume_range = response_range;
  assign res_resume_offset = response_offset;
  assign res_resume_bitpos = response_bitpos;

  // DESCRIPTOR
  // The coding unit is copied into the hold register once its response is in,
  // lfnst_idx and mts_idx are filled in as they are decoded (both are 0 in
  // the copy), and the walker's finish marks it complete with its position in
  // the CTU and the row.
  localparam int HELD_BITS = 95;

  logic [HELD_BITS-1:0] hold;
  logic [HELD_BITS-1:0] retired;
  logic                 post_bin;

  assign retired = {response_tu, 2'b00, ctu_column, ctu_row, picture, node_mtt_depth, node_cqt_depth,
                    3'd0, 2'd0, chroma_mode, cclm_idx, cclm, bdpcm_dir, bdpcm, intra_mode, ref_idx,
                    mip_mode, mip_transposed, mip, isp_type, node_chroma ? TREE_CHROMA : TREE_LUMA,
                    node_log2_height, node_log2_width, y_in_picture, x_in_picture};
  assign post_bin = bin_valid && (element == LFNST_1 || element == MTS);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      hold_valid <= 1'b0;
      hold_complete <= 1'b0;
    end else begin
      if (retire) begin
        hold_valid <= 1'b1;
      end else if (push_valid && push_ready) begin
        hold_valid <= 1'b0;
      end
      if (cu_finish) begin
        hold_complete <= 1'b1;
      end else if (push_valid && push_ready) begin
        hold_complete <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      hold <= retired;
    end else begin
      if (post_bin) begin
        if (element == LFNST_1) begin
          hold[56:55] <= {bin_value, !bin_value};
        end else if (element == MTS) begin
          hold[59:57] <= count + {2'd0, bin_value};
        end
      end
      if (cu_finish) begin
        hold[89] <= cu_last_in_ctu;
        hold[90] <= cu_last_in_row;
      end
    end
  end

  assign push_valid = hold_complete;
  assign push_data = {{(128 - HELD_BITS){1'b0}}, hold};
  assign descriptor_wait = element == RETIRE && hold_valid && !res_resume;
  assign descriptor_held = hold_valid;

endmodule
