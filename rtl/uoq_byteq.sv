// ============================================================================
// uoq_byteq.sv : per-thread byte queue of 64 fetch rows
// ============================================================================

module uoq_byteq
  import uoq_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             flush,
  input  logic             bist_active,

  // rows from the fetch registers
  input  logic             write_valid,
  input  logic [191:0]     write_row,
  output logic             ready,

  // rows to the aligner
  input  logic             row_request,
  output logic             row_valid,
  output logic [6:0]       byte_rows,

  // memory BIST
  input  logic             bist_select,
  input  logic             bist_ren,
  input  logic [5:0]       bist_raddr,
  input  logic             bist_wen,
  input  logic [5:0]       bist_waddr,
  input  logic [63:0]      bist_wdata,
  output logic [2:0][63:0] bank_rdata
);

  // pointers and row count
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [6:0] rows_next;
  logic       read_enable;

  // A row becomes readable one edge after its write, so a word is never
  // read at the edge that writes it.
  assign read_enable = row_request & (byte_rows != 7'd0) & ~flush;

  always_comb begin
    rows_next = byte_rows;
    if (write_valid) begin
      rows_next = rows_next + 7'd1;
    end
    if (read_enable) begin
      rows_next = rows_next - 7'd1;
    end
    if (flush) begin
      rows_next = 7'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | flush) begin
      write_pointer <= 6'd0;
      read_pointer  <= 6'd0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (read_enable) begin
        read_pointer <= read_pointer + 6'd1;
      end
    end
  end

  // ready and row count
  // Ready for the next cycle leaves room for a beat that may be accepted in
  // this cycle, because the port flops reach the queue one cycle later.
  always_ff @(posedge clk) begin
    if (reset) begin
      byte_rows <= 7'd0;
      ready     <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      byte_rows <= rows_next;
      ready     <= ~bist_active & (rows_next + {6'd0, ready} < 7'(BYTEQ_ROWS));
      row_valid <= read_enable;
    end
  end

  // banks
  uoq_sram_64x64 u_bank0 (
    .clk         (clk),
    .ren         (read_enable),
    .raddr       (read_pointer),
    .wen         (write_valid),
    .waddr       (write_pointer),
    .wdata       (write_row[63:0]),
    .rdata       (bank_rdata[0]),
    .bist_select (bist_select),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata)
  );

  uoq_sram_64x64 u_bank1 (
    .clk         (clk),
    .ren         (read_enable),
    .raddr       (read_pointer),
    .wen         (write_valid),
    .waddr       (write_pointer),
    .wdata       (write_row[127:64]),
    .rdata       (bank_rdata[1]),
    .bist_select (bist_select),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata)
  );

  uoq_sram_64x64 u_bank2 (
    .clk         (clk),
    .ren         (read_enable),
    .raddr       (read_pointer),
    .wen         (write_valid),
    .waddr       (write_pointer),
    .wdata       (write_row[191:128]),
    .rdata       (bank_rdata[2]),
    .bist_select (bist_select),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata)
  );

endmodule
