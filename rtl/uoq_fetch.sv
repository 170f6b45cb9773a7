// ============================================================================
// uoq_fetch.sv : fetch port input registers and beat filter
// ============================================================================

module uoq_fetch (
  input  logic         clk,
  input  logic         reset,

  // fetch port
  input  logic         fetch_valid,
  input  logic         fetch_thread,
  input  logic [1:0]   fetch_epoch,
  input  logic [127:0] fetch_bytes,
  input  logic [15:0]  fetch_start,
  input  logic [15:0]  fetch_end,
  input  logic [15:0]  fetch_taken,
  input  logic [15:0]  fetch_tag,
  input  logic [1:0]   fetch_ready,

  // thread epochs and redirects
  input  logic [1:0]   epoch0,
  input  logic [1:0]   epoch1,
  input  logic [1:0]   redirect,

  // byte queue writes
  output logic         write_valid0,
  output logic         write_valid1,
  output logic [191:0] write_row
);

  // port registers
  // The port feeds these flops with no gate in front, so none of them has a
  // reset. The ready copy is cleared instead and masks the beat.
  logic         valid_q;
  logic         thread_q;
  logic [1:0]   epoch_q;
  logic [191:0] row_q;
  logic [1:0]   ready_q;

  always_ff @(posedge clk) begin
    valid_q  <= fetch_valid;
    thread_q <= fetch_thread;
    epoch_q  <= fetch_epoch;
    row_q    <= {fetch_tag, fetch_taken, fetch_end, fetch_start, fetch_bytes};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 2'b00;
    end else begin
      ready_q <= fetch_ready;
    end
  end

  // A beat of the thread that stood on the port unaccepted at its latest
  // redirect is old path. Fetch holds it there until it is accepted, however
  // many redirects pass, so it is dropped by this mark and not by its epoch,
  // which can wrap back to the thread's.
  logic [1:0] held_q;
  logic [1:0] held_next;

  for (genvar t = 0; t < 2; t++) begin : gen_held
    logic offered;

    assign offered = valid_q & (thread_q == 1'(t));

    always_comb begin
      if (redirect[t]) begin
        held_next[t] = offered & ~ready_q[t];
      end else if (offered && ready_q[t]) begin
        held_next[t] = 1'b0;
      end else begin
        held_next[t] = held_q[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_q <= 2'b00;
    end else begin
      held_q <= held_next;
    end
  end

  // accepted beat filter
  // A beat registered in its thread's flush cycle still shows the old epoch.
  // It is written at the edge that empties the queue, so it is lost with the
  // rest of the thread's rows.
  logic       accepted;
  logic [1:0] thread_epoch;
  logic       keep;

  assign accepted     = valid_q & ready_q[thread_q];
  assign thread_epoch = thread_q ? epoch1 : epoch0;
  assign keep         = accepted & (epoch_q == thread_epoch) & ~held_q[thread_q];

  assign write_valid0 = keep & ~thread_q;
  assign write_valid1 = keep & thread_q;
  assign write_row    = row_q;

endmodule
