// ============================================================================
// uoq_sram_64x64.sv : 64x64 register file macro with BIST input mux
// ============================================================================

module uoq_sram_64x64 (
  input  logic        clk,
  input  logic        bist_select,

  // functional ports
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,

  // BIST ports
  input  logic        bist_ren,
  input  logic [5:0]  bist_raddr,
  input  logic        bist_wen,
  input  logic [5:0]  bist_waddr,
  input  logic [63:0] bist_wdata
);

  logic        ram_ren;
  logic [5:0]  ram_raddr;
  logic        ram_wen;
  logic [5:0]  ram_waddr;
  logic [63:0] ram_wdata;

  // input mux
  assign ram_ren   = bist_select ? bist_ren   : ren;
  assign ram_raddr = bist_select ? bist_raddr : raddr;
  assign ram_wen   = bist_select ? bist_wen   : wen;
  assign ram_waddr = bist_select ? bist_waddr : waddr;
  assign ram_wdata = bist_select ? bist_wdata : wdata;

  fakeregfile_64x64 u_ram (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ram_ren),
    .raddr_in  (ram_raddr),
    .rdata_out (rdata),
    .wen_in    (ram_wen),
    .waddr_in  (ram_waddr),
    .wdata_in  (ram_wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
