// ============================================================================
// uoq_reset_sync.sv : reset synchronizer, asynchronous assert, synchronous release
// ============================================================================

module uoq_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // held inactive during scan
  assign rst_n_out = stage2_q | scan_mode;

endmodule
