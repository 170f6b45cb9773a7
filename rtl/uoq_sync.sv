// ============================================================================
// uoq_sync.sv : two-flop synchronizer for single bits
// ============================================================================

module uoq_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  // The stages carry no reset, so the chain stays a plain synchronizer. Every
  // source is reset in its own domain and the chain settles within two edges,
  // well inside every reset period.
  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= d;
    stage2_q <= stage1_q;
  end

  assign q = stage2_q;

endmodule
