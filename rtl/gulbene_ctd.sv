// VVC coding-tree syntax decoder with one engine per CTU row under wavefront parallel processing.

// The configuration's engine count, 3 unless the build defines it
`ifndef CTD_ENGINES
`define CTD_ENGINES 3
`endif

module gulbene_ctd
  import ctd_pkg::*;
#(
  parameter int ENGINES = `CTD_ENGINES
) (
  // CLOCKS, RESETS AND TEST
  input  logic                     clk,
  input  logic                     ring_clk,
  input  logic                     rst_n,
  input  logic                     ring_rst_n,
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [8:0]               scan_in,
  output logic [8:0]               scan_out,

  // SUBSTREAMS
  input  logic [32*ENGINES-1:0]    sub_tdata,
  input  logic [ENGINES-1:0]       sub_tvalid,
  input  logic [ENGINES-1:0]       sub_tlast,
  output logic [ENGINES-1:0]       sub_tready,

  // RESIDUAL LINK
  output logic [ENGINES-1:0]       res_req_valid,
  input  logic [ENGINES-1:0]       res_req_ready,
  output logic [9*ENGINES-1:0]     res_req_range,
  output logic [9*ENGINES-1:0]     res_req_offset,
  output logic [32*ENGINES-1:0]    res_req_bitpos,
  output logic [48*ENGINES-1:0]    res_req_cu,
  input  logic [ENGINES-1:0]       res_rsp_valid,
  output logic [ENGINES-1:0]       res_rsp_ready,
  input  logic [9*ENGINES-1:0]     res_rsp_range,
  input  logic [9*ENGINES-1:0]     res_rsp_offset,
  input  logic [32*ENGINES-1:0]    res_rsp_bitpos,
  input  logic [4*ENGINES-1:0]     res_rsp_tu,

  // CU DESCRIPTORS
  output logic [ENGINES-1:0]       cu_valid,
  input  logic [ENGINES-1:0]       cu_ready,
  output logic [128*ENGINES-1:0]   cu_data,

  // REGISTER RING
  input  logic [7:0]               ring_in_data,
  input  logic                     ring_in_valid,
  output logic [7:0]               ring_out_data,
  output logic                     ring_out_valid
);

  localparam int STATUS_WORDS = 2 * ENGINES + 2;

  // The synchronized core reset keeps its name, so that a metal change can
  // reach it without a new cell.
  (* keep *) logic core_reset;
  logic ring_reset;

  // Core configuration and status
  config_t                        cfg;
  logic                           hold_new_rows;
  logic                           inputs_open;
  logic                           config_valid;
  config_t                        config_data;
  logic                           config_restart;
  logic                           config_lost;
  logic                           core_idle;
  logic                           reserved_flag;
  logic                           stream_error_flag;
  logic                           commit_pending;
  logic                           inputs_closed;
  logic [STATUS_WORDS-1:0][15:0]  status_words;

  // Ring side of the crossings
  logic                           send_request;
  config_t                        send_config;
  logic                           send_restart;
  logic                           send_taken;
  logic                           restart_cancel;
  logic [STATUS_WORDS-1:0][15:0]  ring_status_words;
  logic [5:0]                     ring_flags;

  // Engine outputs
  logic [ENGINES-1:0]             engine_idle;
  logic [ENGINES-1:0]             engine_stream_error;
  logic [ENGINES-1:0]             engine_row_done;
  logic [ENGINES-1:0][15:0]       perf_bins;
  logic [ENGINES-1:0][15:0]       perf_cycles;

  // Line buffer
  logic [ENGINES-1:0]             lb_req_valid;
  logic [ENGINES-1:0]             lb_req_ready;
  logic [ENGINES-1:0]             lb_req_write;
  logic [ENGINES-1:0]             lb_req_chroma;
  logic [ENGINES-1:0][10:0]       lb_req_column;
  logic [ENGINES-1:0][31:0]       lb_req_wdata;
  logic [ENGINES-1:0]             lb_rsp_valid;
  logic [ENGINES-1:0][31:0]       lb_rsp_rdata;
  logic [ENGINES-1:0]             lb_write_pending;

  // Wavefront
  logic [ENGINES-1:0][15:0]       wpp_seq;
  logic [ENGINES-1:0][6:0]        wpp_count;
  logic [ENGINES-1:0][15:0]       wpp_above_seq;
  logic [ENGINES-1:0][6:0]        wpp_above_count;

  // Snapshots, indexed by the engine that stores
  logic [ENGINES-1:0]             snap_store_allowed;
  logic [ENGINES-1:0]             snap_store_valid;
  logic [ENGINES-1:0][5:0]        snap_store_addr;
  logic [ENGINES-1:0][27:0]       snap_store_data;
  logic [ENGINES-1:0]             snap_store_last;
  logic [ENGINES-1:0]             snap_load_allowed;
  logic [ENGINES-1:0]             snap_load_valid;
  logic [ENGINES-1:0][5:0]        snap_load_addr;
  logic [ENGINES-1:0]             snap_load_last;
  logic [ENGINES-1:0][27:0]       snap_load_data;

  // RESETS
  ctd_reset_sync u_core_reset_sync (
    .clk      (clk),
    .reset_n  (rst_n),
    .test_mode(test_mode),
    .reset    (core_reset)
  );

  ctd_reset_sync u_ring_reset_sync (
    .clk      (ring_clk),
    .reset_n  (ring_rst_n),
    .test_mode(test_mode),
    .reset    (ring_reset)
  );

  // ENGINES
  for (genvar e = 0; e < ENGINES; e++) begin : gen_engine

    // Engine e loads the snapshot that engine e-1 stored
    localparam int ABOVE = (e + ENGINES - 1) % ENGINES;

    ctd_engine #(
      .ENGINE_INDEX(e)
    ) u_engine (
      .clk               (clk),
      .core_reset        (core_reset),
      .test_mode         (test_mode),
      .scan_en           (scan_en),
      .cfg               (cfg),
      .hold_new_rows     (hold_new_rows),
      .inputs_open       (inputs_open),
      .idle              (engine_idle[e]),
      .sub_tdata         (sub_tdata[32*e +: 32]),
      .sub_tvalid        (sub_tvalid[e]),
      .sub_tlast         (sub_tlast[e]),
      .sub_tready        (sub_tready[e]),
      .res_req_valid     (res_req_valid[e]),
      .res_req_ready     (res_req_ready[e]),
      .res_req_range     (res_req_range[9*e +: 9]),
      .res_req_offset    (res_req_offset[9*e +: 9]),
      .res_req_bitpos    (res_req_bitpos[32*e +: 32]),
      .res_req_cu        (res_req_cu[48*e +: 48]),
      .res_rsp_valid     (res_rsp_valid[e]),
      .res_rsp_ready     (res_rsp_ready[e]),
      .res_rsp_range     (res_rsp_range[9*e +: 9]),
      .res_rsp_offset    (res_rsp_offset[9*e +: 9]),
      .res_rsp_bitpos    (res_rsp_bitpos[32*e +: 32]),
      .res_rsp_tu        (res_rsp_tu[4*e +: 4]),
      .cu_valid          (cu_valid[e]),
      .cu_ready          (cu_ready[e]),
      .cu_data           (cu_data[128*e +: 128]),
      .lb_req_valid      (lb_req_valid[e]),
      .lb_req_ready      (lb_req_ready[e]),
      .lb_req_write      (lb_req_write[e]),
      .lb_req_chroma     (lb_req_chroma[e]),
      .lb_req_column     (lb_req_column[e]),
      .lb_req_wdata      (lb_req_wdata[e]),
      .lb_rsp_valid      (lb_rsp_valid[e]),
      .lb_rsp_rdata      (lb_rsp_rdata[e]),
      .wpp_seq           (wpp_seq[e]),
      .wpp_count         (wpp_count[e]),
      .wpp_above_seq     (wpp_above_seq[e]),
      .wpp_above_count   (wpp_above_count[e]),
      .snap_store_allowed(snap_store_allowed[e]),
      .snap_store_valid  (snap_store_valid[e]),
      .snap_store_addr   (snap_store_addr[e]),
      .snap_store_data   (snap_store_data[e]),
      .snap_store_last   (snap_store_last[e]),
      .snap_load_allowed (snap_load_allowed[ABOVE]),
      .snap_load_valid   (snap_load_valid[ABOVE]),
      .snap_load_addr    (snap_load_addr[ABOVE]),
      .snap_load_last    (snap_load_last[ABOVE]),
      .snap_load_data    (snap_load_data[ABOVE]),
      .stream_error      (engine_stream_error[e]),
      .row_done          (engine_row_done[e]),
      .perf_bins         (perf_bins[e]),
      .perf_cycles       (perf_cycles[e])
    );

  end

  // SNAPSHOTS
  for (genvar e = 0; e < ENGINES; e++) begin : gen_snapshot
    ctd_snapshot u_snapshot (
      .clk          (clk),
      .core_reset   (core_reset),
      .store_allowed(snap_store_allowed[e]),
      .store_valid  (snap_store_valid[e]),
      .store_addr   (snap_store_addr[e]),
      .store_data   (snap_store_data[e]),
      .store_last   (snap_store_last[e]),
      .load_allowed (snap_load_allowed[e]),
      .load_valid   (snap_load_valid[e]),
      .load_addr    (snap_load_addr[e]),
      .load_last    (snap_load_last[e]),
      .load_data    (snap_load_data[e])
    );
  end

  // LINE BUFFER
  ctd_line_buffer #(
    .ENGINES(ENGINES)
  ) u_line_buffer (
    .clk          (clk),
    .core_reset   (core_reset),
    .test_mode    (test_mode),
    .req_valid    (lb_req_valid),
    .req_ready    (lb_req_ready),
    .req_write    (lb_req_write),
    .req_chroma   (lb_req_chroma),
    .req_column   (lb_req_column),
    .req_wdata    (lb_req_wdata),
    .rsp_valid    (lb_rsp_valid),
    .rsp_rdata    (lb_rsp_rdata),
    .write_pending(lb_write_pending)
  );

  // WAVEFRONT
  ctd_wpp_control #(
    .ENGINES(ENGINES)
  ) u_wpp_control (
    .clk            (clk),
    .core_reset     (core_reset),
    .wpp_seq        (wpp_seq),
    .wpp_count      (wpp_count),
    .write_pending  (lb_write_pending),
    .wpp_above_seq  (wpp_above_seq),
    .wpp_above_count(wpp_above_count)
  );

  // CORE CONTROL
  ctd_core_control #(
    .ENGINES(ENGINES)
  ) u_core_control (
    .clk              (clk),
    .core_reset       (core_reset),
    .config_valid     (config_valid),
    .config_data      (config_data),
    .config_restart   (config_restart),
    .cfg              (cfg),
    .hold_new_rows    (hold_new_rows),
    .inputs_open      (inputs_open),
    .engine_idle      (engine_idle),
    .stream_error     (engine_stream_error),
    .row_done         (engine_row_done),
    .cu_valid         (cu_valid),
    .cu_ready         (cu_ready),
    .perf_bins        (perf_bins),
    .perf_cycles      (perf_cycles),
    .config_lost      (config_lost),
    .core_idle        (core_idle),
    .reserved_flag    (reserved_flag),
    .stream_error_flag(stream_error_flag),
    .commit_pending   (commit_pending),
    .inputs_closed    (inputs_closed),
    .status_words     (status_words)
  );

  // CLOCK-DOMAIN CROSSINGS
  ctd_config_crossing u_config_crossing (
    .ring_clk      (ring_clk),
    .ring_reset    (ring_reset),
    .send_request  (send_request),
    .send_config   (send_config),
    .send_restart  (send_restart),
    .send_taken    (send_taken),
    .restart_cancel(restart_cancel),
    .clk           (clk),
    .core_reset    (core_reset),
    .inputs_open   (inputs_open),
    .config_valid  (config_valid),
    .config_data   (config_data),
    .config_restart(config_restart)
  );

  ctd_status_crossing #(
    .WORDS(STATUS_WORDS)
  ) u_status_crossing (
    .clk              (clk),
    .core_reset       (core_reset),
    .status_words     (status_words),
    .config_lost      (config_lost),
    .core_idle        (core_idle),
    .reserved_flag    (reserved_flag),
    .stream_error_flag(stream_error_flag),
    .commit_pending   (commit_pending),
    .inputs_closed    (inputs_closed),
    .ring_clk         (ring_clk),
    .ring_reset       (ring_reset),
    .ring_status_words(ring_status_words),
    .ring_flags       (ring_flags)
  );

  // REGISTER RING
  ctd_ring_node #(
    .ENGINES(ENGINES)
  ) u_ring_node (
    .ring_clk      (ring_clk),
    .ring_reset    (ring_reset),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .status_words  (ring_status_words),
    .status_flags  (ring_flags),
    .send_request  (send_request),
    .send_config   (send_config),
    .send_restart  (send_restart),
    .send_taken    (send_taken),
    .restart_cancel(restart_cancel)
  );

  // SCAN
  // The chains are stitched in the layout, which replaces this tie.
  assign scan_out = '0;

endmodule
