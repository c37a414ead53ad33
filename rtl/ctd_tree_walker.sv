// Coding-tree walker: CTUs, split syntax, the node stack and the bin requests.
module ctd_tree_walker
  import ctd_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,
  input  config_t     cfg,
  // row control
  input  logic        row_go,             // pulse: contexts and decoder are set up, start CTU 0
  input  logic [7:0]  ctu_row,
  input  logic        slice_start,
  input  logic        next_continues,
  input  logic        ctu_filters,        // every CTU of the row starts with its filter syntax
  input  logic [5:0]  last_ctu,
  output logic        snapshot_wanted,    // CTU 0 has ended and the snapshot must be stored now
  input  logic        snapshot_done,      // pulse
  output logic        row_syntax_done,    // pulse: the row's last bin has been decoded
  output logic        end_error,          // pulse: a terminate bin contradicts the row's structure
  output logic        owns_ctu,
  output logic        waits_for_ctu,
  output logic [5:0]  ctu_column,
  // neighbor store
  input  logic        ctu_ready,
  output logic        ctu_begin,
  output logic        ctu_end,
  output logic [4:0]  left_index,
  output logic [4:0]  above_index,
  input  logic [16:0] left_luma,
  input  logic [8:0]  left_chroma,
  input  logic [16:0] above_luma,
  input  logic [8:0]  above_chroma,
  // arithmetic decoder
  output logic        bin_req_valid,
  output logic [1:0]  bin_req_kind,
  output logic [5:0]  bin_req_ctx,
  input  logic        bin_ready,
  input  logic        bin_valid,
  input  logic        bin_value,
  output logic        request_taken,
  // current node, for the coding-unit parser
  output logic        node_chroma,
  output logic [4:0]  node_x,
  output logic [4:0]  node_y,
  output logic [2:0]  node_log2_width,
  output logic [2:0]  node_log2_height,
  output logic [2:0]  node_cqt_depth,
  output logic [3:0]  node_mtt_depth,
  output logic        node_mrl_coded,
  output logic        node_isp_coded,
  output logic [1:0]  node_mip_size_id,
  output logic [5:0]  node_mip_context,
  // coding-unit parser
  output logic        cu_start,           // at this edge the parser takes the current node as a coding unit
  output logic [2:0]  cu_first,
  output logic        cu_chroma,          // tree of the coding unit that starts
  output logic        cu_finish,          // at this edge the parser's coding unit is complete
  output logic        cu_last_in_ctu,
  output logic        cu_last_in_row,
  input  logic        parser_request_valid,
  input  logic [1:0]  parser_request_kind,
  input  logic [5:0]  parser_request_ctx,
  input  logic        parser_done,
  input  logic [1:0]  parser_next_valid,  // indexed by the bin decided in this cycle
  input  logic [3:0]  parser_next_kind,
  input  logic [11:0] parser_next_ctx,
  input  logic [1:0]  parser_next_done,
  input  logic        cu_written,         // the parser's coding unit has written its neighbor entries
  output logic        filter_due,         // the CTU's filter request waits for the decoder
  output logic        filter_start,       // at this edge the parser raises the CTU filter request
  input  logic        filter_done         // pulse: the decoder has its state back after the filter syntax
);

  // BIN KINDS
  localparam logic [1:0] KIND_REGULAR = 2'd1;
  localparam logic [1:0] KIND_TERMINATE = 2'd3;

  // PHASES
  typedef enum logic [3:0] {
    PHASE_IDLE,
    PHASE_CTU_WAIT,
    PHASE_FILTER,
    PHASE_ENTER,
    PHASE_NODE,
    PHASE_CU,
    PHASE_SNAPSHOT,
    PHASE_END_SLICE,
    PHASE_END_SUBSET
  } phase_t;

  // SPLIT ELEMENTS
  typedef enum logic [2:0] {
    ELEMENT_SPLIT_CU,
    ELEMENT_SPLIT_QT,
    ELEMENT_VERTICAL,
    ELEMENT_BINARY,
    ELEMENT_IMPLIED
  } element_t;

  // NODE ENTRY, as ctd_split_flags gives it
  localparam logic [2:0] ENTRY_SPLIT_QT = 3'd1;
  localparam logic [2:0] ENTRY_CU = 3'd4;
  localparam logic [2:0] ENTRY_IMPLIED = 3'd5;

  // SPLIT MODES
  localparam logic [2:0] MODE_QT = 3'd1;
  localparam logic [2:0] MODE_BT_VER = 3'd2;
  localparam logic [2:0] MODE_BT_HOR = 3'd3;
  localparam logic [2:0] MODE_TT_VER = 3'd4;
  localparam logic [2:0] MODE_TT_HOR = 3'd5;

  // NEXT-NODE PIPELINE
  typedef enum logic [2:0] {
    NEXT_IDLE,
    NEXT_POP,
    NEXT_CHECK,
    NEXT_LOOKUP,
    NEXT_CONTEXT,
    NEXT_READY
  } next_state_t;

  localparam int STACK_DEPTH = 8;

  // One pending split: the parent node and the children still to visit
  typedef struct packed {
    logic [4:0] x;
    logic [4:0] y;
    logic [2:0] log2_width;
    logic [2:0] log2_height;
    logic [2:0] mode;
    logic [1:0] next;
    logic [2:0] cqt_depth;
    logic [3:0] mtt_depth;
    logic [4:0] mtt_budget;
  } pending_t;

  // A node with its registered legality and neighbors
  typedef struct packed {
    logic [4:0] x;
    logic [4:0] y;
    logic [2:0] log2_width;
    logic [2:0] log2_height;
    logic [2:0] cqt_depth;
    logic [3:0] mtt_depth;
    logic [4:0] mtt_budget;       // MaxMttDepth + depthOffset - mttDepth
    logic       forbid_bt_ver;
    logic       forbid_bt_hor;
    logic [4:0] allow;            // {tt_hor, tt_ver, bt_hor, bt_ver, qt}
    logic       crosses_right;
    logic       crosses_bottom;
    logic       in_picture;
    logic       left_available;
    logic [9:0] left_entry;
    logic       above_available;
    logic [9:0] above_entry;
  } node_t;

  // First child of one split mode: its legality and the parts of its
  // contexts that do not depend on legality
  typedef struct packed {
    logic [2:0] log2_width;
    logic [2:0] log2_height;
    logic [2:0] cqt_depth;
    logic [3:0] mtt_depth;
    logic [4:0] mtt_budget;
    logic [4:0] allow;
    logic       crosses_right;
    logic       crosses_bottom;
    logic       in_picture;
    logic [1:0] split_neighbors;
    logic [2:0] split_qt_increment;
    logic [1:0] vertical_neighbors;
    logic       shallow;
    logic [2:0] cu_first;
    logic [5:0] cu_context;
  } child_t;

  // First request of a node
  typedef struct packed {
    logic [2:0] entry;
    logic [5:0] ctx;
    logic [2:0] mode;
  } entry_t;

  // Syntax of the current node, registered a cycle after it became current
  typedef struct packed {
    logic       split_qt_coded;
    logic       vertical_coded;
    logic       vertical_default;
    logic       binary_coded_ver;
    logic       binary_coded_hor;
    logic [5:0] split_qt_context;
    logic [5:0] vertical_context;
    logic [5:0] binary_context_ver;
    logic [5:0] binary_context_hor;
    logic [2:0] cu_first;
    logic [5:0] cu_context;
    logic       mrl_coded;
    logic       isp_coded;
    logic [1:0] mip_size_id;
    logic [5:0] mip_context;
  } syntax_t;

  // STATE
  phase_t      phase;
  element_t    element;
  logic        split_vertical;    // direction of a pending binary flag
  logic [2:0]  implied_mode;
  logic        inflight;          // a taken request waits for its bin
  logic        pending_valid;     // a request that the decoder has not taken yet
  logic [1:0]  pending_kind;
  logic [5:0]  pending_context;
  node_t       current;
  syntax_t     syntax;
  logic        tree_chroma;
  child_t      children [5];      // QT, BT_VER, BT_HOR, TT_VER, TT_HOR
  entry_t      child_entries [5];
  logic        children_valid;
  pending_t    stack [STACK_DEPTH];
  logic [3:0]  stack_count;
  logic [5:0]  room_right;
  logic [5:0]  room_below;
  logic        ctu_begin_pulse;

  // Next node
  next_state_t next_state;
  node_t       next_node;
  logic        next_chroma;
  logic [1:0]  next_quad;
  logic        next_ctu_end;
  logic [2:0]  next_entry;
  logic [5:0]  next_entry_context;
  logic [2:0]  next_entry_mode;
  logic [2:0]  next_cu_first;

  // PICTURE ROOM OF THE CTU
  // The CTU column never passes the row's last one, but a header may name a
  // CTU row below the picture, which then has no room.
  logic [12:0] columns_left;
  logic [12:0] rows_left;

  assign columns_left = {1'b0, cfg.pic_width[13:2]} - {2'd0, ctu_column, 5'd0};
  assign rows_left = {1'b0, cfg.pic_height[13:2]} - {ctu_row, 5'd0};

  always_ff @(posedge clk) begin
    room_right <= (columns_left > 13'd32) ? 6'd32 : columns_left[5:0];
    room_below <= rows_left[12] ? 6'd0 : ((rows_left > 13'd32) ? 6'd32 : rows_left[5:0]);
  end

  // CONFIGURATION OF THE TREES
  tree_limits_t current_limits;
  tree_limits_t next_limits;
  (* keep *) logic narrow_rules;
  logic         chroma_422;

  assign current_limits = tree_chroma ? cfg.chroma : cfg.luma;
  assign next_limits = next_chroma ? cfg.chroma : cfg.luma;
  assign chroma_422 = cfg.chroma_format == 2'd2;

  // The narrow-chroma rules are enabled from a register of their own, so that
  // a metal change of its input alone can extend them to another chroma
  // format. The configuration changes only while the engines are idle.
  always_ff @(posedge clk) begin
    narrow_rules <= cfg.chroma_format == 2'd1;
  end

  // CURRENT NODE
  syntax_t    syntax_next;

  logic [1:0] current_split_neighbors;
  logic [2:0] current_split_qt_increment;
  logic [1:0] current_vertical_neighbors;
  logic       current_shallow;

  ctd_context_select u_current_context (
    .cfg               (cfg),
    .chroma            (tree_chroma),
    .log2_width        (current.log2_width),
    .log2_height       (current.log2_height),
    .cqt_depth         (current.cqt_depth),
    .mtt_depth         (current.mtt_depth),
    .top_of_ctu        (current.y == 5'd0),
    .left_available    (current.left_available),
    .left_entry        (current.left_entry),
    .above_available   (current.above_available),
    .above_entry       (current.above_entry),
    .split_neighbors   (current_split_neighbors),
    .split_qt_increment(current_split_qt_increment),
    .vertical_neighbors(current_vertical_neighbors),
    .shallow           (current_shallow),
    .mrl_coded         (syntax_next.mrl_coded),
    .isp_coded         (syntax_next.isp_coded),
    .mip_size_id       (syntax_next.mip_size_id),
    .mip_context       (syntax_next.mip_context),
    .cu_first          (syntax_next.cu_first),
    .cu_context        (syntax_next.cu_context)
  );

  ctd_split_flags u_current_flags (
    .allow_qt          (current.allow[0]),
    .allow_bt_ver      (current.allow[1]),
    .allow_bt_hor      (current.allow[2]),
    .allow_tt_ver      (current.allow[3]),
    .allow_tt_hor      (current.allow[4]),
    .in_picture        (current.in_picture),
    .split_neighbors   (current_split_neighbors),
    .split_qt_increment(current_split_qt_increment),
    .vertical_neighbors(current_vertical_neighbors),
    .shallow           (current_shallow),
    .cu_context        (syntax_next.cu_context),
    .split_cu_coded    (),
    .split_qt_coded    (syntax_next.split_qt_coded),
    .vertical_coded    (syntax_next.vertical_coded),
    .vertical_default  (syntax_next.vertical_default),
    .binary_coded_ver  (syntax_next.binary_coded_ver),
    .binary_coded_hor  (syntax_next.binary_coded_hor),
    .split_cu_context  (),
    .split_qt_context  (syntax_next.split_qt_context),
    .vertical_context  (syntax_next.vertical_context),
    .binary_context_ver(syntax_next.binary_context_ver),
    .binary_context_hor(syntax_next.binary_context_hor),
    .entry             (),
    .entry_context     (),
    .entry_mode        ()
  );

  always_ff @(posedge clk) begin
    syntax <= syntax_next;
  end

  assign node_chroma = tree_chroma;
  assign node_x = current.x;
  assign node_y = current.y;
  assign node_log2_width = current.log2_width;
  assign node_log2_height = current.log2_height;
  assign node_cqt_depth = current.cqt_depth;
  assign node_mtt_depth = current.mtt_depth;
  assign node_mrl_coded = syntax.mrl_coded;
  assign node_isp_coded = syntax.isp_coded;
  assign node_mip_size_id = syntax.mip_size_id;
  assign node_mip_context = syntax.mip_context;

  // FIRST CHILDREN
  // The first child of every split mode sits at the parent's position, so its
  // neighbors are the parent's. Its legality and the parts of its contexts
  // that need no legality are registered in the cycle after the parent became
  // current, ready for the parent's first decided bin. The legality logic thus
  // ends at registers and stays off the bin's final select.
  logic [2:0] child_log2_width [5];
  logic [2:0] child_log2_height [5];
  logic [2:0] child_cqt_depth [5];
  logic [3:0] child_mtt_depth [5];
  logic [4:0] child_mtt_budget [5];

  // A binary split of a node that crosses the picture's edge in its
  // direction raises depthOffset, which leaves the child's budget unchanged.
  always_comb begin
    for (int m = 0; m < 5; m++) begin
      child_log2_width[m] = current.log2_width;
      child_log2_height[m] = current.log2_height;
      child_cqt_depth[m] = current.cqt_depth;
      child_mtt_depth[m] = current.mtt_depth + 4'd1;
      child_mtt_budget[m] = current.mtt_budget - 5'd1;
    end
    child_log2_width[0] = current.log2_width - 3'd1;
    child_log2_height[0] = current.log2_height - 3'd1;
    child_cqt_depth[0] = current.cqt_depth + 3'd1;
    child_mtt_depth[0] = 4'd0;
    child_mtt_budget[0] = {1'b0, current_limits.max_mtt_depth};
    child_log2_width[1] = current.log2_width - 3'd1;
    child_mtt_budget[1] = current.crosses_right ? current.mtt_budget : current.mtt_budget - 5'd1;
    child_log2_height[2] = current.log2_height - 3'd1;
    child_mtt_budget[2] = current.crosses_bottom ? current.mtt_budget : current.mtt_budget - 5'd1;
    child_log2_width[3] = current.log2_width - 3'd2;
    child_log2_height[4] = current.log2_height - 3'd2;
  end

  for (genvar m = 0; m < 5; m++) begin : gen_child
    logic       allow_qt;
    logic       allow_bt_ver;
    logic       allow_bt_hor;
    logic       allow_tt_ver;
    logic       allow_tt_hor;
    logic       crosses_right;
    logic       crosses_bottom;
    logic       in_picture;
    child_t     child;

    ctd_split_legality u_legality (
      .limits        (current_limits),
      .chroma        (tree_chroma),
      .narrow_rules  (narrow_rules),
      .chroma_422    (chroma_422),
      .max_tb_64     (cfg.max_tb_64),
      .x             (current.x),
      .y             (current.y),
      .log2_width    (child_log2_width[m]),
      .log2_height   (child_log2_height[m]),
      .mtt_depth     (child_mtt_depth[m]),
      .mtt_budget    (child_mtt_budget[m]),
      .forbid_bt_ver (1'b0),
      .forbid_bt_hor (1'b0),
      .room_right    (room_right),
      .room_below    (room_below),
      .allow_qt      (allow_qt),
      .allow_bt_ver  (allow_bt_ver),
      .allow_bt_hor  (allow_bt_hor),
      .allow_tt_ver  (allow_tt_ver),
      .allow_tt_hor  (allow_tt_hor),
      .crosses_right (crosses_right),
      .crosses_bottom(crosses_bottom),
      .in_picture    (in_picture)
    );

    assign child.log2_width = child_log2_width[m];
    assign child.log2_height = child_log2_height[m];
    assign child.cqt_depth = child_cqt_depth[m];
    assign child.mtt_depth = child_mtt_depth[m];
    assign child.mtt_budget = child_mtt_budget[m];
    assign child.allow = {allow_tt_hor, allow_tt_ver, allow_bt_hor, allow_bt_ver, allow_qt};
    assign child.crosses_right = crosses_right;
    assign child.crosses_bottom = crosses_bottom;
    assign child.in_picture = in_picture;

    ctd_context_select u_context (
      .cfg               (cfg),
      .chroma            (tree_chroma),
      .log2_width        (child_log2_width[m]),
      .log2_height       (child_log2_height[m]),
      .cqt_depth         (child_cqt_depth[m]),
      .mtt_depth         (child_mtt_depth[m]),
      .top_of_ctu        (current.y == 5'd0),
      .left_available    (current.left_available),
      .left_entry        (current.left_entry),
      .above_available   (current.above_available),
      .above_entry       (current.above_entry),
      .split_neighbors   (child.split_neighbors),
      .split_qt_increment(child.split_qt_increment),
      .vertical_neighbors(child.vertical_neighbors),
      .shallow           (child.shallow),
        .mrl_coded         (),
      .isp_coded         (),
      .mip_size_id       (),
      .mip_context       (),
      .cu_first          (child.cu_first),
      .cu_context        (child.cu_context)
    );

    always_ff @(posedge clk) begin
      children[m] <= child;
    end

    // The first request from the registered legality, on the bin's path
    ctd_split_flags u_flags (
      .allow_qt          (children[m].allow[0]),
      .allow_bt_ver      (children[m].allow[1]),
      .allow_bt_hor      (children[m].allow[2]),
      .allow_tt_ver      (children[m].allow[3]),
      .allow_tt_hor      (children[m].allow[4]),
      .in_picture        (children[m].in_picture),
      .split_neighbors   (children[m].split_neighbors),
      .split_qt_increment(children[m].split_qt_increment),
      .vertical_neighbors(children[m].vertical_neighbors),
      .shallow           (children[m].shallow),
      .cu_context        (children[m].cu_context),
      .split_cu_coded    (),
      .split_qt_coded    (),
      .vertical_coded    (),
      .vertical_default  (),
      .binary_coded_ver  (),
      .binary_coded_hor  (),
      .split_cu_context  (),
      .split_qt_context  (),
      .vertical_context  (),
      .binary_context_ver(),
      .binary_context_hor(),
      .entry             (child_entries[m].entry),
      .entry_context     (child_entries[m].ctx),
      .entry_mode        (child_entries[m].mode)
    );
  end

  // SPLIT DECISIONS FOR EACH VALUE OF THE BIN
  // For both values of the bin in flight, the walker works out whether the
  // node becomes a coding unit, asks for another split flag, or enters a
  // child, from registered state only.
  localparam logic [1:0] GO_ELEMENT = 2'd0;
  localparam logic [1:0] GO_CU = 2'd1;
  localparam logic [1:0] GO_CHILD = 2'd2;

  logic [1:0] split_action [2];
  element_t   split_element [2];
  logic [5:0] split_context [2];
  logic       split_next_vertical [2];
  logic [2:0] split_mode [2];
  logic       after_qt [2];             // no quad split: the multi-type flags follow
  logic       after_vertical [2];
  logic       after_binary_coded [2];

  function automatic logic [2:0] mtt_mode(input logic vertical, input logic binary);
    if (vertical) begin
      return binary ? MODE_BT_VER : MODE_TT_VER;
    end
    return binary ? MODE_BT_HOR : MODE_TT_HOR;
  endfunction

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      split_action[b] = GO_ELEMENT;
      split_element[b] = ELEMENT_SPLIT_QT;
      split_context[b] = syntax.split_qt_context;
      split_next_vertical[b] = split_vertical;
      split_mode[b] = MODE_QT;
      after_qt[b] = 1'b0;
      after_vertical[b] = syntax.vertical_default;
      case (element)
        ELEMENT_SPLIT_CU: begin
          if (b == 0) begin
            split_action[b] = GO_CU;
          end else if (syntax.split_qt_coded) begin
            split_action[b] = GO_ELEMENT;
          end else if (current.allow[0]) begin
            split_action[b] = GO_CHILD;
          end else begin
            after_qt[b] = 1'b1;
          end
        end
        ELEMENT_SPLIT_QT: begin
          if (b == 1) begin
            split_action[b] = GO_CHILD;
          end else begin
            after_qt[b] = 1'b1;
          end
        end
        ELEMENT_VERTICAL: begin
          after_vertical[b] = b[0];
          after_qt[b] = 1'b1;
        end
        default: begin
          split_action[b] = GO_CHILD;
          split_mode[b] = mtt_mode(split_vertical, b[0]);
        end
      endcase

      after_binary_coded[b] = after_vertical[b] ? syntax.binary_coded_ver : syntax.binary_coded_hor;
      if (after_qt[b]) begin
        split_next_vertical[b] = after_vertical[b];
        if (syntax.vertical_coded && element != ELEMENT_VERTICAL) begin
          split_action[b] = GO_ELEMENT;
          split_element[b] = ELEMENT_VERTICAL;
          split_context[b] = syntax.vertical_context;
        end else if (after_binary_coded[b]) begin
          split_action[b] = GO_ELEMENT;
          split_element[b] = ELEMENT_BINARY;
          split_context[b] = after_vertical[b] ? syntax.binary_context_ver : syntax.binary_context_hor;
        end else begin
          split_action[b] = GO_CHILD;
          split_mode[b] = mtt_mode(after_vertical[b], after_vertical[b] ? current.allow[1] : current.allow[2]);
        end
      end
    end
  end

  // CHILDREN THAT THE BIN OR AN IMPLIED SPLIT MAY ENTER
  child_t candidate_child [2];
  entry_t candidate_entry [2];
  child_t implied_child;
  entry_t implied_entry;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      case (split_mode[b])
        MODE_BT_VER: begin
          candidate_child[b] = children[1];
          candidate_entry[b] = child_entries[1];
        end
        MODE_BT_HOR: begin
          candidate_child[b] = children[2];
          candidate_entry[b] = child_entries[2];
        end
        MODE_TT_VER: begin
          candidate_child[b] = children[3];
          candidate_entry[b] = child_entries[3];
        end
        MODE_TT_HOR: begin
          candidate_child[b] = children[4];
          candidate_entry[b] = child_entries[4];
        end
        default: begin
          candidate_child[b] = children[0];
          candidate_entry[b] = child_entries[0];
        end
      endcase
    end
    // An implied split is a quad or a binary split
    case (implied_mode)
      MODE_BT_VER: begin
        implied_child = children[1];
        implied_entry = child_entries[1];
      end
      MODE_BT_HOR: begin
        implied_child = children[2];
        implied_entry = child_entries[2];
      end
      default: begin
        implied_child = children[0];
        implied_entry = child_entries[0];
      end
    endcase
  end

  // REQUEST FOR EACH VALUE OF THE BIN IN FLIGHT
  logic       next_available;       // the next node's first request can be made now
  logic       next_entry_valid;
  logic       candidate_valid [2];
  logic [1:0] candidate_kind [2];
  logic [5:0] candidate_context [2];

  assign next_available = next_state == NEXT_READY && !next_ctu_end;
  assign next_entry_valid = next_entry != ENTRY_IMPLIED;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      candidate_valid[b] = 1'b0;
      candidate_kind[b] = KIND_REGULAR;
      candidate_context[b] = split_context[b];
      if (phase == PHASE_NODE) begin
        case (split_action[b])
          GO_CU: begin
            candidate_valid[b] = 1'b1;
            candidate_context[b] = syntax.cu_context;
          end
          GO_CHILD: begin
            candidate_valid[b] = candidate_entry[b].entry != ENTRY_IMPLIED;
            candidate_context[b] = candidate_entry[b].ctx;
          end
          default: begin
            candidate_valid[b] = 1'b1;
          end
        endcase
      end else if (phase == PHASE_CU) begin
        if (parser_next_done[b]) begin
          candidate_valid[b] = next_available && next_entry_valid;
          candidate_context[b] = next_entry_context;
        end else begin
          candidate_valid[b] = parser_next_valid[b];
          candidate_kind[b] = parser_next_kind[2*b +: 2];
          candidate_context[b] = parser_next_ctx[6*b +: 6];
        end
      end
    end
  end

  // REQUEST WITHOUT A BIN
  // While no bin is decided, a request that the decoder did not take waits in
  // the pending register; otherwise the state asks for the first bin after a
  // wait, from registered values.
  logic       state_valid;
  logic [1:0] state_kind;
  logic [5:0] state_context;

  always_comb begin
    state_valid = 1'b0;
    state_kind = KIND_REGULAR;
    state_context = next_entry_context;
    case (phase)
      PHASE_NODE: begin
        state_valid = element == ELEMENT_IMPLIED && children_valid && implied_entry.entry != ENTRY_IMPLIED;
        state_context = implied_entry.ctx;
      end
      PHASE_CU: begin
        if (parser_done) begin
          state_valid = next_available && next_entry_valid;
        end else begin
          state_valid = parser_request_valid;
          state_kind = parser_request_kind;
          state_context = parser_request_ctx;
        end
      end
      PHASE_ENTER: begin
        state_valid = next_available && next_entry_valid;
      end
      PHASE_END_SLICE, PHASE_END_SUBSET: begin
        state_valid = 1'b1;
        state_kind = KIND_TERMINATE;
      end
      default: begin
      end
    endcase
  end

  // FINAL SELECT
  // The bin leaves a register in the decoder, so it only picks one of two
  // requests prepared from registered state.
  always_comb begin
    if (bin_valid) begin
      bin_req_valid = candidate_valid[bin_value];
      bin_req_kind = candidate_kind[bin_value];
      bin_req_ctx = candidate_context[bin_value];
    end else if (pending_valid) begin
      bin_req_valid = 1'b1;
      bin_req_kind = pending_kind;
      bin_req_ctx = pending_context;
    end else begin
      bin_req_valid = state_valid && !inflight;
      bin_req_kind = state_kind;
      bin_req_ctx = state_context;
    end
  end

  assign request_taken = bin_req_valid && bin_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      inflight <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      if (request_taken) begin
        inflight <= 1'b1;
      end else if (bin_valid) begin
        inflight <= 1'b0;
      end
      pending_valid <= bin_req_valid && !bin_ready;
    end
  end

  always_ff @(posedge clk) begin
    pending_kind <= bin_req_kind;
    pending_context <= bin_req_ctx;
  end

  // TRANSITIONS
  logic       node_bin;             // a split flag is decided in this cycle
  logic       implied_step;         // a node without flags enters its child
  logic       enter_child;
  logic [2:0] enter_mode;
  child_t     entered_child;
  entry_t     entered_entry;
  logic       become_cu;
  logic       finish_cu;            // the parser's coding unit ends and the next node is taken
  logic       take_next;

  assign node_bin = bin_valid && phase == PHASE_NODE;
  assign implied_step = phase == PHASE_NODE && element == ELEMENT_IMPLIED && children_valid;
  assign enter_child = implied_step || (node_bin && split_action[bin_value] == GO_CHILD);
  assign enter_mode = implied_step ? implied_mode : split_mode[bin_value];
  assign entered_child = implied_step ? implied_child : candidate_child[bin_value];
  assign entered_entry = implied_step ? implied_entry : candidate_entry[bin_value];
  assign become_cu = node_bin && split_action[bin_value] == GO_CU;

  always_comb begin
    finish_cu = 1'b0;
    if (phase == PHASE_CU && next_state == NEXT_READY) begin
      if (bin_valid) begin
        finish_cu = parser_next_done[bin_value];
      end else begin
        finish_cu = parser_done;
      end
    end
  end

  assign take_next = finish_cu || (phase == PHASE_ENTER && next_state == NEXT_READY);
  assign cu_finish = finish_cu;
  assign cu_last_in_ctu = next_ctu_end;
  assign cu_last_in_row = next_ctu_end && ctu_column == last_ctu;

  assign cu_chroma = take_next ? next_chroma : tree_chroma;

  always_comb begin
    cu_start = 1'b0;
    cu_first = syntax.cu_first;
    if (become_cu) begin
      cu_start = 1'b1;
    end else if (enter_child && entered_entry.entry == ENTRY_CU) begin
      cu_start = 1'b1;
      cu_first = entered_child.cu_first;
    end else if (take_next && !next_ctu_end && next_entry == ENTRY_CU) begin
      cu_start = 1'b1;
      cu_first = next_cu_first;
    end
  end

  // ELEMENT AFTER ENTERING A NODE
  function automatic element_t entry_element(input logic [2:0] entry);
    case (entry)
      ENTRY_SPLIT_QT: return ELEMENT_SPLIT_QT;
      ENTRY_IMPLIED: return ELEMENT_IMPLIED;
      default: return ELEMENT_SPLIT_CU;
    endcase
  endfunction

  // STACK
  // The entry above the top is written with the push record for the bin's
  // value on every split decision, and the count only moves on a push, so
  // the bin drives data and not the write enable.
  pending_t push_record;
  pending_t top;
  logic     stack_empty;
  logic     last_child;

  assign push_record.x = current.x;
  assign push_record.y = current.y;
  assign push_record.log2_width = current.log2_width;
  assign push_record.log2_height = current.log2_height;
  assign push_record.mode = enter_mode;
  assign push_record.next = 2'd1;
  assign push_record.cqt_depth = entered_child.cqt_depth;
  assign push_record.mtt_depth = entered_child.mtt_depth;
  assign push_record.mtt_budget = entered_child.mtt_budget;

  assign stack_empty = stack_count == 4'd0;
  assign top = stack[stack_count[2:0] - 3'd1];

  // Next sibling of the top entry
  logic [4:0] sibling_x;
  logic [4:0] sibling_y;
  logic [2:0] sibling_log2_width;
  logic [2:0] sibling_log2_height;
  logic       sibling_forbid_ver;
  logic       sibling_forbid_hor;
  logic [4:0] top_half_width;
  logic [4:0] top_half_height;
  logic [4:0] top_quarter_width;
  logic [4:0] top_quarter_height;

  assign top_half_width = 5'd1 << (top.log2_width - 3'd3);
  assign top_half_height = 5'd1 << (top.log2_height - 3'd3);
  assign top_quarter_width = top_half_width >> 1;
  assign top_quarter_height = top_half_height >> 1;

  always_comb begin
    sibling_x = top.x;
    sibling_y = top.y;
    sibling_log2_width = top.log2_width;
    sibling_log2_height = top.log2_height;
    sibling_forbid_ver = 1'b0;
    sibling_forbid_hor = 1'b0;
    last_child = 1'b0;
    case (top.mode)
      MODE_QT: begin
        sibling_log2_width = top.log2_width - 3'd1;
        sibling_log2_height = top.log2_height - 3'd1;
        sibling_x = top.x + (top.next[0] ? top_half_width : 5'd0);
        sibling_y = top.y + (top.next[1] ? top_half_height : 5'd0);
        last_child = top.next == 2'd3;
      end
      MODE_BT_VER: begin
        sibling_log2_width = top.log2_width - 3'd1;
        sibling_x = top.x + top_half_width;
        last_child = 1'b1;
      end
      MODE_BT_HOR: begin
        sibling_log2_height = top.log2_height - 3'd1;
        sibling_y = top.y + top_half_height;
        last_child = 1'b1;
      end
      MODE_TT_VER: begin
        if (top.next == 2'd1) begin
          sibling_log2_width = top.log2_width - 3'd1;
          sibling_x = top.x + top_quarter_width;
          sibling_forbid_ver = 1'b1;
        end else begin
          sibling_log2_width = top.log2_width - 3'd2;
          sibling_x = top.x + top_half_width + top_quarter_width;
          last_child = 1'b1;
        end
      end
      default: begin
        if (top.next == 2'd1) begin
          sibling_log2_height = top.log2_height - 3'd1;
          sibling_y = top.y + top_quarter_height;
          sibling_forbid_hor = 1'b1;
        end else begin
          sibling_log2_height = top.log2_height - 3'd2;
          sibling_y = top.y + top_half_height + top_quarter_height;
          last_child = 1'b1;
        end
      end
    endcase
  end

  // Next 64x64 node of the CTU
  logic [1:0] following_quad;
  logic       following_in_picture;
  logic       quad_last;

  assign following_quad = next_quad + 2'd1;
  assign quad_last = next_quad == 2'd3;
  assign following_in_picture = ({1'b0, following_quad[0], 4'd0} < room_right)
                                && ({1'b0, following_quad[1], 4'd0} < room_below);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stack_count <= 4'd0;
    end else if (phase == PHASE_IDLE) begin
      stack_count <= 4'd0;
    end else if (enter_child) begin
      stack_count <= stack_count + 4'd1;
    end else if (next_state == NEXT_POP && !stack_empty && last_child) begin
      stack_count <= stack_count - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (node_bin || implied_step) begin
      stack[stack_count[2:0]] <= push_record;
    end else if (next_state == NEXT_POP && !stack_empty && !last_child) begin
      stack[stack_count[2:0] - 3'd1].next <= top.next + 2'd1;
    end
  end

  // NEXT NODE
  // Once a coding unit starts, its successor is found in the stack or among
  // the CTU's 64x64 nodes, and a sibling outside the picture is skipped in a
  // second step. The successor's neighbors and legality are registered after
  // the coding unit has written its own neighbor entries, then its first
  // request. All of this runs while the residual parser works.
  logic        next_allow_qt;
  logic        next_allow_bt_ver;
  logic        next_allow_bt_hor;
  logic        next_allow_tt_ver;
  logic        next_allow_tt_hor;
  logic        next_crosses_right;
  logic        next_crosses_bottom;
  logic        next_in_picture;
  logic        next_left_available;
  logic        next_above_available;
  logic [9:0]  next_left_entry;
  logic [9:0]  next_above_entry;
  logic [2:0]  next_entry_found;
  logic [5:0]  next_context_found;
  logic [2:0]  next_mode_found;

  ctd_split_legality u_next_legality (
    .limits        (next_limits),
    .chroma        (next_chroma),
    .narrow_rules  (narrow_rules),
    .chroma_422    (chroma_422),
    .max_tb_64     (cfg.max_tb_64),
    .x             (next_node.x),
    .y             (next_node.y),
    .log2_width    (next_node.log2_width),
    .log2_height   (next_node.log2_height),
    .mtt_depth     (next_node.mtt_depth),
    .mtt_budget    (next_node.mtt_budget),
    .forbid_bt_ver (next_node.forbid_bt_ver),
    .forbid_bt_hor (next_node.forbid_bt_hor),
    .room_right    (room_right),
    .room_below    (room_below),
    .allow_qt      (next_allow_qt),
    .allow_bt_ver  (next_allow_bt_ver),
    .allow_bt_hor  (next_allow_bt_hor),
    .allow_tt_ver  (next_allow_tt_ver),
    .allow_tt_hor  (next_allow_tt_hor),
    .crosses_right (next_crosses_right),
    .crosses_bottom(next_crosses_bottom),
    .in_picture    (next_in_picture)
  );

  assign left_index = next_node.y;
  assign above_index = next_node.x;
  assign next_left_available = !(ctu_column == 6'd0 && next_node.x == 5'd0);
  assign next_above_available = !(next_node.y == 5'd0 && (ctu_row == 8'd0 || slice_start));
  assign next_left_entry = next_chroma ? {1'b0, left_chroma} : {left_luma[16], left_luma[8:0]};
  assign next_above_entry = next_chroma ? {1'b0, above_chroma} : {above_luma[16], above_luma[8:0]};

  logic [1:0]  next_split_neighbors;
  logic [2:0]  next_split_qt_increment;
  logic [1:0]  next_vertical_neighbors;
  logic        next_shallow;
  logic [5:0]  next_cu_context;
  logic [1:0]  lookup_split_neighbors;
  logic [2:0]  lookup_split_qt_increment;
  logic [1:0]  lookup_vertical_neighbors;
  logic        lookup_shallow;
  logic [2:0]  lookup_cu_first;
  logic [5:0]  lookup_cu_context;

  ctd_context_select u_next_context (
    .cfg               (cfg),
    .chroma            (next_chroma),
    .log2_width        (next_node.log2_width),
    .log2_height       (next_node.log2_height),
    .cqt_depth         (next_node.cqt_depth),
    .mtt_depth         (next_node.mtt_depth),
    .top_of_ctu        (next_node.y == 5'd0),
    .left_available    (next_left_available),
    .left_entry        (next_left_entry),
    .above_available   (next_above_available),
    .above_entry       (next_above_entry),
    .split_neighbors   (lookup_split_neighbors),
    .split_qt_increment(lookup_split_qt_increment),
    .vertical_neighbors(lookup_vertical_neighbors),
    .shallow           (lookup_shallow),
    .mrl_coded         (),
    .isp_coded         (),
    .mip_size_id       (),
    .mip_context       (),
    .cu_first          (lookup_cu_first),
    .cu_context        (lookup_cu_context)
  );

  ctd_split_flags u_next_flags (
    .allow_qt          (next_node.allow[0]),
    .allow_bt_ver      (next_node.allow[1]),
    .allow_bt_hor      (next_node.allow[2]),
    .allow_tt_ver      (next_node.allow[3]),
    .allow_tt_hor      (next_node.allow[4]),
    .in_picture        (next_node.in_picture),
    .split_neighbors   (next_split_neighbors),
    .split_qt_increment(next_split_qt_increment),
    .vertical_neighbors(next_vertical_neighbors),
    .shallow           (next_shallow),
    .cu_context        (next_cu_context),
    .split_cu_coded    (),
    .split_qt_coded    (),
    .vertical_coded    (),
    .vertical_default  (),
    .binary_coded_ver  (),
    .binary_coded_hor  (),
    .split_cu_context  (),
    .split_qt_context  (),
    .vertical_context  (),
    .binary_context_ver(),
    .binary_context_hor(),
    .entry             (next_entry_found),
    .entry_context     (next_context_found),
    .entry_mode        (next_mode_found)
  );

  // A 64x64 node of the CTU
  function automatic node_t quad_node(input logic [1:0] index, input logic [3:0] max_mtt_depth);
    node_t node;
    node = '0;
    node.mtt_budget = {1'b0, max_mtt_depth};
    node.x = {index[0], 4'd0};
    node.y = {index[1], 4'd0};
    node.log2_width = 3'd6;
    node.log2_height = 3'd6;
    node.cqt_depth = 3'd1;
    return node;
  endfunction

  always_ff @(posedge clk) begin
    if (core_reset) begin
      next_state <= NEXT_IDLE;
      next_ctu_end <= 1'b0;
    end else begin
      case (next_state)
        NEXT_POP: begin
          if (!stack_empty) begin
            next_state <= NEXT_CHECK;
          end else if (!next_chroma) begin
            next_state <= NEXT_LOOKUP;
          end else if (quad_last) begin
            next_state <= NEXT_LOOKUP;
            next_ctu_end <= 1'b1;
          end else if (following_in_picture) begin
            next_state <= NEXT_LOOKUP;
          end
        end
        NEXT_CHECK: begin
          if ({1'b0, next_node.x} < room_right && {1'b0, next_node.y} < room_below) begin
            next_state <= NEXT_LOOKUP;
          end else begin
            next_state <= NEXT_POP;
          end
        end
        NEXT_LOOKUP: begin
          if (cu_written || phase != PHASE_CU) begin
            next_state <= NEXT_CONTEXT;
          end
        end
        NEXT_CONTEXT: begin
          next_state <= NEXT_READY;
        end
        NEXT_READY: begin
          if (take_next) begin
            next_state <= cu_start ? NEXT_POP : NEXT_IDLE;
            next_ctu_end <= 1'b0;
          end
        end
        default: begin
          if (ctu_begin_pulse) begin
            next_state <= NEXT_LOOKUP;
          end else if (cu_start) begin
            next_state <= NEXT_POP;
          end
        end
      endcase
    end
  end

  // The next node's tree and 64x64 node are those of the current node until
  // the search moves on, so they are only loaded at a CTU's start.
  always_ff @(posedge clk) begin
    case (next_state)
      NEXT_IDLE: begin
        if (phase == PHASE_CTU_WAIT) begin
          next_node <= quad_node(2'd0, cfg.luma.max_mtt_depth);
          next_chroma <= 1'b0;
          next_quad <= 2'd0;
        end
      end
      NEXT_POP: begin
        if (!stack_empty) begin
          next_node.x <= sibling_x;
          next_node.y <= sibling_y;
          next_node.log2_width <= sibling_log2_width;
          next_node.log2_height <= sibling_log2_height;
          next_node.cqt_depth <= top.cqt_depth;
          next_node.mtt_depth <= top.mtt_depth;
          next_node.mtt_budget <= top.mtt_budget;
          next_node.forbid_bt_ver <= sibling_forbid_ver;
          next_node.forbid_bt_hor <= sibling_forbid_hor;
        end else if (!next_chroma) begin
          next_node <= quad_node(next_quad, cfg.chroma.max_mtt_depth);
          next_chroma <= 1'b1;
        end else if (!quad_last) begin
          // A 64x64 node outside the picture leaves the search on the chroma
          // tree, so the next cycle looks at the node after it.
          next_node <= quad_node(following_quad, cfg.luma.max_mtt_depth);
          next_quad <= following_quad;
          next_chroma <= !following_in_picture;
        end
      end
      NEXT_LOOKUP: begin
        next_node.allow <= {next_allow_tt_hor, next_allow_tt_ver, next_allow_bt_hor, next_allow_bt_ver, next_allow_qt};
        next_node.crosses_right <= next_crosses_right;
        next_node.crosses_bottom <= next_crosses_bottom;
        next_node.in_picture <= next_in_picture;
        next_node.left_available <= next_left_available;
        next_node.left_entry <= next_left_entry;
        next_node.above_available <= next_above_available;
        next_node.above_entry <= next_above_entry;
        next_split_neighbors <= lookup_split_neighbors;
        next_split_qt_increment <= lookup_split_qt_increment;
        next_vertical_neighbors <= lookup_vertical_neighbors;
        next_shallow <= lookup_shallow;
        next_cu_first <= lookup_cu_first;
        next_cu_context <= lookup_cu_context;
      end
      NEXT_CONTEXT: begin
        next_entry <= next_entry_found;
        next_entry_context <= next_context_found;
        next_entry_mode <= next_mode_found;
      end
      default: begin
      end
    endcase
  end

  assign ctu_begin = ctu_begin_pulse;

  // CTU END
  // The neighbor store may write the CTU back once its last coding unit has
  // written its entries, which the next-node search waits for.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ctu_end <= 1'b0;
    end else begin
      ctu_end <= next_ctu_end && next_state == NEXT_LOOKUP && (cu_written || phase != PHASE_CU);
    end
  end

  // WALKER STATE
  always_ff @(posedge clk) begin
    if (core_reset) begin
      phase <= PHASE_IDLE;
      element <= ELEMENT_SPLIT_CU;
      ctu_begin_pulse <= 1'b0;
      filter_due <= 1'b0;
      row_syntax_done <= 1'b0;
      end_error <= 1'b0;
      owns_ctu <= 1'b0;
      ctu_column <= 6'd0;
      children_valid <= 1'b0;
    end else begin
      ctu_begin_pulse <= 1'b0;
      row_syntax_done <= 1'b0;
      end_error <= 1'b0;
      children_valid <= !(enter_child || take_next);

      case (phase)
        PHASE_IDLE: begin
          if (row_go) begin
            phase <= PHASE_CTU_WAIT;
            ctu_column <= 6'd0;
          end
        end
        PHASE_CTU_WAIT: begin
          if (ctu_ready && !ctu_begin_pulse) begin
            phase <= ctu_filters ? PHASE_FILTER : PHASE_ENTER;
            ctu_begin_pulse <= 1'b1;
            filter_due <= ctu_filters;
            owns_ctu <= 1'b1;
          end
        end
        PHASE_FILTER: begin
          if (filter_start) begin
            filter_due <= 1'b0;
          end
          if (filter_done) begin
            phase <= PHASE_ENTER;
          end
        end
        PHASE_SNAPSHOT: begin
          if (snapshot_done) begin
            phase <= PHASE_END_SLICE;
          end
        end
        PHASE_END_SLICE: begin
          if (bin_valid) begin
            if (ctu_column == last_ctu) begin
              if (bin_value) begin
                phase <= PHASE_IDLE;
                row_syntax_done <= 1'b1;
                owns_ctu <= 1'b0;
              end else begin
                phase <= PHASE_END_SUBSET;
              end
            end else begin
              end_error <= bin_value;
              phase <= PHASE_CTU_WAIT;
              ctu_column <= ctu_column + 6'd1;
            end
          end
        end
        PHASE_END_SUBSET: begin
          if (bin_valid) begin
            end_error <= !bin_value;
            phase <= PHASE_IDLE;
            row_syntax_done <= 1'b1;
            owns_ctu <= 1'b0;
          end
        end
        default: begin
          // ENTER, NODE and CU
          if (take_next) begin
            if (next_ctu_end) begin
              phase <= (ctu_column == 6'd0 && next_continues) ? PHASE_SNAPSHOT : PHASE_END_SLICE;
            end else begin
              phase <= (next_entry == ENTRY_CU) ? PHASE_CU : PHASE_NODE;
              element <= entry_element(next_entry);
            end
          end else if (become_cu) begin
            phase <= PHASE_CU;
          end else if (enter_child) begin
            phase <= (entered_entry.entry == ENTRY_CU) ? PHASE_CU : PHASE_NODE;
            element <= entry_element(entered_entry.entry);
          end else if (node_bin) begin
            element <= split_element[bin_value];
          end
        end
      endcase
    end
  end

  // CTU FILTER REQUEST
  // The request carries the decoder's state, so it waits until the decoder
  // could take a bin, which also covers CTU 0 before the initialization has
  // read its nine bits.
  assign filter_start = filter_due && bin_ready;

  assign snapshot_wanted = phase == PHASE_SNAPSHOT;
  assign waits_for_ctu = phase == PHASE_CTU_WAIT;

  // CURRENT NODE UPDATE
  always_ff @(posedge clk) begin
    if (take_next && !next_ctu_end) begin
      current <= next_node;
      tree_chroma <= next_chroma;
      implied_mode <= next_entry_mode;
    end else if (enter_child) begin
      current.log2_width <= entered_child.log2_width;
      current.log2_height <= entered_child.log2_height;
      current.cqt_depth <= entered_child.cqt_depth;
      current.mtt_depth <= entered_child.mtt_depth;
      current.mtt_budget <= entered_child.mtt_budget;
      current.forbid_bt_ver <= 1'b0;
      current.forbid_bt_hor <= 1'b0;
      current.allow <= entered_child.allow;
      current.crosses_right <= entered_child.crosses_right;
      current.crosses_bottom <= entered_child.crosses_bottom;
      current.in_picture <= entered_child.in_picture;
      implied_mode <= entered_entry.mode;
    end else if (node_bin) begin
      split_vertical <= split_next_vertical[bin_value];
    end
  end

endmodule
