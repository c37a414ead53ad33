// Left and above neighbor entries of one engine, with their line-buffer prefetch and write-back.
module ctd_neighbor_store (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         row_start,
  input  logic [15:0]  row_seq,
  input  logic [5:0]   row_last_ctu,
  input  logic [13:0]  pic_width,
  output logic         ctu_ready,
  input  logic         ctu_begin,
  input  logic         ctu_end,
  output logic         row_written,
  input  logic [4:0]   left_index_0,
  output logic [16:0]  left_luma_0,
  output logic [8:0]   left_chroma_0,
  input  logic [4:0]   left_index_1,
  output logic [16:0]  left_luma_1,
  output logic [8:0]   left_chroma_1,
  input  logic [4:0]   above_index_0,
  output logic [16:0]  above_luma_0,
  output logic [8:0]   above_chroma_0,
  input  logic [4:0]   above_index_1,
  output logic [16:0]  above_luma_1,
  output logic [8:0]   above_chroma_1,
  input  logic         write_valid,
  input  logic         write_chroma,
  input  logic [4:0]   write_column,
  input  logic [4:0]   write_row,
  input  logic [4:0]   write_columns,
  input  logic [4:0]   write_rows,
  input  logic [16:0]  write_entry,
  output logic         lb_req_valid,
  input  logic         lb_req_ready,
  output logic         lb_req_write,
  output logic         lb_req_chroma,
  output logic [10:0]  lb_req_column,
  output logic [31:0]  lb_req_wdata,
  input  logic         lb_rsp_valid,
  input  logic [31:0]  lb_rsp_rdata,
  output logic [15:0]  wpp_seq,
  output logic [6:0]   wpp_count,
  input  logic [15:0]  wpp_above_seq,
  input  logic [6:0]   wpp_above_count,
  output logic         wait_above
);

  // A CTU's columns are walked as luma columns 0 to 2*span+1, then chroma
  // words 0 to span, where span is the CTU's last chroma word inside the picture.
  function automatic logic segment_last(
    input logic       chroma,
    input logic [4:0] index,
    input logic [3:0] span
  );
    return chroma ? (index[3:0] == span) : (index == {span, 1'b1});
  endfunction

  // ARRAY STATE
  logic                    current;        // above arrays of the CTU in progress
  logic [1:0]              dirty;          // above array waits for its write-back
  logic [1:0][3:0]         array_span;     // last chroma word of the CTU each above array holds
  logic [31:0][16:0]       left_luma;
  logic [31:0][8:0]        left_chroma;
  logic [1:0][31:0][16:0]  above_luma;
  logic [1:0][31:0][8:0]   above_chroma;

  // LOAD STATE
  logic [5:0]  next_ctu;                   // CTU that the next ctu_begin starts
  logic        loads_left;
  logic        load_issue;                 // reads still to be issued
  logic        load_busy;                  // reads issued or awaited
  logic        load_chroma;
  logic [4:0]  load_index;
  logic [3:0]  load_span;
  logic        response_valid;
  logic [17:0] response_data;
  logic        response_chroma;
  logic [4:0]  response_index;
  logic        wpp_open;
  logic        wpp_closed;

  // WRITE-BACK STATE
  logic        writeback_array;
  logic [5:0]  writeback_ctu;
  logic        writeback_chroma;
  logic [4:0]  writeback_index;
  logic        lb_req_last;                // last write of a CTU's write-back

  // LOOKUPS
  assign left_luma_0 = left_luma[left_index_0];
  assign left_chroma_0 = left_chroma[left_index_0];
  assign left_luma_1 = left_luma[left_index_1];
  assign left_chroma_1 = left_chroma[left_index_1];

  // The array select comes last, so that current, which has a large fan-out,
  // only drives the final 2:1 stage.
  assign above_luma_0 = current ? above_luma[1][above_index_0] : above_luma[0][above_index_0];
  assign above_chroma_0 = current ? above_chroma[1][above_index_0] : above_chroma[0][above_index_0];
  assign above_luma_1 = current ? above_luma[1][above_index_1] : above_luma[0][above_index_1];
  assign above_chroma_1 = current ? above_chroma[1][above_index_1] : above_chroma[0][above_index_1];

  // COVERED RANGE OF A WRITE
  logic [5:0]  row_end;
  logic [5:0]  column_end;
  logic [31:0] row_mask;
  logic [31:0] column_mask;
  logic        luma_write;
  logic        chroma_write;

  assign row_end = {1'b0, write_row} + {1'b0, write_rows};
  assign column_end = {1'b0, write_column} + {1'b0, write_columns};
  assign row_mask = ({32{1'b1}} << write_row) & ~({32{1'b1}} << row_end);
  assign column_mask = ({32{1'b1}} << write_column) & ~({32{1'b1}} << column_end);
  assign luma_write = write_valid & ~write_chroma;
  assign chroma_write = write_valid & write_chroma;

  // RESPONSE TARGET
  logic        response_luma;
  logic        response_pair;
  logic [31:0] response_column;
  logic [15:0] response_word;

  assign response_luma = response_valid & ~response_chroma;
  assign response_pair = response_valid & response_chroma;
  assign response_column = 32'd1 << response_index;
  assign response_word = 16'd1 << response_index[3:0];

  // LEFT ARRAYS
  for (genvar i = 0; i < 32; i++) begin : gen_left
    logic        luma_clock;
    logic        chroma_clock;
    logic [16:0] luma_entry;
    logic [8:0]  chroma_entry;

    ctd_clock_gate u_luma_gate (
      .clk         (clk),
      .enable      (luma_write & row_mask[i]),
      .test_enable (scan_en),
      .force_on    (core_reset),
      .gated_clock (luma_clock)
    );

    ctd_clock_gate u_chroma_gate (
      .clk         (clk),
      .enable      (chroma_write & row_mask[i]),
      .test_enable (scan_en),
      .force_on    (core_reset),
      .gated_clock (chroma_clock)
    );

    always_ff @(posedge luma_clock) luma_entry <= write_entry;
    always_ff @(posedge chroma_clock) chroma_entry <= write_entry[8:0];

    assign left_luma[i] = luma_entry;
    assign left_chroma[i] = chroma_entry;
  end

  // ABOVE ARRAYS
  // The CTU in progress writes the current array while line-buffer reads fill
  // the other one, so each array takes its data from one source at a time.
  for (genvar a = 0; a < 2; a++) begin : gen_above
    logic        in_use;
    logic [16:0] luma_data;
    logic [8:0]  left_data;
    logic [8:0]  right_data;

    assign in_use = current == a;
    assign luma_data = in_use ? write_entry : response_data[16:0];
    assign left_data = in_use ? write_entry[8:0] : response_data[8:0];
    assign right_data = in_use ? write_entry[8:0] : response_data[17:9];

    for (genvar i = 0; i < 32; i++) begin : gen_column
      logic        luma_clock;
      logic        chroma_clock;
      logic [16:0] luma_entry;
      logic [8:0]  chroma_entry;

      ctd_clock_gate u_luma_gate (
        .clk         (clk),
        .enable      (in_use ? luma_write & column_mask[i] : response_luma & response_column[i]),
        .test_enable (scan_en),
        .force_on    (core_reset),
        .gated_clock (luma_clock)
      );

      ctd_clock_gate u_chroma_gate (
        .clk         (clk),
        .enable      (in_use ? chroma_write & column_mask[i] : response_pair & response_word[i / 2]),
        .test_enable (scan_en),
        .force_on    (core_reset),
        .gated_clock (chroma_clock)
      );

      always_ff @(posedge luma_clock) luma_entry <= luma_data;
      always_ff @(posedge chroma_clock) chroma_entry <= (i % 2 == 1) ? right_data : left_data;

      assign above_luma[a][i] = luma_entry;
      assign above_chroma[a][i] = chroma_entry;
    end
  end

  // WAVEFRONT TEST
  // The test is registered, so it is blanked for the cycle in which row_start
  // or ctu_begin changes the CTU that it is taken for.
  logic [15:0] seq_distance;
  logic        above_later;
  logic        above_same;
  logic        wpp_pass;

  assign seq_distance = wpp_above_seq - wpp_seq + 16'd1;
  assign above_later = (seq_distance != 16'd0) & ~seq_distance[15];
  assign above_same = seq_distance == 16'd0;
  assign wpp_pass = above_later | (above_same & (wpp_above_count > {1'b0, next_ctu}));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      wpp_open <= 1'b0;
      wpp_closed <= 1'b0;
    end else begin
      wpp_open <= ~row_start & ~ctu_begin & wpp_pass;
      wpp_closed <= ~row_start & ~ctu_begin & ~wpp_pass;
    end
  end

  // LOAD START
  logic load_wanted;
  logic load_start;

  assign load_wanted = loads_left & ~load_busy & ~ctu_ready & ~dirty[~current];
  assign load_start = load_wanted & wpp_open;
  assign wait_above = load_wanted & wpp_closed;

  always_ff @(posedge clk) begin
    load_span <= (next_ctu == row_last_ctu) ? pic_width[6:3] - 4'd1 : 4'd15;
  end

  // REQUEST SELECTION
  // Reads of the next CTU go first because the syntax side may soon wait for
  // them, while a write-back only holds the row below.
  logic        request_free;
  logic        issue_load;
  logic        issue_writeback;
  logic        request_transfer;
  logic        load_last;
  logic        writeback_last;
  logic        writeback_final;
  logic        request_chroma;
  logic [5:0]  request_ctu;
  logic [4:0]  request_index;
  logic [17:0] writeback_data;

  assign request_free = ~lb_req_valid | lb_req_ready;
  assign issue_load = request_free & load_issue;
  assign issue_writeback = request_free & ~load_issue & dirty[writeback_array];
  assign request_transfer = lb_req_valid & lb_req_ready;
  assign load_last = segment_last(load_chroma, load_index, load_span);
  assign writeback_last = segment_last(writeback_chroma, writeback_index, array_span[writeback_array]);
  assign writeback_final = writeback_chroma & writeback_last;
  assign request_chroma = load_issue ? load_chroma : writeback_chroma;
  assign request_ctu = load_issue ? next_ctu : writeback_ctu;
  assign request_index = load_issue ? load_index : writeback_index;

  always_comb begin
    if (writeback_chroma) begin
      writeback_data[8:0] = above_chroma[writeback_array][{writeback_index[3:0], 1'b0}];
      writeback_data[17:9] = above_chroma[writeback_array][{writeback_index[3:0], 1'b1}];
    end else begin
      writeback_data = {1'b0, above_luma[writeback_array][writeback_index]};
    end
  end

  // REQUEST REGISTER
  logic        request_clock;
  logic [17:0] request_data;

  ctd_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_free & (load_issue | dirty[writeback_array] | lb_req_valid)),
    .test_enable (scan_en),
    .force_on    (core_reset),
    .gated_clock (request_clock)
  );

  always_ff @(posedge request_clock) begin
    if (core_reset) begin
      lb_req_valid <= 1'b0;
    end else begin
      lb_req_valid <= issue_load | issue_writeback;
    end
  end

  always_ff @(posedge request_clock) begin
    lb_req_write <= ~load_issue;
    lb_req_chroma <= request_chroma;
    lb_req_column <= request_chroma ? {1'b0, request_ctu, request_index[3:0]} : {request_ctu, request_index};
    lb_req_last <= ~load_issue & writeback_final;
    request_data <= writeback_data;
  end

  assign lb_req_wdata = {14'd0, request_data};

  // RESPONSE REGISTER
  always_ff @(posedge clk) begin
    if (core_reset) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= lb_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_data <= lb_rsp_rdata[17:0];
  end

  // LOAD SEQUENCING
  logic response_last;

  assign response_last = segment_last(response_chroma, response_index, load_span);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      current <= 1'b0;
      next_ctu <= 6'd0;
      loads_left <= 1'b0;
      ctu_ready <= 1'b0;
      load_issue <= 1'b0;
      load_busy <= 1'b0;
      load_chroma <= 1'b0;
      load_index <= 5'd0;
      response_chroma <= 1'b0;
      response_index <= 5'd0;
    end else begin
      if (row_start) begin
        next_ctu <= 6'd0;
        loads_left <= 1'b1;
      end else if (ctu_begin) begin
        current <= ~current;
        next_ctu <= next_ctu + 6'd1;
        loads_left <= next_ctu != row_last_ctu;
      end

      if (load_start) begin
        load_issue <= 1'b1;
        load_busy <= 1'b1;
      end

      if (issue_load) begin
        load_chroma <= load_chroma ^ load_last;
        load_index <= load_last ? 5'd0 : load_index + 5'd1;
        if (load_chroma & load_last) begin
          load_issue <= 1'b0;
        end
      end

      if (response_valid) begin
        response_chroma <= response_chroma ^ response_last;
        response_index <= response_last ? 5'd0 : response_index + 5'd1;
        if (response_chroma & response_last) begin
          load_busy <= 1'b0;
        end
      end

      if (row_start | ctu_begin) begin
        ctu_ready <= 1'b0;
      end else if (response_valid & response_chroma & response_last) begin
        ctu_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      array_span[~current] <= load_span;
    end
  end

  // WRITE-BACK SEQUENCING
  // Write-backs alternate between the arrays in CTU order, so the array that
  // holds the row's first CTU is taken at row_start and toggled after each one.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      dirty <= 2'b00;
      writeback_array <= 1'b0;
      writeback_ctu <= 6'd0;
      writeback_chroma <= 1'b0;
      writeback_index <= 5'd0;
    end else begin
      if (row_start) begin
        writeback_array <= ~current;
        writeback_ctu <= 6'd0;
      end

      if (issue_writeback) begin
        writeback_chroma <= writeback_chroma ^ writeback_last;
        writeback_index <= writeback_last ? 5'd0 : writeback_index + 5'd1;
        if (writeback_final) begin
          dirty[writeback_array] <= 1'b0;
          writeback_array <= ~writeback_array;
          writeback_ctu <= writeback_ctu + 6'd1;
        end
      end

      if (ctu_end) begin
        dirty[current] <= 1'b1;
      end
    end
  end

  // PUBLICATION
  // The row's last CTU publishes 64 rather than its own count, so that a
  // following row of a wider picture is never held by this one.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      wpp_seq <= 16'hFFFF;
      wpp_count <= 7'd64;
      row_written <= 1'b0;
    end else if (row_start) begin
      wpp_seq <= row_seq;
      wpp_count <= 7'd0;
      row_written <= 1'b0;
    end else if (request_transfer & lb_req_last) begin
      if (wpp_count[5:0] == row_last_ctu) begin
        wpp_count <= 7'd64;
        row_written <= 1'b1;
      end else begin
        wpp_count <= wpp_count + 7'd1;
      end
    end
  end

  // ASSERTIONS
  // Sequencing rules of the syntax side
  assert property (@(posedge clk) disable iff (core_reset) ~ctu_begin | ctu_ready);
  assert property (@(posedge clk) disable iff (core_reset) ~ctu_end | ~dirty[current]);
  assert property (@(posedge clk) disable iff (core_reset) ~row_start | (dirty == 2'b00 & ~load_busy));
  assert property (@(posedge clk) disable iff (core_reset) ~write_valid | (row_end <= 6'd32 & column_end <= 6'd32));

  // Read data only for issued reads
  assert property (@(posedge clk) disable iff (core_reset) ~response_valid | load_busy);

endmodule
