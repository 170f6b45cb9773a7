// ============================================================================
// uoq_reset.sv : core reset period and reset outputs
// ============================================================================

module uoq_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,

  output logic reset,
  output logic fetch_reset,
  output logic ren_reset
);

  // rst_n synchronizer
  logic rst_sync_n;

  uoq_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_sync_n)
  );

  // period counter
  // The counter saturates at 15, so the period ends 16 cycles after the
  // synchronizer releases and 18 edges after rst_n rises.
  logic [3:0] count_q;
  logic       period_next;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      count_q <= 4'd0;
    end else if (count_q != 4'd15) begin
      count_q <= count_q + 4'd1;
    end
  end

  assign period_next = !rst_sync_n || (count_q != 4'd15);

  // period outputs
  // The core reset is taken straight from the period term, so the core
  // registers clear at the same edge at which the output flops rise and
  // run normally from the edge at which they fall. Each output port gets a
  // flop of its own, marked keep so that synthesis does not merge them.
  logic fetch_reset_q;
  logic ren_reset_q;

  (* keep *)
  always_ff @(posedge clk) begin
    fetch_reset_q <= period_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    ren_reset_q <= period_next;
  end

  assign reset       = period_next;
  assign fetch_reset = fetch_reset_q;
  assign ren_reset   = ren_reset_q;

endmodule
