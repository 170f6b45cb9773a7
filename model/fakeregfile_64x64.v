// ============================================================================
// fakeregfile_64x64.v : simulation model of the 64x64 1R1W register file
// ============================================================================

module fakeregfile_64x64 (
  rclk,
  wclk,
  ren_in,
  raddr_in,
  rdata_out,
  wen_in,
  waddr_in,
  wdata_in,
  wmask_in
);

  input         rclk;
  input         wclk;
  input         ren_in;
  input  [5:0]  raddr_in;
  output [63:0] rdata_out;
  input         wen_in;
  input  [5:0]  waddr_in;
  input  [63:0] wdata_in;
  input  [63:0] wmask_in;

  reg    [63:0] mem [0:63];
  reg    [63:0] rdata_q;

  // read port, holds its word while ren_in is low
  always @(posedge rclk) begin
    if (ren_in)
      rdata_q <= mem[raddr_in];
  end

  // write port, bit mask set for every bit written
  // Both ports use nonblocking updates, so a read and a write of one word at
  // the same edge return the old word.
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
  end

  assign rdata_out = rdata_q;

endmodule
