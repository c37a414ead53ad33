// Substream input, row header and bit aligner of one engine.
module ctd_bitstream (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        inputs_open,
  // substream
  input  logic [31:0] sub_tdata,
  input  logic        sub_tvalid,
  input  logic        sub_tlast,
  output logic        sub_tready,
  // row header
  output logic        hdr_valid,
  output logic [7:0]  hdr_picture,
  output logic [7:0]  hdr_ctu_row,
  output logic [15:0] hdr_row_seq,
  output logic [5:0]  hdr_slice_qp,
  output logic        hdr_slice_start,
  output logic        hdr_next_continues,
  output logic        hdr_ctu_filters,
  input  logic        hdr_take,
  // arithmetic decoder
  output logic [9:0]  bits_window,        // next bit in bit 9
  output logic        bits_ready,
  input  logic [3:0]  bits_consume,
  // residual hand-over
  output logic [31:0] res_state_bitpos,
  input  logic        res_resume,
  input  logic [31:0] res_resume_bitpos,
  // row end
  input  logic        row_finish,
  output logic        stream_error
);

  // Two decisions of up to nine bits each are covered when a bin is taken.
  localparam logic [6:0] READY_BITS = 7'd18;

  typedef enum logic [1:0] {
    HEADER_FIRST,
    HEADER_SECOND,
    STREAM,
    DISCARD
  } phase_t;

  // INPUT FIFO
  // The head stays in one register, so the aligner reads it without a mux.
  // The ready register follows the exact count, so one word a cycle can flow.
  logic [32:0] fifo_head;         // {tlast, tdata}
  logic [32:0] fifo_tail;
  logic [1:0]  fifo_count;
  logic [1:0]  fifo_count_next;
  logic        fifo_ready;
  logic        fifo_push;
  logic        fifo_pop;
  logic        fifo_has_word;
  logic        head_last;

  assign sub_tready = fifo_ready & inputs_open & !core_reset;
  assign fifo_push = sub_tvalid & sub_tready;
  assign fifo_count_next = fifo_count + {1'b0, fifo_push} - {1'b0, fifo_pop};
  assign fifo_has_word = fifo_count != 2'd0;
  assign head_last = fifo_head[32];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fifo_count <= 2'd0;
      fifo_ready <= 1'b1;
    end else begin
      fifo_count <= fifo_count_next;
      fifo_ready <= fifo_count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop && fifo_count == 2'd2) begin
      fifo_head <= fifo_tail;
    end else if (fifo_push && (fifo_count == 2'd0 || fifo_pop)) begin
      fifo_head <= {sub_tlast, sub_tdata};
    end
    if (fifo_push && fifo_count == 2'd1 && !fifo_pop) begin
      fifo_tail <= {sub_tlast, sub_tdata};
    end
  end

  // ALIGNER STATE
  phase_t      phase;
  logic [63:0] window;            // next bit in bit 63, zeros below the valid bits
  logic [6:0]  window_count;
  logic        packet_end;        // the word with sub_tlast is in the window
  logic        overrun;           // bits past the packet's end have been read
  logic [31:0] skip_count;
  logic [31:0] bit_position;

  assign bits_window = window[63:54];
  assign res_state_bitpos = bit_position;

  // SKIP
  // A skip that covers the whole window drops it and loads the next word in
  // the same cycle, so whole words go at one a cycle. The last part of a skip
  // goes through the decoder's shifter, nine bits a cycle.
  logic       in_stream;
  logic       skipping;
  logic       drop_window;
  logic [3:0] skip_shift;
  logic       skip_past_end;

  assign in_stream = phase == STREAM;
  assign skipping = skip_count != 32'd0;
  assign drop_window = in_stream & skipping & (skip_count >= {25'd0, window_count});
  assign skip_shift = (skip_count < 32'd9) ? skip_count[3:0] : 4'd9;
  assign skip_past_end = drop_window & packet_end & (skip_count > {25'd0, window_count});

  // WINDOW
  logic [3:0]  shift;
  logic [6:0]  fill_position;
  logic        refill;
  logic [63:0] incoming;
  logic [63:0] merged;
  logic [63:0] window_next;
  logic [6:0]  filled_count;
  logic [6:0]  count_next;
  logic        packet_end_next;

  always_comb begin
    if (drop_window || !in_stream) begin
      shift = 4'd0;
    end else if (skipping) begin
      shift = skip_shift;
    end else begin
      shift = bits_consume;
    end
  end

  assign fill_position = drop_window ? 7'd0 : window_count;
  assign refill = in_stream & !row_finish & !packet_end & fifo_has_word & (fill_position <= 7'd32);
  assign incoming = {fifo_head[31:0], 32'd0} >> fill_position;
  assign merged = (drop_window ? 64'd0 : window) | (refill ? incoming : 64'd0);
  assign window_next = merged << shift;
  assign filled_count = fill_position + (refill ? 7'd32 : 7'd0);
  assign count_next = ({3'd0, shift} > filled_count) ? 7'd0 : filled_count - {3'd0, shift};
  assign packet_end_next = packet_end | (refill & head_last);

  // RESUME
  logic [32:0] resume_distance;
  logic        resume_forward;

  assign resume_distance = {1'b0, res_resume_bitpos} - {1'b0, bit_position};
  assign resume_forward = res_resume & in_stream & !resume_distance[32];

  // FIFO READS
  always_comb begin
    case (phase)
      HEADER_FIRST: fifo_pop = fifo_has_word;
      HEADER_SECOND: fifo_pop = fifo_has_word;
      STREAM: fifo_pop = refill;
      DISCARD: fifo_pop = fifo_has_word;
    endcase
  end

  // STREAM ERRORS
  logic header_error;
  logic backward_error;
  logic skip_error;
  logic overrun_error;

  assign header_error = (phase == HEADER_FIRST) & fifo_has_word & head_last;
  assign backward_error = res_resume & in_stream & resume_distance[32];
  assign skip_error = skip_past_end & !overrun;
  assign overrun_error = in_stream & packet_end & !overrun & ({3'd0, bits_consume} > window_count);

  // PHASE AND CONTROL
  logic start_stream;

  assign start_stream = (phase == HEADER_SECOND) & fifo_has_word;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      phase <= HEADER_FIRST;
      hdr_valid <= 1'b0;
      window_count <= 7'd0;
      bits_ready <= 1'b0;
      stream_error <= 1'b0;
    end else begin
      stream_error <= header_error | backward_error | skip_error | overrun_error;
      if (start_stream) begin
        hdr_valid <= 1'b1;
      end else if (hdr_take) begin
        hdr_valid <= 1'b0;
      end
      case (phase)
        HEADER_FIRST: begin
          if (fifo_has_word && !head_last) begin
            phase <= HEADER_SECOND;
          end
        end
        HEADER_SECOND: begin
          if (fifo_has_word) begin
            phase <= STREAM;
          end
        end
        STREAM: begin
          if (row_finish) begin
            phase <= packet_end ? HEADER_FIRST : DISCARD;
          end
        end
        default: begin
          if (fifo_has_word && head_last) begin
            phase <= HEADER_FIRST;
          end
        end
      endcase
      if (start_stream || row_finish) begin
        window_count <= 7'd0;
      end else if (in_stream) begin
        window_count <= count_next;
      end
      bits_ready <= in_stream & !row_finish & !res_resume & !skipping & ((count_next >= READY_BITS) | packet_end_next);
    end
  end

  // WINDOW AND POSITION
  always_ff @(posedge clk) begin
    if (start_stream) begin
      window <= 64'd0;
      packet_end <= head_last;
      overrun <= 1'b0;
      skip_count <= 32'd0;
      bit_position <= 32'd0;
    end else if (in_stream) begin
      window <= window_next;
      packet_end <= packet_end_next;
      overrun <= overrun | overrun_error | skip_past_end;
      if (resume_forward) begin
        skip_count <= resume_distance[31:0];
        bit_position <= res_resume_bitpos;
      end else begin
        if (skip_past_end) begin
          skip_count <= 32'd0;
        end else if (drop_window) begin
          skip_count <= skip_count - {25'd0, window_count};
        end else if (skipping) begin
          skip_count <= skip_count - {28'd0, skip_shift};
        end
        bit_position <= bit_position + {28'd0, bits_consume};
      end
    end
  end

  // ROW HEADER
  always_ff @(posedge clk) begin
    if (phase == HEADER_FIRST && fifo_has_word) begin
      hdr_picture <= fifo_head[7:0];
      hdr_ctu_row <= fifo_head[15:8];
      hdr_row_seq <= fifo_head[31:16];
    end
    if (start_stream) begin
      hdr_slice_qp <= fifo_head[5:0];
      hdr_slice_start <= fifo_head[6];
      hdr_next_continues <= fifo_head[7];
      hdr_ctu_filters <= fifo_head[8];
    end
  end

endmodule
