// ============================================================================
// uoq_steer.sv : fetch thread pick from stalls and occupancy
// ============================================================================

module uoq_steer (
  input  logic       clk,
  input  logic       reset,
  input  logic [1:0] fetch_stall,
  input  logic [6:0] byte_rows0,
  input  logic [6:0] byte_rows1,
  input  logic [8:0] uop_count0,
  input  logic [8:0] uop_count1,
  input  logic [6:0] byte_thresh,
  input  logic [8:0] uop_thresh,
  output logic       fetch_pick
);

  // stall port register
  logic [1:0] stall_q;

  always_ff @(posedge clk) begin
    stall_q <= fetch_stall;
  end

  // stalled threads
  logic [1:0] stalled;

  assign stalled[0] = stall_q[0] | (byte_rows0 > byte_thresh) | (uop_count0 > uop_thresh);
  assign stalled[1] = stall_q[1] | (byte_rows1 > byte_thresh) | (uop_count1 > uop_thresh);

  // occupancy in micro-op entries
  logic [9:0] occupancy0;
  logic [9:0] occupancy1;

  assign occupancy0 = {1'b0, byte_rows0, 2'b00} + {1'b0, uop_count0};
  assign occupancy1 = {1'b0, byte_rows1, 2'b00} + {1'b0, uop_count1};

  // pick
  logic pick_next;

  always_comb begin
    if (stalled == 2'b01) begin
      pick_next = 1'b1;
    end else if (stalled == 2'b10) begin
      pick_next = 1'b0;
    end else if (occupancy0 != occupancy1) begin
      pick_next = occupancy1 < occupancy0;
    end else begin
      pick_next = ~fetch_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_pick <= 1'b0;
    end else begin
      fetch_pick <= pick_next;
    end
  end

endmodule
