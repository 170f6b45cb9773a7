// ============================================================================
// uoq_flush.sv : redirects, epochs, drain control and micro-op input
// ============================================================================

module uoq_flush
  import uoq_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             bist_active,

  // redirects from the branch unit
  input  logic                             redir_valid,
  input  logic                             redir_thread,

  // micro-ops from the decoders
  input  logic [WINDOWS-1:0]               uop_valid,
  input  logic [WINDOWS-1:0][UOP_BITS-1:0] uop_data,
  input  logic                             uop_thread,
  input  logic [1:0]                       uop_epoch,

  // windows loaded by the aligner
  input  logic                             win_load,
  input  logic                             win_load_thread,
  input  logic [2:0]                       win_load_count,

  // bank queues
  input  logic [8:0]                       queue_count0,
  input  logic [8:0]                       queue_count1,
  input  logic [1:0]                       write_column0,
  input  logic [1:0]                       write_column1,

  // thread control
  output logic [1:0]                       redirect,
  output logic [1:0]                       flush,
  output logic [1:0]                       epoch0,
  output logic [1:0]                       epoch1,
  output logic [2:0]                       win_allow0,
  output logic [2:0]                       win_allow1,

  // micro-ops to the queues
  output logic [2:0]                       write_count0,
  output logic [2:0]                       write_count1,
  output logic [WINDOWS-1:0][UOP_BITS-1:0] write_data,
  output logic [2:0]                       uop_error_count
);

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  // The port flops have no reset, so that each port drives a flop and
  // nothing else. The core leaves reset one cycle before the reset period
  // ends at the ports, so what they capture in the last port cycle of the
  // period is dropped through a two-cycle delay of reset.
  logic                             redir_valid_q;
  logic                             redir_thread_q;
  logic [WINDOWS-1:0]               uop_valid_q;
  logic                             uop_thread_q;
  logic [1:0]                       uop_epoch_q;
  logic [WINDOWS-1:0][UOP_BITS-1:0] uop_data_q;

  always_ff @(posedge clk) begin
    redir_valid_q  <= redir_valid;
    redir_thread_q <= redir_thread;
    uop_valid_q    <= uop_valid;
    uop_thread_q   <= uop_thread;
    uop_epoch_q    <= uop_epoch;
    uop_data_q     <= uop_data;
  end

  logic [1:0] reset_q;
  logic       bist_q;

  always_ff @(posedge clk) begin
    reset_q <= {reset_q[0], reset};
    if (reset) begin
      bist_q <= 1'b0;
    end else begin
      bist_q <= bist_active;
    end
  end

  logic ignore_input;
  logic bist_exit;

  assign ignore_input = reset | reset_q[1];
  assign bist_exit    = bist_q & ~bist_active;

  // lane to bank rotation by the thread's write pointer
  logic [1:0] write_column;

  assign write_column = uop_thread_q ? write_column1 : write_column0;

  for (genvar bank = 0; bank < WINDOWS; bank++) begin : gen_rotate
    assign write_data[bank] = uop_data_q[2'(bank) - write_column];
  end

  // --------------------------------------------------------------------------
  // Returning micro-ops
  // --------------------------------------------------------------------------

  logic [2:0] arrived;

  always_comb begin
    arrived = 3'd0;
    for (int lane = 0; lane < WINDOWS; lane++) begin
      arrived = arrived + {2'd0, uop_valid_q[lane]};
    end
  end

  logic [1:0][1:0] epoch;
  logic [1:0][2:0] written;
  logic [1:0][2:0] errors;
  logic [1:0][2:0] allow;

  for (genvar t = 0; t < 2; t++) begin : gen_thread
    localparam logic THREAD = 1'(t);

    logic [8:0] outstanding;
    logic [8:0] sent;
    logic       draining;
    logic       mine;
    logic       stale;
    logic [2:0] returned;

    // ------------------------------------------------------------------------
    // Flush and epoch
    // ------------------------------------------------------------------------

    assign redirect[t] = redir_valid_q & (redir_thread_q == THREAD) & ~ignore_input;
    assign flush[t]    = redirect[t] | bist_exit;

    always_ff @(posedge clk) begin
      if (reset) begin
        epoch[t] <= 2'd0;
      end else if (redirect[t]) begin
        epoch[t] <= epoch[t] + 2'd1;
      end
    end

    // ------------------------------------------------------------------------
    // Micro-op checks
    // ------------------------------------------------------------------------

    assign mine  = (uop_thread_q == THREAD) & ~ignore_input;
    assign stale = uop_epoch_q != epoch[t];

    // One window retired per micro-op, while any is outstanding. A micro-op
    // is judged a cycle after the port, when the windows loaded at the last
    // edge are already outstanding but not yet on the port, so it is matched
    // against sent, the count without them.
    always_comb begin
      if (!mine) begin
        returned = 3'd0;
      end else if (sent < {6'd0, arrived}) begin
        returned = sent[2:0];
      end else begin
        returned = arrived;
      end
    end

    // queue write
    always_comb begin
      if (flush[t] || draining || bist_active || stale) begin
        written[t] = 3'd0;
      end else begin
        written[t] = returned;
      end
    end

    // decoder contract breaks
    always_comb begin
      if (!mine) begin
        errors[t] = 3'd0;
      end else if (stale && !draining) begin
        errors[t] = arrived;
      end else begin
        errors[t] = arrived - returned;
      end
    end

    // ------------------------------------------------------------------------
    // Outstanding windows and drain
    // ------------------------------------------------------------------------

    // A flush drains for at least one cycle, which ends at once when nothing
    // was outstanding. Windows loaded in the flush cycle are counted.
    logic [2:0] loaded;
    logic       draining_next;

    assign loaded        = (win_load && win_load_thread == THREAD) ? win_load_count : 3'd0;
    assign draining_next = flush[t] | (draining & (outstanding != {6'd0, returned}));

    always_ff @(posedge clk) begin
      if (reset) begin
        outstanding <= 9'd0;
        sent        <= 9'd0;
        draining    <= 1'b0;
      end else begin
        outstanding <= outstanding - {6'd0, returned} + {6'd0, loaded};
        sent        <= outstanding - {6'd0, returned};
        draining    <= draining_next;
      end
    end

    // ------------------------------------------------------------------------
    // Window allowance
    // ------------------------------------------------------------------------

    // Every allowed window holds a bank queue entry for its micro-op. Head
    // buffer entries are left out of the sum, so the bank queue alone never
    // overflows. The windows loaded in this cycle were allowed in the last
    // one and are not yet outstanding, so they are added. The allowance of
    // this cycle is counted as if fully used, because the aligner's search
    // result arrives too late to enter the sum.
    logic [8:0] queue_count;
    logic [9:0] claimed;
    logic [2:0] allow_next;

    assign queue_count = (t == 0) ? queue_count0 : queue_count1;
    assign claimed     = {1'b0, outstanding} + {7'd0, loaded} + {1'b0, queue_count} + {7'd0, allow[t]};

    always_comb begin
      if (bist_active || draining_next) begin
        allow_next = 3'd0;
      end else if (claimed <= 10'(UOPQ_ENTRIES - WINDOWS)) begin
        allow_next = 3'(WINDOWS);
      end else begin
        allow_next = 3'(10'(UOPQ_ENTRIES) - claimed);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        allow[t] <= 3'd0;
      end else begin
        allow[t] <= allow_next;
      end
    end
  end

  assign epoch0          = epoch[0];
  assign epoch1          = epoch[1];
  assign write_count0    = written[0];
  assign write_count1    = written[1];
  assign win_allow0      = allow[0];
  assign win_allow1      = allow[1];

  // one thread a cycle
  assign uop_error_count = errors[0] | errors[1];

endmodule
