// Above-row line buffer: twelve banks behind the engines' crossbar.
module ctd_line_buffer #(
  parameter int ENGINES = 4
) (
  input  logic                     clk,
  input  logic                     core_reset,
  input  logic                     test_mode,
  input  logic [ENGINES-1:0]       req_valid,
  output logic [ENGINES-1:0]       req_ready,
  input  logic [ENGINES-1:0]       req_write,
  input  logic [ENGINES-1:0]       req_chroma,
  input  logic [ENGINES-1:0][10:0] req_column,
  input  logic [ENGINES-1:0][31:0] req_wdata,
  output logic [ENGINES-1:0]       rsp_valid,
  output logic [ENGINES-1:0][31:0] rsp_rdata,
  output logic [ENGINES-1:0]       write_pending
);

  localparam int LUMA_BANKS = 8;
  localparam int CHROMA_BANKS = 4;
  localparam int BANKS = LUMA_BANKS + CHROMA_BANKS;

  logic [BANKS-1:0]       bank_enable;
  logic [BANKS-1:0]       bank_write;
  logic [BANKS-1:0][7:0]  bank_address;
  logic [BANKS-1:0][31:0] bank_write_data;
  logic [BANKS-1:0][31:0] bank_read_data;

  ctd_crossbar #(
    .ENGINES     (ENGINES),
    .LUMA_BANKS  (LUMA_BANKS),
    .CHROMA_BANKS(CHROMA_BANKS)
  ) u_crossbar (
    .clk            (clk),
    .core_reset     (core_reset),
    .test_mode      (test_mode),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_write      (req_write),
    .req_chroma     (req_chroma),
    .req_column     (req_column),
    .req_wdata      (req_wdata),
    .rsp_valid      (rsp_valid),
    .rsp_rdata      (rsp_rdata),
    .write_pending  (write_pending),
    .bank_enable    (bank_enable),
    .bank_write     (bank_write),
    .bank_address   (bank_address),
    .bank_write_data(bank_write_data),
    .bank_read_data (bank_read_data)
  );

  // LUMA BANKS
  for (genvar b = 0; b < LUMA_BANKS; b++) begin : gen_luma
    ctd_sram_256x32 u_bank (
      .clk         (clk),
      .chip_enable (bank_enable[b]),
      .write_enable(bank_write[b]),
      .address     (bank_address[b]),
      .write_data  (bank_write_data[b]),
      .read_data   (bank_read_data[b])
    );
  end

  // CHROMA BANKS
  for (genvar b = 0; b < CHROMA_BANKS; b++) begin : gen_chroma
    ctd_sram_256x32 u_bank (
      .clk         (clk),
      .chip_enable (bank_enable[LUMA_BANKS+b]),
      .write_enable(bank_write[LUMA_BANKS+b]),
      .address     (bank_address[LUMA_BANKS+b]),
      .write_data  (bank_write_data[LUMA_BANKS+b]),
      .read_data   (bank_read_data[LUMA_BANKS+b])
    );
  end

endmodule
