// ============================================================================
// fakeregfile_64x64_stuck.sv : register file model with one stuck-at-1 cell
// ============================================================================

// The project's model, except that bit 5 of word 37 stays 1 in the one
// instance whose path contains the +stuck_macro= text.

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

  localparam logic [5:0]  STUCK_WORD = 6'd37;
  localparam logic [63:0] STUCK_BITS = 64'h20;

  reg    [63:0] mem [0:63];
  reg    [63:0] rdata_q;
  logic  [63:0] stuck_bits = 64'h0;

  // instance choice
  initial begin : choose
    string path;
    string target;
    path = $sformatf("%m");
    if ($value$plusargs("stuck_macro=%s", target))
      for (int start = 0; start + target.len() <= path.len(); start++)
        if (path.substr(start, start + target.len() - 1) == target)
          stuck_bits = STUCK_BITS;
  end

  always @(posedge rclk) begin
    if (ren_in)
      rdata_q <= mem[raddr_in];
  end

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in)
                       | (waddr_in == STUCK_WORD ? stuck_bits : 64'h0);
  end

  assign rdata_out = rdata_q;

endmodule
