// ============================================================================
// uoq_tap.sv : IEEE 1149.1 TAP with IDCODE, BYPASS and MBIST
// ============================================================================

module uoq_tap (
  // TAP port, tck domain
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  output logic        tap_tdo_en,

  // BIST control, tck domain
  output logic        bist_select,
  output logic        bist_start,

  // BIST status, clk domain
  input  logic        bist_active,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_done_start,
  input  logic [13:0] bist_fail
);

  // ==========================================================================
  // Codes
  // ==========================================================================

  localparam logic [3:0]  TEST_LOGIC_RESET = 4'h0;
  localparam logic [3:0]  RUN_TEST_IDLE    = 4'h1;
  localparam logic [3:0]  SELECT_DR        = 4'h2;
  localparam logic [3:0]  CAPTURE_DR       = 4'h3;
  localparam logic [3:0]  SHIFT_DR         = 4'h4;
  localparam logic [3:0]  EXIT1_DR         = 4'h5;
  localparam logic [3:0]  PAUSE_DR         = 4'h6;
  localparam logic [3:0]  EXIT2_DR         = 4'h7;
  localparam logic [3:0]  UPDATE_DR        = 4'h8;
  localparam logic [3:0]  SELECT_IR        = 4'h9;
  localparam logic [3:0]  CAPTURE_IR       = 4'hA;
  localparam logic [3:0]  SHIFT_IR         = 4'hB;
  localparam logic [3:0]  EXIT1_IR         = 4'hC;
  localparam logic [3:0]  PAUSE_IR         = 4'hD;
  localparam logic [3:0]  EXIT2_IR         = 4'hE;
  localparam logic [3:0]  UPDATE_IR        = 4'hF;

  localparam logic [3:0]  IR_IDCODE        = 4'b0001;
  localparam logic [3:0]  IR_MBIST         = 4'b1000;
  localparam logic [3:0]  IR_CAPTURE       = 4'b0001;

  localparam logic [31:0] IDCODE_VALUE     = 32'h25551001;

  // ==========================================================================
  // Controller
  // ==========================================================================

  logic [3:0] state_q;
  logic [3:0] state_next;

  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tap_tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tap_tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       state_next = tap_tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tap_tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tap_tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tap_tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tap_tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tap_tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tap_tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tap_tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tap_tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tap_tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tap_tms ? UPDATE_IR        : SHIFT_IR;
      default:          state_next = tap_tms ? SELECT_DR        : RUN_TEST_IDLE;
    endcase
  end

  // trst_n acts on the controller directly, with no synchronizer, so that a
  // TMS sequence can start at the first tck edge after its release.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // ==========================================================================
  // Instruction register
  // ==========================================================================

  logic [3:0] ir_shift_q;
  logic [3:0] ir_q;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift_q <= IR_CAPTURE;
    end else if (state_q == CAPTURE_IR) begin
      ir_shift_q <= IR_CAPTURE;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {tap_tdi, ir_shift_q[3:1]};
    end
  end

  // IEEE 1149.1 updates at the falling edge in Update-IR and resets at the
  // falling edge in Test-Logic-Reset, so TCK may stop low in either state
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == TEST_LOGIC_RESET) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == UPDATE_IR) begin
      ir_q <= ir_shift_q;
    end
  end

  // ==========================================================================
  // BIST status into tck
  // ==========================================================================

  logic active_sync;
  logic busy_sync;
  logic done_sync;
  logic done_start_sync;

  uoq_sync u_active_sync (
    .clk (tck),
    .d   (bist_active),
    .q   (active_sync)
  );

  uoq_sync u_busy_sync (
    .clk (tck),
    .d   (bist_busy),
    .q   (busy_sync)
  );

  uoq_sync u_done_sync (
    .clk (tck),
    .d   (bist_done),
    .q   (done_sync)
  );

  uoq_sync u_done_start_sync (
    .clk (tck),
    .d   (bist_done_start),
    .q   (done_start_sync)
  );

  // ==========================================================================
  // Data registers
  // ==========================================================================

  // One shift register serves every data register. Bit 0 goes to tap_tdo,
  // and tap_tdi enters at the top bit of the selected register.
  logic        select_idcode;
  logic        select_mbist;
  logic [31:0] dr_q;
  logic [16:0] mbist_capture;
  logic        select_q;
  logic        start_q;

  assign select_idcode = ir_q == IR_IDCODE;
  assign select_mbist  = ir_q == IR_MBIST;

  // done counts only for the latest start, which the core returns with it.
  // The fail flags change only during a run, and the start toggle below
  // clears done here before the core can take the start.
  logic run_done;

  assign run_done      = done_sync && (done_start_sync == start_q);
  assign mbist_capture = {bist_fail & {14{run_done}}, run_done, busy_sync, active_sync};

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_q <= 32'd0;
    end else if (state_q == CAPTURE_DR) begin
      if (select_idcode) begin
        dr_q <= IDCODE_VALUE;
      end else if (select_mbist) begin
        dr_q <= {15'd0, mbist_capture};
      end else begin
        dr_q <= 32'd0;
      end
    end else if (state_q == SHIFT_DR) begin
      if (select_idcode) begin
        dr_q <= {tap_tdi, dr_q[31:1]};
      end else if (select_mbist) begin
        dr_q <= {15'd0, tap_tdi, dr_q[16:1]};
      end else begin
        dr_q <= {31'd0, tap_tdi};
      end
    end
  end

  // ==========================================================================
  // MBIST control
  // ==========================================================================

  // The select updates at the falling edge in Update-DR and the start toggles
  // at the rising edge that leaves it, so the select reaches the core first.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      select_q <= 1'b0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      select_q <= 1'b0;
    end else if (state_q == UPDATE_DR && select_mbist) begin
      select_q <= dr_q[0];
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_q <= 1'b0;
    end else if (state_q == UPDATE_DR && select_mbist && dr_q[0] && dr_q[1]) begin
      start_q <= !start_q;
    end
  end

  assign bist_select = select_q;
  assign bist_start  = start_q;

  // ==========================================================================
  // Test data out, falling edge
  // ==========================================================================

  logic tdo_q;
  logic tdo_en_q;

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q    <= 1'b0;
      tdo_en_q <= 1'b0;
    end else begin
      tdo_q    <= (state_q == SHIFT_IR) ? ir_shift_q[0] : dr_q[0];
      tdo_en_q <= (state_q == SHIFT_IR) || (state_q == SHIFT_DR);
    end
  end

  assign tap_tdo    = tdo_q;
  assign tap_tdo_en = tdo_en_q;

endmodule
