// Shared types and constants of the coding-tree decoder.
package ctd_pkg;

  // TREE TYPES
  localparam logic [1:0] TREE_LUMA = 2'd1;
  localparam logic [1:0] TREE_CHROMA = 2'd2;

  // RING COMMANDS
  localparam logic [1:0] RING_WRITE = 2'd0;
  localparam logic [1:0] RING_READ = 2'd1;
  localparam logic [1:0] RING_COMMIT = 2'd2;
  localparam logic [1:0] RING_DONE = 2'd3;

  // RING REGISTER ADDRESSES
  localparam logic [7:0] REG_IDENT = 8'h00;
  localparam logic [7:0] REG_PIC_WIDTH = 8'h01;
  localparam logic [7:0] REG_PIC_HEIGHT = 8'h02;
  localparam logic [7:0] REG_LUMA_TREE = 8'h03;
  localparam logic [7:0] REG_CHROMA_TREE = 8'h04;
  localparam logic [7:0] REG_TOOLS = 8'h05;
  localparam logic [7:0] REG_CONTROL = 8'h06;
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [7:0] REG_CU_COUNT = 8'h11;
  localparam logic [7:0] REG_ROW_COUNT = 8'h12;
  localparam logic [7:0] REG_PERF_BASE = 8'h20;

  // CONTROL REGISTER BITS
  localparam int CONTROL_RESTART = 0;

  // REGISTER RESET VALUES
  localparam logic [15:0] RESET_PIC_WIDTH = 16'h0780;
  localparam logic [15:0] RESET_PIC_HEIGHT = 16'h0438;
  localparam logic [15:0] RESET_TREE = 16'h3652;
  localparam logic [15:0] RESET_TOOLS = 16'h063F;

  // Partition limits of one tree, as log2 sizes in luma samples
  typedef struct packed {
    logic [3:0] max_mtt_depth;
    logic [2:0] log2_max_tt;
    logic [2:0] log2_max_bt;
    logic [2:0] log2_min_qt;
  } tree_limits_t;

  // Sequence configuration as applied in the core
  typedef struct packed {
    logic [13:0] pic_width;
    logic [13:0] pic_height;
    tree_limits_t luma;
    tree_limits_t chroma;
    logic mip_enabled;
    logic mrl_enabled;
    logic isp_enabled;
    logic bdpcm_enabled;
    logic cclm_enabled;
    logic [1:0] chroma_format;
    logic [2:0] log2_max_ts;
    logic max_tb_64;
  } config_t;

  localparam int CONFIG_BITS = $bits(config_t);

  // Convert the ring's register images into the core's configuration
  function automatic config_t config_from_registers(
    input logic [15:0] pic_width,
    input logic [15:0] pic_height,
    input logic [15:0] luma_tree,
    input logic [15:0] chroma_tree,
    input logic [15:0] tools
  );
    config_t result;
    result.pic_width = pic_width[13:0];
    result.pic_height = pic_height[13:0];
    result.luma.log2_min_qt = luma_tree[2:0];
    result.luma.log2_max_bt = luma_tree[6:4];
    result.luma.log2_max_tt = luma_tree[10:8];
    result.luma.max_mtt_depth = luma_tree[15:12];
    result.chroma.log2_min_qt = chroma_tree[2:0];
    result.chroma.log2_max_bt = chroma_tree[6:4];
    result.chroma.log2_max_tt = chroma_tree[10:8];
    result.chroma.max_mtt_depth = chroma_tree[15:12];
    result.mip_enabled = tools[0];
    result.mrl_enabled = tools[1];
    result.isp_enabled = tools[2];
    result.bdpcm_enabled = tools[3];
    result.cclm_enabled = tools[4];
    result.chroma_format = tools[6:5];
    result.log2_max_ts = tools[9:7];
    result.max_tb_64 = tools[10];
    return result;
  endfunction

endpackage
