// Context snapshot of one engine, read by the next engine.
module ctd_snapshot (
  input  logic        clk,
  input  logic        core_reset,

  // STORE SIDE, FROM THIS ENGINE
  output logic        store_allowed,
  input  logic        store_valid,
  input  logic [5:0]  store_addr,
  input  logic [27:0] store_data,
  input  logic        store_last,

  // LOAD SIDE, FROM THE NEXT ENGINE
  output logic        load_allowed,
  input  logic        load_valid,
  input  logic [5:0]  load_addr,
  input  logic        load_last,
  output logic [27:0] load_data
);

  logic        snapshot_valid;
  logic        load_pending;
  logic [27:0] read_data;

  // MACRO PORT
  // Stores and loads never meet because the flag admits only one side.
  ctd_sram_64x28 u_macro (
    .clk         (clk),
    .chip_enable (store_valid | load_valid),
    .write_enable(store_valid),
    .address     (store_valid ? store_addr : load_addr),
    .write_data  (store_data),
    .read_data   (read_data)
  );

  // SNAPSHOT-VALID FLAG
  always_ff @(posedge clk) begin
    if (core_reset) begin
      snapshot_valid <= 1'b0;
    end else if (store_valid && store_last) begin
      snapshot_valid <= 1'b1;
    end else if (load_valid && load_last) begin
      snapshot_valid <= 1'b0;
    end
  end

  assign store_allowed = !snapshot_valid;
  assign load_allowed = snapshot_valid;

  // LOAD DATA REGISTER
  // This register also carries the link from the last engine to engine 0
  // across the elbow, so every engine sees its data two cycles after the read.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      load_pending <= 1'b0;
    end else begin
      load_pending <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load_pending) begin
      load_data <= read_data;
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (core_reset) !(store_valid && snapshot_valid))
    else $error("snapshot stored while the previous one waits");
  assert property (@(posedge clk) disable iff (core_reset) !load_valid || snapshot_valid)
    else $error("snapshot loaded before it was stored");
  assert property (@(posedge clk) disable iff (core_reset) !(store_valid && load_valid))
    else $error("snapshot store and load in one cycle");

endmodule
