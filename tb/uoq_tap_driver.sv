// ============================================================================
// uoq_tap_driver.sv : IEEE 1149.1 TAP driver and monitor
// ============================================================================

module uoq_tap_driver (
  input  logic tck,
  output logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo,
  input  logic tdo_en
);

  import uoq_model_pkg::*;

  typedef enum int {
    RESET, IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state;

  // TMS and TDI change on the falling edge, TDO is sampled this long after it
  localparam real SAMPLE_NS = 18.0;

  tap_state state;
  bit       armed;
  bit       reset_seen;
  bit       sampled_tdo;
  longint   checked;
  realtime  last_update_ns;

  initial begin
    trst_n         = 0;
    tms            = 1;
    tdi            = 0;
    state          = RESET;
    armed          = 0;
    reset_seen     = 1;
    sampled_tdo    = 0;
    checked        = 0;
    last_update_ns = 0;
  end

  function automatic tap_state next_state(tap_state now, bit select);
    case (now)
      RESET:      return select ? RESET     : IDLE;
      IDLE:       return select ? SELECT_DR : IDLE;
      SELECT_DR:  return select ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return select ? EXIT1_DR  : SHIFT_DR;
      SHIFT_DR:   return select ? EXIT1_DR  : SHIFT_DR;
      EXIT1_DR:   return select ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   return select ? EXIT2_DR  : PAUSE_DR;
      EXIT2_DR:   return select ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  return select ? SELECT_DR : IDLE;
      SELECT_IR:  return select ? RESET     : CAPTURE_IR;
      CAPTURE_IR: return select ? EXIT1_IR  : SHIFT_IR;
      SHIFT_IR:   return select ? EXIT1_IR  : SHIFT_IR;
      EXIT1_IR:   return select ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   return select ? EXIT2_IR  : PAUSE_IR;
      EXIT2_IR:   return select ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:  return select ? SELECT_DR : IDLE;
      default:    return RESET;
    endcase
  endfunction

  // ==========================================================================
  // Monitor
  // ==========================================================================

  always @(negedge trst_n) begin
    state      = RESET;
    reset_seen = 1;
  end

  always @(posedge tck) begin
    if (!trst_n) begin
      state = RESET;
    end else begin
      if (state == UPDATE_DR || state == UPDATE_IR)
        last_update_ns = $realtime;
      state      = next_state(state, tms);
      reset_seen = 0;
    end
  end

  // tap_tdo_en is high exactly in Shift-IR and Shift-DR. The cycle in which
  // trst_n falls is left out, because the reset acts between edges.
  always @(negedge tck) begin
    #(SAMPLE_NS);
    sampled_tdo = tdo;
    if (armed && trst_n && !reset_seen) begin
      checked++;
      if (tdo_en !== (state == SHIFT_DR || state == SHIFT_IR))
        bench_fail($sformatf("tap_tdo_en %0d in TAP state %s at %0.3f ns", tdo_en, state.name(), $realtime));
    end
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic tick(input bit select, input bit data, output bit out);
    @(negedge tck);
    tms = select;
    tdi = data;
    #(SAMPLE_NS + 0.5);
    out = sampled_tdo;
    @(posedge tck);
  endtask

  task automatic idle(input int cycles);
    bit out;
    for (int i = 0; i < cycles; i++)
      tick(0, 0, out);
  endtask

  task automatic go_idle();
    bit out;
    for (int i = 0; i < 5; i++)
      tick(1, 0, out);
    tick(0, 0, out);
  endtask

  // trst_n rises between a falling and a rising edge, so the first rising
  // edge after it already takes the first TMS bit of the next sequence
  task automatic pulse_reset(input int cycles);
    bit out;
    @(negedge tck);
    #(7.3);
    trst_n = 0;
    for (int i = 0; i < cycles; i++)
      @(negedge tck);
    tms = 0;
    tdi = 0;
    #(5.9);
    trst_n = 1;
    @(posedge tck);
  endtask

  // Data register scan from Run-Test/Idle back to it, least significant bit first
  task automatic scan_dr(input int length, input bit [63:0] data_in, output bit [63:0] data_out);
    bit out;
    data_out = 0;
    tick(1, 0, out);
    tick(0, 0, out);
    tick(0, 0, out);
    for (int i = 0; i < length; i++) begin
      tick(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    tick(1, 0, out);
    tick(0, 0, out);
  endtask

  // Data register scan that waits in Pause-DR after the first bits
  task automatic scan_dr_paused(input int length, input int first, input bit [63:0] data_in,
                                output bit [63:0] data_out);
    bit out;
    data_out = 0;
    tick(1, 0, out);
    tick(0, 0, out);
    tick(0, 0, out);
    for (int i = 0; i < length; i++) begin
      tick(i == length - 1 || i == first - 1, data_in[i], out);
      data_out[i] = out;
      if (i == first - 1) begin
        tick(0, 0, out);
        tick(0, 0, out);
        tick(1, 0, out);
        tick(0, 0, out);
      end
    end
    tick(1, 0, out);
    tick(0, 0, out);
  endtask

  // Instruction scan that waits in Pause-IR after two bits
  task automatic scan_ir_paused(input bit [3:0] code, output bit [3:0] captured);
    bit out;
    captured = 0;
    tick(1, 0, out);
    tick(1, 0, out);
    tick(0, 0, out);
    tick(0, 0, out);
    for (int i = 0; i < 4; i++) begin
      tick(i == 3 || i == 1, code[i], out);
      captured[i] = out;
      if (i == 1) begin
        tick(0, 0, out);
        tick(1, 0, out);
        tick(0, 0, out);
      end
    end
    tick(1, 0, out);
    tick(0, 0, out);
  endtask

  // Capture and update with no shift: the register takes its captured value
  task automatic capture_update(input bit instruction);
    bit out;
    tick(1, 0, out);
    if (instruction)
      tick(1, 0, out);
    tick(0, 0, out);
    tick(1, 0, out);
    tick(1, 0, out);
    tick(0, 0, out);
  endtask

  // Into Shift-DR and a few bits along, left there
  task automatic shift_partial(input int bits);
    bit out;
    tick(1, 0, out);
    tick(0, 0, out);
    tick(0, 0, out);
    for (int i = 0; i < bits; i++)
      tick(0, 1, out);
  endtask

  // Data register scan from Run-Test/Idle, left in Update-DR
  task automatic scan_dr_to_update(input int length, input bit [63:0] data_in, output bit [63:0] data_out);
    bit out;
    data_out = 0;
    tick(1, 0, out);
    tick(0, 0, out);
    tick(0, 0, out);
    for (int i = 0; i < length; i++) begin
      tick(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    tick(1, 0, out);
  endtask

  // Two data register scans, the second entered from Update-DR through
  // Select-DR-Scan with no Run-Test/Idle between them
  task automatic scan_dr_twice(input int length, input bit [63:0] first_in, input bit [63:0] second_in,
                               output bit [63:0] second_out);
    bit [63:0] first_out;
    bit        out;
    scan_dr_to_update(length, first_in, first_out);
    second_out = 0;
    tick(1, 0, out);
    tick(0, 0, out);
    tick(0, 0, out);
    for (int i = 0; i < length; i++) begin
      tick(i == length - 1, second_in[i], out);
      second_out[i] = out;
    end
    tick(1, 0, out);
    tick(0, 0, out);
  endtask

  // Capture-DR, Exit1-DR and Update-DR with no shift, then a full scan from
  // Select-DR-Scan. The update writes back the first capture.
  task automatic capture_then_scan(input int length, input bit [63:0] data_in, output bit [63:0] data_out);
    bit out;
    data_out = 0;
    tick(1, 0, out);
    tick(0, 0, out);
    tick(1, 0, out);
    tick(1, 0, out);
    tick(1, 0, out);
    tick(0, 0, out);
    tick(0, 0, out);
    for (int i = 0; i < length; i++) begin
      tick(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    tick(1, 0, out);
    tick(0, 0, out);
  endtask

  // Instruction scan that goes on from Exit1-IR to Test-Logic-Reset, five
  // TMS-high edges from Shift-IR
  task automatic scan_ir_to_reset(input bit [3:0] code, output bit [3:0] captured);
    bit out;
    captured = 0;
    tick(1, 0, out);
    tick(1, 0, out);
    tick(0, 0, out);
    tick(0, 0, out);
    for (int i = 0; i < 4; i++) begin
      tick(i == 3, code[i], out);
      captured[i] = out;
    end
    for (int i = 0; i < 4; i++)
      tick(1, 0, out);
  endtask

  // Instruction scan from Run-Test/Idle back to it
  task automatic scan_ir(input bit [3:0] code, output bit [3:0] captured);
    bit out;
    captured = 0;
    tick(1, 0, out);
    tick(1, 0, out);
    tick(0, 0, out);
    tick(0, 0, out);
    for (int i = 0; i < 4; i++) begin
      tick(i == 3, code[i], out);
      captured[i] = out;
    end
    tick(1, 0, out);
    tick(0, 0, out);
  endtask

endmodule
