// Context macro of one engine with its write buffer, initialization and snapshot copies.
module ctd_context_store (
  input  logic        clk,
  input  logic        core_reset,
  // bin loop
  input  logic        ctx_read,
  input  logic [5:0]  bin_req_ctx,
  output logic [27:0] ctx_state,
  input  logic        ctx_update,
  input  logic [27:0] ctx_update_state,
  // commands
  input  logic        ctx_init,
  input  logic [5:0]  ctx_init_qp,
  input  logic        ctx_load,
  input  logic        ctx_store,
  output logic        ctx_busy,
  // own snapshot, store side
  input  logic        snap_store_allowed,
  output logic        snap_store_valid,
  output logic [5:0]  snap_store_addr,
  output logic [27:0] snap_store_data,
  output logic        snap_store_last,
  // previous engine's snapshot, load side
  input  logic        snap_load_allowed,
  output logic        snap_load_valid,
  output logic [5:0]  snap_load_addr,
  output logic        snap_load_last,
  input  logic [27:0] snap_load_data
);

  localparam logic [5:0] LAST_CONTEXT = 6'd47;

  typedef enum logic [2:0] {
    IDLE,
    INITIALIZE,
    STORE_DRAIN,
    STORE_READ,
    STORE_FLUSH,
    LOAD_WAIT,
    LOAD_READ,
    LOAD_FLUSH
  } command_t;

  // STATE
  command_t    command;
  logic [5:0]  sequence_index;
  logic [5:0]  init_qp;
  logic [1:0]  load_delay;        // snapshot reads in flight, by age
  logic [5:0]  load_index;        // address of the returning snapshot word
  logic        store_pending;     // a store read was issued last cycle
  logic [5:0]  store_index;
  logic        read_cycle;        // cycle A of a regular bin
  logic [5:0]  read_address;
  logic        buffer_valid;
  logic [5:0]  buffer_address;
  logic [27:0] buffer_state;

  // MACRO ACCESS
  // The bin's context address comes late in cycle B, so it enters through the
  // last mux before the macro. Every other source is registered.
  logic        write_back;
  logic        init_write;
  logic        load_write;
  logic        store_read;
  logic        own_access;
  logic [5:0]  own_address;
  logic [27:0] write_data;
  logic [27:0] init_word;
  logic        ram_enable;
  logic        ram_write;
  logic [5:0]  ram_address;
  logic [27:0] ram_data;

  assign write_back = buffer_valid & (read_cycle | (command == STORE_DRAIN));
  assign init_write = command == INITIALIZE;
  assign load_write = load_delay[1];
  assign store_read = command == STORE_READ;
  assign own_access = write_back | init_write | load_write | store_read;

  always_comb begin
    if (write_back) begin
      own_address = buffer_address;
      write_data = buffer_state;
    end else if (load_write) begin
      own_address = load_index;
      write_data = snap_load_data;
    end else begin
      own_address = sequence_index;
      write_data = init_word;
    end
  end

  assign ram_enable = own_access | ctx_read;
  assign ram_write = write_back | init_write | load_write;
  assign ram_address = own_access ? own_address : bin_req_ctx;

  ctd_context_init u_context_init (
    .context_index(sequence_index),
    .slice_qp(init_qp),
    .context_word(init_word)
  );

  ctd_sram_64x28 u_context_ram (
    .clk(clk),
    .chip_enable(ram_enable),
    .write_enable(ram_write),
    .address(ram_address),
    .write_data(write_data),
    .read_data(ram_data)
  );

  // WRITE BUFFER BYPASS
  assign ctx_state = (buffer_valid && buffer_address == read_address) ? buffer_state : ram_data;

  // COMMANDS
  logic start_init;
  logic start_load;
  logic start_store;
  logic last_index;

  assign start_init = (command == IDLE) & ctx_init;
  assign start_load = (command == IDLE) & ctx_load & !ctx_init;
  assign start_store = (command == IDLE) & ctx_store & !ctx_init & !ctx_load;
  assign last_index = sequence_index == LAST_CONTEXT;
  assign ctx_busy = command != IDLE;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      command <= IDLE;
    end else begin
      case (command)
        IDLE: begin
          if (start_init) begin
            command <= INITIALIZE;
          end else if (start_load) begin
            command <= LOAD_WAIT;
          end else if (start_store) begin
            command <= STORE_DRAIN;
          end
        end
        INITIALIZE: begin
          if (last_index) begin
            command <= IDLE;
          end
        end
        STORE_DRAIN: begin
          if (snap_store_allowed) begin
            command <= STORE_READ;
          end
        end
        STORE_READ: begin
          if (last_index) begin
            command <= STORE_FLUSH;
          end
        end
        STORE_FLUSH: begin
          if (snap_store_last) begin
            command <= IDLE;
          end
        end
        LOAD_WAIT: begin
          if (snap_load_allowed) begin
            command <= LOAD_READ;
          end
        end
        LOAD_READ: begin
          if (last_index) begin
            command <= LOAD_FLUSH;
          end
        end
        default: begin
          if (load_write && load_index == LAST_CONTEXT) begin
            command <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start_init) begin
      init_qp <= ctx_init_qp;
    end
    if (start_init || command == STORE_DRAIN || command == LOAD_WAIT) begin
      sequence_index <= 6'd0;
    end else if (init_write || store_read || command == LOAD_READ) begin
      sequence_index <= sequence_index + 6'd1;
    end
  end

  // BIN LOOP
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_cycle <= 1'b0;
      buffer_valid <= 1'b0;
    end else begin
      read_cycle <= ctx_read;
      if (start_init || start_load) begin
        buffer_valid <= 1'b0;
      end else if (ctx_update) begin
        buffer_valid <= 1'b1;
      end else if (write_back) begin
        buffer_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ctx_read) begin
      read_address <= bin_req_ctx;
    end
    if (ctx_update) begin
      buffer_address <= read_address;
      buffer_state <= ctx_update_state;
    end
  end

  // SNAPSHOT STORE
  always_ff @(posedge clk) begin
    if (core_reset) begin
      store_pending <= 1'b0;
      snap_store_valid <= 1'b0;
      snap_store_last <= 1'b0;
    end else begin
      store_pending <= store_read;
      snap_store_valid <= store_pending;
      snap_store_last <= store_pending & (store_index == LAST_CONTEXT);
    end
  end

  always_ff @(posedge clk) begin
    if (store_read) begin
      store_index <= sequence_index;
    end
    if (store_pending) begin
      snap_store_addr <= store_index;
      snap_store_data <= ram_data;
    end
  end

  // SNAPSHOT LOAD
  // The previous engine's snapshot answers exactly two cycles after each read.
  assign snap_load_valid = command == LOAD_READ;
  assign snap_load_addr = sequence_index;
  assign snap_load_last = snap_load_valid & last_index;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      load_delay <= 2'd0;
    end else begin
      load_delay <= {load_delay[0], snap_load_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (command == LOAD_WAIT) begin
      load_index <= 6'd0;
    end else if (load_write) begin
      load_index <= load_index + 6'd1;
    end
  end

endmodule
