// One decoding engine: a CTU row at a time from substream to coding-unit descriptors.
module ctd_engine
  import ctd_pkg::*;
#(
  parameter int ENGINE_INDEX = 0
) (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         test_mode,
  input  logic         scan_en,
  input  config_t      cfg,
  input  logic         hold_new_rows,
  input  logic         inputs_open,
  output logic         idle,
  // substream
  input  logic [31:0]  sub_tdata,
  input  logic         sub_tvalid,
  input  logic         sub_tlast,
  output logic         sub_tready,
  // residual link
  output logic         res_req_valid,
  input  logic         res_req_ready,
  output logic [8:0]   res_req_range,
  output logic [8:0]   res_req_offset,
  output logic [31:0]  res_req_bitpos,
  output logic [47:0]  res_req_cu,
  input  logic         res_rsp_valid,
  output logic         res_rsp_ready,
  input  logic [8:0]   res_rsp_range,
  input  logic [8:0]   res_rsp_offset,
  input  logic [31:0]  res_rsp_bitpos,
  input  logic [3:0]   res_rsp_tu,
  // descriptors
  output logic         cu_valid,
  input  logic         cu_ready,
  output logic [127:0] cu_data,
  // line buffer
  output logic         lb_req_valid,
  input  logic         lb_req_ready,
  output logic         lb_req_write,
  output logic         lb_req_chroma,
  output logic [10:0]  lb_req_column,
  output logic [31:0]  lb_req_wdata,
  input  logic         lb_rsp_valid,
  input  logic [31:0]  lb_rsp_rdata,
  // wavefront
  output logic [15:0]  wpp_seq,
  output logic [6:0]   wpp_count,
  input  logic [15:0]  wpp_above_seq,
  input  logic [6:0]   wpp_above_count,
  // own snapshot, store side
  input  logic         snap_store_allowed,
  output logic         snap_store_valid,
  output logic [5:0]   snap_store_addr,
  output logic [27:0]  snap_store_data,
  output logic         snap_store_last,
  // previous engine's snapshot, load side
  input  logic         snap_load_allowed,
  output logic         snap_load_valid,
  output logic [5:0]   snap_load_addr,
  output logic         snap_load_last,
  input  logic [27:0]  snap_load_data,
  // status
  output logic         stream_error,
  output logic         row_done,
  output logic [15:0]  perf_bins,
  output logic [15:0]  perf_cycles
);

  // CLOCK GATE
  // The bin loop, the syntax side and the context macro stop between rows.
  // The input FIFO, the neighbor store, the descriptor FIFO and the row
  // control stay on the free clock, since they work while no row runs.
  logic gated_clk;
  logic clock_enable;

  ctd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .force_on    (core_reset),
    .gated_clock (gated_clk)
  );

  // ROW HEADER AND COMMANDS
  logic        hdr_valid;
  logic [7:0]  hdr_picture;
  logic [7:0]  hdr_ctu_row;
  logic [15:0] hdr_row_seq;
  logic [5:0]  hdr_slice_qp;
  logic        hdr_slice_start;
  logic        hdr_next_continues;
  logic        hdr_ctu_filters;
  logic        hdr_take;
  logic [7:0]  picture;
  logic [7:0]  ctu_row;
  logic [15:0] row_seq;
  logic        slice_start;
  logic        next_continues;
  logic        ctu_filters;
  logic [5:0]  last_ctu;
  logic        ctx_init;
  logic [5:0]  ctx_init_qp;
  logic        ctx_load;
  logic        ctx_store;
  logic        ctx_busy;
  logic        arith_init;
  logic        row_finish;
  logic        row_start;
  logic        row_written;
  logic        row_go;
  logic        snapshot_wanted;
  logic        snapshot_done;
  logic        row_syntax_done;

  // BIN LOOP
  logic        bin_req_valid;
  logic [1:0]  bin_req_kind;
  logic [5:0]  bin_req_ctx;
  logic        bin_ready;
  logic        bin_valid;
  logic        bin_value;
  logic        bin_done;
  logic        request_taken;
  logic        ctx_read;
  logic [27:0] ctx_state;
  logic        ctx_update;
  logic [27:0] ctx_update_state;
  logic [9:0]  bits_window;
  logic        bits_ready;
  logic [3:0]  bits_consume;
  logic [31:0] res_state_bitpos;
  logic        res_resume;
  logic [8:0]  res_resume_range;
  logic [8:0]  res_resume_offset;
  logic [31:0] res_resume_bitpos;
  logic        bitstream_error;

  // SYNTAX SIDE
  logic        owns_ctu;
  logic        waits_for_ctu;
  logic        end_error;
  logic [5:0]  ctu_column;
  logic        ctu_ready;
  logic        ctu_begin;
  logic        ctu_end;
  logic        wait_above;
  logic [4:0]  left_index_0;
  logic [4:0]  above_index_0;
  logic [4:0]  left_index_1;
  logic [4:0]  above_index_1;
  logic [16:0] left_luma_0;
  logic [8:0]  left_chroma_0;
  logic [16:0] above_luma_0;
  logic [8:0]  above_chroma_0;
  logic [16:0] left_luma_1;
  logic [8:0]  left_chroma_1;
  logic [16:0] above_luma_1;
  logic [8:0]  above_chroma_1;
  logic        node_chroma;
  logic [4:0]  node_x;
  logic [4:0]  node_y;
  logic [2:0]  node_log2_width;
  logic [2:0]  node_log2_height;
  logic [2:0]  node_cqt_depth;
  logic [3:0]  node_mtt_depth;
  logic        node_mrl_coded;
  logic        node_isp_coded;
  logic [1:0]  node_mip_size_id;
  logic [5:0]  node_mip_context;
  logic        cu_start;
  logic [2:0]  cu_first;
  logic        cu_chroma;
  logic        cu_finish;
  logic        cu_last_in_ctu;
  logic        cu_last_in_row;
  logic        parser_request_valid;
  logic [1:0]  parser_request_kind;
  logic [5:0]  parser_request_ctx;
  logic        parser_done;
  logic [1:0]  parser_next_valid;
  logic [3:0]  parser_next_kind;
  logic [11:0] parser_next_ctx;
  logic [1:0]  parser_next_done;
  logic        cu_written;
  logic        filter_due;
  logic        filter_start;
  logic        filter_done;
  logic        write_valid;
  logic        write_chroma;
  logic [4:0]  write_column;
  logic [4:0]  write_row;
  logic [4:0]  write_columns;
  logic [4:0]  write_rows;
  logic [16:0] write_entry;
  logic        request_pending;
  logic        residual_wait;
  logic        backward_error;
  logic        push_valid;
  logic        push_ready;
  logic [127:0] push_data;
  logic        descriptor_wait;
  logic        descriptor_held;

  // ROW CONTROL
  ctd_row_control u_row_control (
    .clk               (clk),
    .core_reset        (core_reset),
    .hold_new_rows     (hold_new_rows),
    .idle              (idle),
    .clock_enable      (clock_enable),
    .hdr_valid         (hdr_valid),
    .hdr_picture       (hdr_picture),
    .hdr_ctu_row       (hdr_ctu_row),
    .hdr_row_seq       (hdr_row_seq),
    .hdr_slice_qp      (hdr_slice_qp),
    .hdr_slice_start   (hdr_slice_start),
    .hdr_next_continues(hdr_next_continues),
    .hdr_ctu_filters   (hdr_ctu_filters),
    .hdr_take          (hdr_take),
    .wpp_above_seq     (wpp_above_seq),
    .pic_width         (cfg.pic_width),
    .picture           (picture),
    .ctu_row           (ctu_row),
    .row_seq           (row_seq),
    .slice_start       (slice_start),
    .next_continues    (next_continues),
    .ctu_filters       (ctu_filters),
    .last_ctu          (last_ctu),
    .ctx_init          (ctx_init),
    .ctx_init_qp       (ctx_init_qp),
    .ctx_load          (ctx_load),
    .ctx_store         (ctx_store),
    .ctx_busy          (ctx_busy),
    .arith_init        (arith_init),
    .row_finish        (row_finish),
    .row_start         (row_start),
    .row_written       (row_written),
    .row_done          (row_done),
    .row_go            (row_go),
    .snapshot_wanted   (snapshot_wanted),
    .snapshot_done     (snapshot_done),
    .row_syntax_done   (row_syntax_done),
    .descriptor_held   (descriptor_held),
    .bin_valid         (bin_valid),
    .owns_ctu          (owns_ctu),
    .waits_for_ctu     (waits_for_ctu),
    .wait_above        (wait_above),
    .residual_excluded (residual_wait || (res_req_valid && res_req_ready)),
    .input_starved     ((bin_req_valid || filter_due) && !bits_ready),
    .descriptor_wait   (descriptor_wait),
    .perf_bins         (perf_bins),
    .perf_cycles       (perf_cycles)
  );

  // BITSTREAM
  ctd_bitstream u_bitstream (
    .clk               (clk),
    .core_reset        (core_reset),
    .inputs_open       (inputs_open),
    .sub_tdata         (sub_tdata),
    .sub_tvalid        (sub_tvalid),
    .sub_tlast         (sub_tlast),
    .sub_tready        (sub_tready),
    .hdr_valid         (hdr_valid),
    .hdr_picture       (hdr_picture),
    .hdr_ctu_row       (hdr_ctu_row),
    .hdr_row_seq       (hdr_row_seq),
    .hdr_slice_qp      (hdr_slice_qp),
    .hdr_slice_start   (hdr_slice_start),
    .hdr_next_continues(hdr_next_continues),
    .hdr_ctu_filters   (hdr_ctu_filters),
    .hdr_take          (hdr_take),
    .bits_window       (bits_window),
    .bits_ready        (bits_ready),
    .bits_consume      (bits_consume),
    .res_state_bitpos  (res_state_bitpos),
    .res_resume        (res_resume),
    .res_resume_bitpos (res_resume_bitpos),
    .row_finish        (row_finish),
    .stream_error      (bitstream_error)
  );

  // ARITHMETIC DECODER AND CONTEXTS
  ctd_arith_decoder u_arith_decoder (
    .clk              (gated_clk),
    .core_reset       (core_reset),
    .bin_req_valid    (bin_req_valid),
    .bin_req_kind     (bin_req_kind),
    .bin_ready        (bin_ready),
    .bin_valid        (bin_valid),
    .bin_value        (bin_value),
    .bin_done         (bin_done),
    .ctx_read         (ctx_read),
    .ctx_state        (ctx_state),
    .ctx_busy         (ctx_busy),
    .ctx_update       (ctx_update),
    .ctx_update_state (ctx_update_state),
    .bits_window      (bits_window),
    .bits_ready       (bits_ready),
    .bits_consume     (bits_consume),
    .arith_init       (arith_init),
    .res_state_range  (res_req_range),
    .res_state_offset (res_req_offset),
    .res_resume       (res_resume),
    .res_resume_range (res_resume_range),
    .res_resume_offset(res_resume_offset)
  );

  ctd_context_store u_context_store (
    .clk               (gated_clk),
    .core_reset        (core_reset),
    .ctx_read          (ctx_read),
    .bin_req_ctx       (bin_req_ctx),
    .ctx_state         (ctx_state),
    .ctx_update        (ctx_update),
    .ctx_update_state  (ctx_update_state),
    .ctx_init          (ctx_init),
    .ctx_init_qp       (ctx_init_qp),
    .ctx_load          (ctx_load),
    .ctx_store         (ctx_store),
    .ctx_busy          (ctx_busy),
    .snap_store_allowed(snap_store_allowed),
    .snap_store_valid  (snap_store_valid),
    .snap_store_addr   (snap_store_addr),
    .snap_store_data   (snap_store_data),
    .snap_store_last   (snap_store_last),
    .snap_load_allowed (snap_load_allowed),
    .snap_load_valid   (snap_load_valid),
    .snap_load_addr    (snap_load_addr),
    .snap_load_last    (snap_load_last),
    .snap_load_data    (snap_load_data)
  );

  // CODING-TREE WALKER
  ctd_tree_walker u_tree_walker (
    .clk                 (gated_clk),
    .core_reset          (core_reset),
    .cfg                 (cfg),
    .row_go              (row_go),
    .ctu_row             (ctu_row),
    .slice_start         (slice_start),
    .next_continues      (next_continues),
    .ctu_filters         (ctu_filters),
    .last_ctu            (last_ctu),
    .snapshot_wanted     (snapshot_wanted),
    .snapshot_done       (snapshot_done),
    .row_syntax_done     (row_syntax_done),
    .end_error           (end_error),
    .owns_ctu            (owns_ctu),
    .waits_for_ctu       (waits_for_ctu),
    .ctu_column          (ctu_column),
    .ctu_ready           (ctu_ready),
    .ctu_begin           (ctu_begin),
    .ctu_end             (ctu_end),
    .left_index          (left_index_0),
    .above_index         (above_index_0),
    .left_luma           (left_luma_0),
    .left_chroma         (left_chroma_0),
    .above_luma          (above_luma_0),
    .above_chroma        (above_chroma_0),
    .bin_req_valid       (bin_req_valid),
    .bin_req_kind        (bin_req_kind),
    .bin_req_ctx         (bin_req_ctx),
    .bin_ready           (bin_ready),
    .bin_valid           (bin_valid),
    .bin_value           (bin_value),
    .request_taken       (request_taken),
    .node_chroma         (node_chroma),
    .node_x              (node_x),
    .node_y              (node_y),
    .node_log2_width     (node_log2_width),
    .node_log2_height    (node_log2_height),
    .node_cqt_depth      (node_cqt_depth),
    .node_mtt_depth      (node_mtt_depth),
    .node_mrl_coded      (node_mrl_coded),
    .node_isp_coded      (node_isp_coded),
    .node_mip_size_id    (node_mip_size_id),
    .node_mip_context    (node_mip_context),
    .cu_start            (cu_start),
    .cu_first            (cu_first),
    .cu_chroma           (cu_chroma),
    .cu_finish           (cu_finish),
    .cu_last_in_ctu      (cu_last_in_ctu),
    .cu_last_in_row      (cu_last_in_row),
    .parser_request_valid(parser_request_valid),
    .parser_request_kind (parser_request_kind),
    .parser_request_ctx  (parser_request_ctx),
    .parser_done         (parser_done),
    .parser_next_valid   (parser_next_valid),
    .parser_next_kind    (parser_next_kind),
    .parser_next_ctx     (parser_next_ctx),
    .parser_next_done    (parser_next_done),
    .cu_written          (cu_written),
    .filter_due          (filter_due),
    .filter_start        (filter_start),
    .filter_done         (filter_done)
  );

  // CODING-UNIT PARSER
  ctd_cu_parser u_cu_parser (
    .clk              (gated_clk),
    .core_reset       (core_reset),
    .cfg              (cfg),
    .picture          (picture),
    .ctu_row          (ctu_row),
    .ctu_column       (ctu_column),
    .node_chroma      (node_chroma),
    .node_x           (node_x),
    .node_y           (node_y),
    .node_log2_width  (node_log2_width),
    .node_log2_height (node_log2_height),
    .node_cqt_depth   (node_cqt_depth),
    .node_mtt_depth   (node_mtt_depth),
    .node_mrl_coded   (node_mrl_coded),
    .node_isp_coded   (node_isp_coded),
    .node_mip_size_id (node_mip_size_id),
    .node_mip_context (node_mip_context),
    .cu_start         (cu_start),
    .cu_first         (cu_first),
    .cu_chroma        (cu_chroma),
    .cu_finish        (cu_finish),
    .cu_last_in_ctu   (cu_last_in_ctu),
    .cu_last_in_row   (cu_last_in_row),
    .request_valid    (parser_request_valid),
    .request_kind     (parser_request_kind),
    .request_ctx      (parser_request_ctx),
    .done             (parser_done),
    .next_valid       (parser_next_valid),
    .next_kind        (parser_next_kind),
    .next_ctx         (parser_next_ctx),
    .next_done        (parser_next_done),
    .cu_written       (cu_written),
    .filter_start     (filter_start),
    .filter_done      (filter_done),
    .bin_valid        (bin_valid),
    .bin_value        (bin_value),
    .request_taken    (request_taken),
    .left_index       (left_index_1),
    .above_index      (above_index_1),
    .left_luma        (left_luma_1),
    .above_luma       (above_luma_1),
    .write_valid      (write_valid),
    .write_chroma     (write_chroma),
    .write_column     (write_column),
    .write_row        (write_row),
    .write_columns    (write_columns),
    .write_rows       (write_rows),
    .write_entry      (write_entry),
    .res_req_valid    (request_pending),
    .res_req_ready    (res_req_ready),
    .res_req_cu       (res_req_cu),
    .res_state_bitpos (res_state_bitpos),
    .res_rsp_valid    (res_rsp_valid),
    .res_rsp_range    (res_rsp_range),
    .res_rsp_offset   (res_rsp_offset),
    .res_rsp_bitpos   (res_rsp_bitpos),
    .res_rsp_tu       (res_rsp_tu),
    .res_resume       (res_resume),
    .res_resume_range (res_resume_range),
    .res_resume_offset(res_resume_offset),
    .res_resume_bitpos(res_resume_bitpos),
    .residual_wait    (residual_wait),
    .backward_error   (backward_error),
    .push_valid       (push_valid),
    .push_ready       (push_ready),
    .push_data        (push_data),
    .descriptor_wait  (descriptor_wait),
    .descriptor_held  (descriptor_held)
  );

  // RESIDUAL LINK PORTS
  assign res_req_valid = request_pending && !core_reset;
  assign res_req_bitpos = res_state_bitpos;
  assign res_rsp_ready = !core_reset;

  // NEIGHBOR STORE
  ctd_neighbor_store u_neighbor_store (
    .clk            (clk),
    .core_reset     (core_reset),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .row_start      (row_start),
    .row_seq        (row_seq),
    .row_last_ctu   (last_ctu),
    .pic_width      (cfg.pic_width),
    .ctu_ready      (ctu_ready),
    .ctu_begin      (ctu_begin),
    .ctu_end        (ctu_end),
    .row_written    (row_written),
    .left_index_0   (left_index_0),
    .left_luma_0    (left_luma_0),
    .left_chroma_0  (left_chroma_0),
    .left_index_1   (left_index_1),
    .left_luma_1    (left_luma_1),
    .left_chroma_1  (left_chroma_1),
    .above_index_0  (above_index_0),
    .above_luma_0   (above_luma_0),
    .above_chroma_0 (above_chroma_0),
    .above_index_1  (above_index_1),
    .above_luma_1   (above_luma_1),
    .above_chroma_1 (above_chroma_1),
    .write_valid    (write_valid),
    .write_chroma   (write_chroma),
    .write_column   (write_column),
    .write_row      (write_row),
    .write_columns  (write_columns),
    .write_rows     (write_rows),
    .write_entry    (write_entry),
    .lb_req_valid   (lb_req_valid),
    .lb_req_ready   (lb_req_ready),
    .lb_req_write   (lb_req_write),
    .lb_req_chroma  (lb_req_chroma),
    .lb_req_column  (lb_req_column),
    .lb_req_wdata   (lb_req_wdata),
    .lb_rsp_valid   (lb_rsp_valid),
    .lb_rsp_rdata   (lb_rsp_rdata),
    .wpp_seq        (wpp_seq),
    .wpp_count      (wpp_count),
    .wpp_above_seq  (wpp_above_seq),
    .wpp_above_count(wpp_above_count),
    .wait_above     (wait_above)
  );

  // DESCRIPTORS
  ctd_descriptor u_descriptor (
    .clk       (clk),
    .core_reset(core_reset),
    .push_valid(push_valid),
    .push_ready(push_ready),
    .push_data (push_data),
    .cu_valid  (cu_valid),
    .cu_ready  (cu_ready),
    .cu_data   (cu_data)
  );

  // STREAM ERRORS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      stream_error <= 1'b0;
    end else begin
      stream_error <= bitstream_error || backward_error || end_error;
    end
  end

endmodule
