// Register ring node: forwards frames and holds the configuration and status registers.
module ctd_ring_node
  import ctd_pkg::*;
#(
  parameter int ENGINES = 4
) (
  input  logic                           ring_clk,
  input  logic                           ring_reset,

  // RING PORTS
  input  logic [7:0]                     ring_in_data,
  input  logic                           ring_in_valid,
  output logic [7:0]                     ring_out_data,
  output logic                           ring_out_valid,

  // STATUS FROM THE CORE, ALREADY IN THIS DOMAIN
  input  logic [2*ENGINES+1:0][15:0]     status_words,
  input  logic [5:0]                     status_flags,  // inputs closed, commit pending, stream error, reserved, core idle, configuration lost

  // CONFIGURATION TO THE CORE
  output logic                           send_request,
  output config_t                        send_config,
  output logic                           send_restart,
  input  logic                           send_taken,
  input  logic                           restart_cancel  // a core reset found the inputs open
);

  localparam config_t RESET_CONFIG = config_from_registers(RESET_PIC_WIDTH, RESET_PIC_HEIGHT, RESET_TREE, RESET_TREE, RESET_TOOLS);
  localparam logic [15:0] IDENT_VALUE = 16'hC7D0 | 16'(ENGINES);

  logic [1:0]  byte_index;
  logic        frame_for_node;  // hop count 0 and a command other than done
  logic [1:0]  frame_command;
  logic [7:0]  frame_address;
  logic [7:0]  data_high;
  logic [7:0]  read_low;
  logic        out_valid_q;
  logic [7:0]  out_data_q;
  logic [7:0]  out_data;
  logic [15:0] read_value;
  logic [15:0] pic_width_image;
  logic [15:0] pic_height_image;
  logic [15:0] luma_tree_image;
  logic [15:0] chroma_tree_image;
  logic [15:0] tools_image;
  logic [15:0] write_value;
  logic        execute;
  logic        write_strobe;
  logic        commit_strobe;
  logic        restart_strobe;
  config_t     working;
  config_t     written;
  config_t     committed;
  logic        committed_exists;
  logic        commit_waiting;
  logic        config_lost_seen;
  logic        restart_waiting;

  // REGISTER IMAGES
  // Only the fields are stored, and the other bits read as 0.
  assign pic_width_image = {2'b00, working.pic_width};
  assign pic_height_image = {2'b00, working.pic_height};
  assign luma_tree_image = tree_image(working.luma);
  assign chroma_tree_image = tree_image(working.chroma);
  assign tools_image = {5'b00000, working.max_tb_64, working.log2_max_ts, working.chroma_format, working.cclm_enabled,
                        working.bdpcm_enabled, working.isp_enabled, working.mrl_enabled, working.mip_enabled};

  always_comb begin
    read_value = '0;
    case (frame_address)
      REG_IDENT: read_value = IDENT_VALUE;
      REG_PIC_WIDTH: read_value = pic_width_image;
      REG_PIC_HEIGHT: read_value = pic_height_image;
      REG_LUMA_TREE: read_value = luma_tree_image;
      REG_CHROMA_TREE: read_value = chroma_tree_image;
      REG_TOOLS: read_value = tools_image;
      REG_STATUS: read_value = {10'd0, status_flags};
      REG_CU_COUNT: read_value = status_words[0];
      REG_ROW_COUNT: read_value = status_words[1];
      default: begin
        for (int k = 0; k < 2 * ENGINES; k++) begin
          if (frame_address == REG_PERF_BASE + 8'(k)) begin
            read_value = status_words[2+k];
          end
        end
      end
    endcase
  end

  // FRAME BYTES
  // Byte 0 is rewritten here and the data bytes of a read addressed to this
  // node are replaced. Byte 3 of a write or commit takes effect as it passes.
  assign execute = ring_in_valid & (byte_index == 2'd3) & frame_for_node;
  assign write_strobe = execute & (frame_command == RING_WRITE);
  assign commit_strobe = execute & (frame_command == RING_COMMIT);
  assign restart_strobe = write_strobe & (frame_address == REG_CONTROL) & ring_in_data[CONTROL_RESTART];
  assign write_value = {data_high, ring_in_data};

  always_comb begin
    out_data = ring_in_data;
    case (byte_index)
      2'd0: begin
        if (ring_in_data[7:6] != RING_DONE) begin
          if (ring_in_data[5:0] == 6'd0) begin
            out_data = {RING_DONE, 6'd0};
          end else begin
            out_data = {ring_in_data[7:6], ring_in_data[5:0] - 6'd1};
          end
        end
      end
      2'd2: begin
        if (frame_for_node && frame_command == RING_READ) begin
          out_data = read_value[15:8];
        end
      end
      2'd3: begin
        if (frame_for_node && frame_command == RING_READ) begin
          out_data = read_low;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      byte_index <= 2'd0;
      frame_for_node <= 1'b0;
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= ring_in_valid;
      if (ring_in_valid) begin
        byte_index <= byte_index + 2'd1;
        if (byte_index == 2'd0) begin
          frame_for_node <= (ring_in_data[7:6] != RING_DONE) && (ring_in_data[5:0] == 6'd0);
        end
      end
    end
  end

  // The read value is held from byte 2 so that both halves come from one sample
  always_ff @(posedge ring_clk) begin
    if (ring_in_valid) begin
      out_data_q <= out_data;
      case (byte_index)
        2'd0: frame_command <= ring_in_data[7:6];
        2'd1: frame_address <= ring_in_data;
        2'd2: begin
          data_high <= ring_in_data;
          read_low <= read_value[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  assign ring_out_data = out_data_q;
  assign ring_out_valid = out_valid_q & !ring_reset;

  // CONFIGURATION REGISTERS
  always_comb begin
    written = config_from_registers(
      (frame_address == REG_PIC_WIDTH) ? write_value : pic_width_image,
      (frame_address == REG_PIC_HEIGHT) ? write_value : pic_height_image,
      (frame_address == REG_LUMA_TREE) ? write_value : luma_tree_image,
      (frame_address == REG_CHROMA_TREE) ? write_value : chroma_tree_image,
      (frame_address == REG_TOOLS) ? write_value : tools_image
    );
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      working <= RESET_CONFIG;
    end else if (write_strobe) begin
      working <= written;
    end
  end

  // COMMITTED SET
  // The set is sent on a commit, and sent again while the core reports its
  // configuration lost, so that a core reset of any length is recovered. A
  // restart also sends it, and the transfer then carries the restart mark.
  always_ff @(posedge ring_clk) begin
    if (commit_strobe) begin
      committed <= working;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      committed_exists <= 1'b0;
      commit_waiting <= 1'b0;
    end else begin
      if (commit_strobe) begin
        committed_exists <= 1'b1;
      end
      if (commit_strobe) begin
        commit_waiting <= 1'b1;
      end else if (send_taken) begin
        commit_waiting <= 1'b0;
      end
    end
  end

  // RESTART
  // A restart without a committed set waits for the next commit, whose
  // transfer then carries the mark. A restart written in the cycle that a
  // marked transfer is loaded stays set. A core reset that found the inputs
  // open cancels the restart, also one written in the cycle of the cancel.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      restart_waiting <= 1'b0;
    end else if (restart_cancel) begin
      restart_waiting <= 1'b0;
    end else if (restart_strobe) begin
      restart_waiting <= 1'b1;
    end else if (send_taken) begin
      restart_waiting <= 1'b0;
    end
  end

  assign config_lost_seen = status_flags[0];
  assign send_request = commit_waiting | (committed_exists & (config_lost_seen | restart_waiting));
  assign send_config = committed;
  assign send_restart = restart_waiting;

  function automatic logic [15:0] tree_image(input tree_limits_t limits);
    return {limits.max_mtt_depth, 1'b0, limits.log2_max_tt, 1'b0, limits.log2_max_bt, 1'b0, limits.log2_min_qt};
  endfunction

endmodule
