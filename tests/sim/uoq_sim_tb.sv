// ============================================================================
// uoq_sim_tb.sv : scan, TAP, BIST and start-up simulations
// ============================================================================

`timescale 1ns/1ps

module uoq_sim_tb;

  localparam int CHAINS       = 8;
  localparam int SCAN_EXTRA   = 128;
  localparam int SCAN_CYCLES  = 4096;
  localparam int MACROS       = 14;

  localparam logic [31:0] IDCODE    = 32'h25551001;
  localparam logic [3:0]  IR_IDCODE = 4'b0001;
  localparam logic [3:0]  IR_MBIST  = 4'b1000;
  localparam logic [3:0]  IR_BYPASS = 4'b1111;

  // ==========================================================================
  // Block
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_n;
  logic         fetch_valid;
  logic         fetch_thread;
  logic [1:0]   fetch_epoch;
  logic [127:0] fetch_bytes;
  logic [15:0]  fetch_start;
  logic [15:0]  fetch_end;
  logic [15:0]  fetch_taken;
  logic [15:0]  fetch_tag;
  logic [1:0]   fetch_stall;
  logic [1:0]   fetch_ready;
  logic         fetch_pick;
  logic         fetch_reset;
  logic [3:0]   dec_valid;
  logic [511:0] dec_window;
  logic         dec_thread;
  logic [1:0]   dec_epoch;
  logic [15:0]  dec_len;
  logic [3:0]   dec_taken;
  logic [63:0]  dec_tag;
  logic [3:0]   uop_valid;
  logic [255:0] uop_data;
  logic         uop_thread;
  logic [1:0]   uop_epoch;
  logic [5:0]   ren_valid;
  logic [431:0] ren_slot;
  logic         ren_reset;
  logic [2:0]   ren_credit;
  logic         redir_valid;
  logic         redir_thread;
  logic         pclk = 1'b0;
  logic         presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         tck = 1'b0;
  logic         trst_n;
  logic         tap_tms;
  logic         tap_tdi;
  logic         tap_tdo;
  logic         tap_tdo_en;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  uoq dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .fetch_valid  (fetch_valid),
    .fetch_thread (fetch_thread),
    .fetch_epoch  (fetch_epoch),
    .fetch_bytes  (fetch_bytes),
    .fetch_start  (fetch_start),
    .fetch_end    (fetch_end),
    .fetch_taken  (fetch_taken),
    .fetch_tag    (fetch_tag),
    .fetch_stall  (fetch_stall),
    .fetch_ready  (fetch_ready),
    .fetch_pick   (fetch_pick),
    .fetch_reset  (fetch_reset),
    .dec_valid    (dec_valid),
    .dec_window   (dec_window),
    .dec_thread   (dec_thread),
    .dec_epoch    (dec_epoch),
    .dec_len      (dec_len),
    .dec_taken    (dec_taken),
    .dec_tag      (dec_tag),
    .uop_valid    (uop_valid),
    .uop_data     (uop_data),
    .uop_thread   (uop_thread),
    .uop_epoch    (uop_epoch),
    .ren_valid    (ren_valid),
    .ren_slot     (ren_slot),
    .ren_reset    (ren_reset),
    .ren_credit   (ren_credit),
    .redir_valid  (redir_valid),
    .redir_thread (redir_thread),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .tck          (tck),
    .trst_n       (trst_n),
    .tap_tms      (tap_tms),
    .tap_tdi      (tap_tdi),
    .tap_tdo      (tap_tdo),
    .tap_tdo_en   (tap_tdo_en),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Verdict
  // ==========================================================================

  string test = "";

  task automatic fail(input string message);
    $display("FAIL  sim_%s  %s", test, message);
    $fatal(1);
  endtask

  task automatic pass(input string message);
    $display("PASS  sim_%s  %s", test, message);
    $finish;
  endtask

  // Icarus gives $isunknown of a concatenation as 1, so the check is the
  // reduction XOR, which is X when any bit is X or Z.
  function automatic bit unknown(input logic [511:0] value);
    return (^value) === 1'bx;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Periods in ps, 0 while a clock is stopped. Clocks started in the same
  // time step with the same period rise together.
  int clk_ps  = 0;
  int pclk_ps = 0;
  int tck_ps  = 0;

  always begin
    wait (clk_ps != 0);
    #((clk_ps - clk_ps / 2) / 1000.0) clk = 1'b1;
    #((clk_ps / 2) / 1000.0) clk = 1'b0;
  end

  always begin
    wait (pclk_ps != 0);
    #((pclk_ps - pclk_ps / 2) / 1000.0) pclk = 1'b1;
    #((pclk_ps / 2) / 1000.0) pclk = 1'b0;
  end

  always begin
    wait (tck_ps != 0);
    #((tck_ps - tck_ps / 2) / 1000.0) tck = 1'b1;
    #((tck_ps / 2) / 1000.0) tck = 1'b0;
  end

  // ==========================================================================
  // Inputs at rest
  // ==========================================================================

  task automatic rest_inputs();
    rest_fetch();
    fetch_stall  = 2'b00;
    uop_valid    = 4'd0;
    uop_data     = '0;
    uop_thread   = 1'b0;
    uop_epoch    = 2'd0;
    ren_credit   = 3'd0;
    redir_valid  = 1'b0;
    redir_thread = 1'b0;
    apb_psel     = 1'b0;
    apb_penable  = 1'b0;
    apb_pwrite   = 1'b0;
    apb_paddr    = 12'd0;
    apb_pwdata   = 32'd0;
    tap_tms      = 1'b1;
    tap_tdi      = 1'b0;
    scan_en      = 1'b0;
    scan_mode    = 1'b0;
    scan_in      = 8'd0;
  endtask

  // All three resets, held with the clocks running well past the four
  // cycles that rst_n and presetn need, and released in turn
  task automatic assert_resets();
    rst_n   = 1'b0;
    presetn = 1'b0;
    trst_n  = 1'b0;
    #200;
  endtask

  // trst_n rises 7 ns after a falling edge of tck, so the next rising edge
  // already takes the first TMS bit
  task automatic release_resets();
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge tck);
    #7;
    tap_tms = 1'b0;
    trst_n  = 1'b1;
  endtask

  task automatic wait_core_reset();
    for (int cycle = 0; cycle < 64; cycle++) begin
      @(negedge clk);
      if (fetch_reset === 1'b0 && ren_reset === 1'b0)
        return;
    end
    fail("fetch_reset and ren_reset still high 64 cycles after rst_n rose");
  endtask

  // ==========================================================================
  // TAP
  // ==========================================================================

  localparam logic [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'h1;
  localparam logic [3:0] SELECT_DR        = 4'h2;
  localparam logic [3:0] CAPTURE_DR       = 4'h3;
  localparam logic [3:0] SHIFT_DR         = 4'h4;
  localparam logic [3:0] EXIT1_DR         = 4'h5;
  localparam logic [3:0] PAUSE_DR         = 4'h6;
  localparam logic [3:0] EXIT2_DR         = 4'h7;
  localparam logic [3:0] UPDATE_DR        = 4'h8;
  localparam logic [3:0] SELECT_IR        = 4'h9;
  localparam logic [3:0] CAPTURE_IR       = 4'hA;
  localparam logic [3:0] SHIFT_IR         = 4'hB;
  localparam logic [3:0] EXIT1_IR         = 4'hC;
  localparam logic [3:0] PAUSE_IR         = 4'hD;
  localparam logic [3:0] EXIT2_IR         = 4'hE;
  localparam logic [3:0] UPDATE_IR        = 4'hF;

  string state_names [16] = '{
    "Test-Logic-Reset", "Run-Test/Idle", "Select-DR", "Capture-DR", "Shift-DR",
    "Exit1-DR", "Pause-DR", "Exit2-DR", "Update-DR", "Select-IR", "Capture-IR",
    "Shift-IR", "Exit1-IR", "Pause-IR", "Exit2-IR", "Update-IR"
  };

  function automatic logic [3:0] tap_next(logic [3:0] state, logic tms);
    case (state)
      TEST_LOGIC_RESET: return tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        return tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       return tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         return tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         return tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         return tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         return tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        return tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        return tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         return tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         return tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         return tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         return tms ? UPDATE_IR        : SHIFT_IR;
      default:          return tms ? SELECT_DR        : RUN_TEST_IDLE;
    endcase
  endfunction

  // Controller state as the bench expects it, and the tap_tdo_en check.
  // tap_tdo and tap_tdo_en change on the falling edge, so both are stable at
  // the rising edge that ends the state.
  logic [3:0] tap_state   = TEST_LOGIC_RESET;
  bit         tap_monitor = 1'b0;
  int         tap_checked = 0;

  always @(negedge trst_n) begin
    tap_state   = TEST_LOGIC_RESET;
    tap_monitor = 1'b1;
  end

  always @(posedge tck) begin
    if (tap_monitor) begin
      if (tap_tdo_en !== (tap_state == SHIFT_IR || tap_state == SHIFT_DR))
        fail($sformatf("tap_tdo_en is %b in %s", tap_tdo_en, state_names[tap_state]));
      if (tap_tdo_en === 1'b1 && unknown(tap_tdo))
        fail($sformatf("tap_tdo is %b while tap_tdo_en is high", tap_tdo));
      tap_checked++;
    end
    if (trst_n === 1'b1)
      tap_state = tap_next(tap_state, tap_tms);
  end

  // TMS and TDI change on the falling edge, TDO is read at the rising edge
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_trst();
    logic tdo;
    @(negedge tck);
    #7;
    trst_n = 1'b0;
    repeat (2) @(negedge tck);
    #7;
    tap_tms = 1'b0;
    trst_n  = 1'b1;
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_tms_reset();
    logic tdo;
    repeat (5) tap_step(1'b1, 1'b0, tdo);
    if (tap_state != TEST_LOGIC_RESET)
      fail("bench TAP model not in Test-Logic-Reset after five TMS ones");
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // Instruction scan from Run-Test/Idle back to it
  task automatic scan_ir(input logic [3:0] code, output logic [3:0] captured);
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_step(bit_index == 3, code[bit_index], tdo);
      captured[bit_index] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // Data register scan from Run-Test/Idle back to it, least significant bit first
  task automatic scan_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_step(bit_index == length - 1, data_in[bit_index], tdo);
      data_out[bit_index] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic load_ir(input logic [3:0] code);
    logic [3:0] captured;
    scan_ir(code, captured);
    if (captured !== 4'b0001)
      fail($sformatf("Capture-IR gave %b while loading %b, expected 0001", captured, code));
  endtask

  task automatic check_idcode(input string after);
    logic [63:0] data_out;
    scan_dr(32, 64'h0, data_out);
    if (data_out[31:0] !== IDCODE)
      fail($sformatf("IDCODE after %s read 0x%h, expected 0x%h", after, data_out[31:0], IDCODE));
  endtask

  // BYPASS captures 0 and delays TDI by exactly one bit
  task automatic check_bypass(input logic [3:0] code);
    logic [63:0] data_in;
    logic [63:0] data_out;
    data_in = {32'd0, $random};
    scan_dr(32, data_in, data_out);
    if (data_out[31:0] !== {data_in[30:0], 1'b0})
      fail($sformatf("instruction %b shifted 0x%h out for 0x%h in, expected one bit of bypass",
                     code, data_out[31:0], data_in[31:0]));
  endtask

  // ==========================================================================
  // Scan shift
  // ==========================================================================

  int length [CHAINS];
  bit invert [CHAINS];
  bit sent [CHAINS][SCAN_CYCLES];
  logic received [CHAINS][SCAN_CYCLES];

  // Bits of the chain's stream that differ from the input delayed by lag
  function automatic int mismatches(int chain, int lag, bit flip, int cycles);
    int count = 0;
    for (int cycle = lag; cycle < cycles; cycle++)
      if (received[chain][cycle] !== (sent[chain][cycle - lag] ^ flip))
        count++;
    return count;
  endfunction

  task automatic run_scan();
    string  format;
    int     value;
    int     longest = 0;
    int     cycles;
    int     seed = 1;
    int     errors;
    int     unknown_bits;

    for (int chain = 0; chain < CHAINS; chain++) begin
      format = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(format, value))
        fail($sformatf("no +length%0d from the chain trace", chain));
      length[chain] = value;
      format = $sformatf("invert%0d=%%d", chain);
      if (!$value$plusargs(format, value))
        fail($sformatf("no +invert%0d from the chain trace", chain));
      invert[chain] = value[0];
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = longest + SCAN_EXTRA;
    if (cycles > SCAN_CYCLES)
      fail($sformatf("chain of %0d flops is longer than the bench holds", longest));

    // shift mode, clk and pclk at the shift clock and in phase
    rest_inputs();
    rst_n     = 1'b1;
    presetn   = 1'b1;
    trst_n    = 1'b0;
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    clk_ps    = 10000;
    pclk_ps   = 10000;

    // drive 2 ns after each rising edge, read 2 ns before the next
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #2;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = $random(seed);
        scan_in[chain]     = sent[chain][cycle];
      end
      #6;
      for (int chain = 0; chain < CHAINS; chain++)
        received[chain][cycle] = scan_out[chain];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      unknown_bits = 0;
      for (int cycle = length[chain]; cycle < cycles; cycle++)
        if (unknown(received[chain][cycle]))
          unknown_bits++;
      errors = mismatches(chain, length[chain], invert[chain], cycles);
      if (errors != 0) begin
        for (int lag = 0; lag < cycles - 64; lag++)
          for (int flip = 0; flip < 2; flip++)
            if (mismatches(chain, lag, flip, cycles) == 0)
              fail($sformatf("chain %0d: the bits arrive after %0d cycles with inversion %0d, expected %0d with inversion %0d",
                             chain, lag, flip, length[chain], invert[chain]));
        fail($sformatf("chain %0d: %0d of %0d bits wrong (%0d unknown) after %0d cycles, and no other delay fits",
                       chain, errors, cycles - length[chain], unknown_bits, length[chain]));
      end
      $display("chain %0d: %0d flops, inversion %0d, %0d bits out after exactly %0d cycles",
               chain, length[chain], invert[chain], cycles - length[chain], length[chain]);
    end
    pass($sformatf("%0d chains, %0d flops in the longest, %0d bits through each", CHAINS, longest, SCAN_EXTRA));
  endtask

  // ==========================================================================
  // TAP instructions
  // ==========================================================================

  task automatic run_tap();
    logic tdo;
    int   unused = 0;

    // The core clocks run at 10 ns. This test uses only the tck domain, and
    // at the full core rate the netlist run took three minutes.
    rest_inputs();
    clk_ps  = 10000;
    pclk_ps = 10000;
    tck_ps  = 40000;
    assert_resets();
    release_resets();
    tap_step(1'b0, 1'b0, tdo);

    check_idcode("trst_n at start");

    load_ir(IR_BYPASS);
    check_bypass(IR_BYPASS);

    // every other code selects BYPASS
    for (int code = 0; code < 16; code++) begin
      if (code == IR_IDCODE || code == IR_MBIST || code == IR_BYPASS)
        continue;
      load_ir(4'(code));
      check_bypass(4'(code));
      unused++;
    end

    tap_trst();
    check_idcode("trst_n");

    load_ir(IR_BYPASS);
    tap_tms_reset();
    check_idcode("a TMS reset");

    pass($sformatf("IDCODE 0x%h after trst_n and TMS reset, BYPASS and %0d unused codes one bit, Capture-IR 0001, tap_tdo_en checked on %0d edges",
                   IDCODE, unused, tap_checked));
  endtask

  // ==========================================================================
  // Memory BIST through the TAP
  // ==========================================================================

  string macro_names [MACROS] = '{
    "u_byteq0 bank 0", "u_byteq0 bank 1", "u_byteq0 bank 2",
    "u_byteq1 bank 0", "u_byteq1 bank 1", "u_byteq1 bank 2",
    "u_uopq0 bank 0",  "u_uopq0 bank 1",  "u_uopq0 bank 2",  "u_uopq0 bank 3",
    "u_uopq1 bank 0",  "u_uopq1 bank 1",  "u_uopq1 bank 2",  "u_uopq1 bank 3"
  };

  function automatic string macro_list(logic [MACROS-1:0] flags);
    string names = "";
    for (int macro = 0; macro < MACROS; macro++)
      if (flags[macro] && names == "")
        names = macro_names[macro];
      else if (flags[macro])
        names = {names, ", ", macro_names[macro]};
    if (names == "")
      names = "none";
    return names;
  endfunction

  task automatic run_bist();
    logic [63:0]       status;
    logic [MACROS-1:0] expected = '0;
    logic [MACROS-1:0] flags;
    bit                busy_seen = 1'b0;
    int                polls = 0;
    realtime           started;
    logic              tdo;

    void'($value$plusargs("expect_fail=%h", expected));

    rest_inputs();
    clk_ps  = 1111;
    pclk_ps = 10000;
    tck_ps  = 40000;
    assert_resets();
    release_resets();
    wait_core_reset();
    tap_step(1'b0, 1'b0, tdo);

    // select and start in one Update-DR
    load_ir(IR_MBIST);
    scan_dr(17, 64'b011, status);
    started = $realtime;
    if (status[16:0] !== 17'd0)
      fail($sformatf("MBIST register captured 0x%h before the run, expected 0", status[16:0]));

    // poll by Capture-DR, keeping select set
    do begin
      repeat (4) tap_step(1'b0, 1'b0, tdo);
      scan_dr(17, 64'b001, status);
      polls++;
      if (unknown(status[16:0]))
        fail($sformatf("MBIST register captured 0x%h with unknown bits", status[16:0]));
      if (status[0] !== 1'b1)
        fail("select reads 0 during the run");
      busy_seen |= status[1];
      if (polls > 40)
        fail("BIST not done after 40 polls");
    end while (!(status[2] === 1'b1 && status[1] === 1'b0));

    if (!busy_seen)
      fail("busy never read 1, so the run was not seen to start");
    flags = status[16:3];
    $display("BIST done after %0d polls, %0.1f us after the start, fail flags 0x%h (%s)",
             polls, ($realtime - started) / 1000.0, flags, macro_list(flags));

    // done and fail flags stay after select clears
    scan_dr(17, 64'b000, status);
    scan_dr(17, 64'b000, status);
    if (status[0] !== 1'b0 || status[2] !== 1'b1 || status[16:3] !== flags)
      fail($sformatf("after select cleared the register reads 0x%h, expected select 0, done 1 and the same flags",
                     status[16:0]));

    if (flags !== expected)
      fail($sformatf("fail flags 0x%h (%s), expected 0x%h (%s)",
                     flags, macro_list(flags), expected, macro_list(expected)));
    pass($sformatf("March C- on %0d macros, fail flags 0x%h (%s) as expected, busy and done read through Capture-DR",
                   MACROS, flags, macro_list(flags)));
  endtask

  // ==========================================================================
  // Four-state start-up
  // ==========================================================================

  // Nothing is initialised: every register and macro word starts unknown
  // and the resets are asserted at time zero with the clocks running.
  bit  start_monitor  = 1'b0;
  bit  apb_reading    = 1'b0;
  int  clk_checked    = 0;
  int  pclk_checked   = 0;
  int  windows_seen   = 0;
  int  slots_seen     = 0;

  always @(negedge clk) begin
    if (start_monitor) begin
      if (unknown({fetch_ready, fetch_pick, fetch_reset, dec_valid, ren_valid, ren_reset}))
        fail($sformatf("unknown control output: fetch_ready %b fetch_pick %b fetch_reset %b dec_valid %b ren_valid %b ren_reset %b",
                       fetch_ready, fetch_pick, fetch_reset, dec_valid, ren_valid, ren_reset));
      for (int lane = 0; lane < 4; lane++) begin
        if (dec_valid[lane]) begin
          if (unknown({dec_thread, dec_epoch, dec_len[4*lane +: 4], dec_taken[lane], dec_tag[16*lane +: 16]}))
            fail($sformatf("unknown field on decoder lane %0d while dec_valid is high", lane));
          for (int byte_index = 0; byte_index <= dec_len[4*lane +: 4]; byte_index++)
            if (unknown(dec_window[128*lane + 8*byte_index +: 8]))
              fail($sformatf("unknown byte %0d on decoder lane %0d while dec_valid is high", byte_index, lane));
        end
      end
      for (int slot = 0; slot < 6; slot++)
        if (ren_valid[slot] && unknown(ren_slot[72*slot +: 72]))
          fail($sformatf("unknown bits in rename slot %0d while ren_valid is high: %h", slot, ren_slot[72*slot +: 72]));
      clk_checked++;
    end
  end

  always @(negedge pclk) begin
    if (start_monitor) begin
      if (unknown({apb_pready, apb_pslverr}))
        fail($sformatf("unknown APB output: apb_pready %b apb_pslverr %b", apb_pready, apb_pslverr));
      if (apb_pready && apb_reading && unknown(apb_prdata))
        fail($sformatf("apb_prdata %h unknown while apb_pready is high on a read", apb_prdata));
      pclk_checked++;
    end
  end

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge pclk);
    #1;
    apb_psel    = 1'b1;
    apb_pwrite  = 1'b0;
    apb_paddr   = address;
    apb_reading = 1'b1;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 32; wait_cycles++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        data = apb_prdata;
        #1;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite  = 1'b0;
        apb_paddr   = 12'd0;
        apb_reading = 1'b0;
        return;
      end
    end
    fail($sformatf("APB read of 0x%h not answered in 32 cycles", address));
  endtask

  // One beat of thread 0 with four 4-byte instructions, the decoders'
  // micro-op for every window three cycles later, and rename's credits one
  // cycle after each slot.
  bit          beat_pending = 1'b0;
  logic [3:0]  return_valid [4];
  logic        return_thread [4];
  logic [1:0]  return_epoch [4];
  logic [2:0]  credit_next = 3'd0;
  bit          traffic = 1'b0;

  always @(negedge clk) begin
    if (traffic) begin
      if (fetch_valid)
        rest_fetch();
      if (beat_pending && fetch_ready[0] === 1'b1) begin
        fetch_valid  = 1'b1;
        fetch_thread = 1'b0;
        fetch_epoch  = 2'd0;
        for (int byte_index = 0; byte_index < 16; byte_index++)
          fetch_bytes[8*byte_index +: 8] = 8'h40 + 8'(byte_index);
        fetch_start  = 16'h1111;
        fetch_end    = 16'h8888;
        fetch_taken  = 16'h0000;
        fetch_tag    = 16'h0C0D;
        beat_pending = 1'b0;
      end

      // decoder return, three cycles after the window
      uop_valid  = return_valid[0];
      uop_thread = return_thread[0];
      uop_epoch  = return_epoch[0];
      for (int lane = 0; lane < 4; lane++)
        uop_data[64*lane +: 64] = return_valid[0][lane] ? {32'hA0A0_0000, 32'(windows_seen + lane)} : 64'd0;
      for (int stage = 0; stage < 3; stage++) begin
        return_valid[stage]  = return_valid[stage + 1];
        return_thread[stage] = return_thread[stage + 1];
        return_epoch[stage]  = return_epoch[stage + 1];
      end
      return_valid[3]  = dec_valid;
      return_thread[3] = dec_valid != 4'd0 ? dec_thread : 1'b0;
      return_epoch[3]  = dec_valid != 4'd0 ? dec_epoch : 2'd0;
      windows_seen += $countones(dec_valid);

      // rename credits
      ren_credit  = credit_next;
      credit_next = 3'($countones(ren_valid));
      slots_seen += $countones(ren_valid);
    end
  end

  task automatic rest_fetch();
    fetch_valid  = 1'b0;
    fetch_thread = 1'b0;
    fetch_epoch  = 2'd0;
    fetch_bytes  = '0;
    fetch_start  = 16'd0;
    fetch_end    = 16'd0;
    fetch_taken  = 16'd0;
    fetch_tag    = 16'd0;
  endtask

  task automatic run_start();
    logic [31:0] data;
    logic        tdo;

    rest_inputs();
    for (int stage = 0; stage < 4; stage++) begin
      return_valid[stage]  = 4'd0;
      return_thread[stage] = 1'b0;
      return_epoch[stage]  = 2'd0;
    end

    rst_n   = 1'b0;
    presetn = 1'b0;
    trst_n  = 1'b0;

    // clocks out of phase with each other
    #0.3 clk_ps = 1111;
    #0.4 pclk_ps = 10000;
    #0.2 tck_ps = 40000;
    assert_resets();

    // reset has acted, so the outputs are known from here on
    if (fetch_reset !== 1'b1 || ren_reset !== 1'b1 || apb_pready !== 1'b0 || tap_tdo_en !== 1'b0)
      fail($sformatf("in reset fetch_reset %b ren_reset %b apb_pready %b tap_tdo_en %b",
                     fetch_reset, ren_reset, apb_pready, tap_tdo_en));
    start_monitor = 1'b1;
    release_resets();

    wait_core_reset();
    traffic = 1'b1;

    apb_read(12'h018, data);
    tap_step(1'b0, 1'b0, tdo);
    check_idcode("trst_n");

    beat_pending = 1'b1;
    for (int cycle = 0; cycle < 200 && slots_seen < 4; cycle++)
      @(negedge clk);
    if (windows_seen != 4 || slots_seen != 4)
      fail($sformatf("%0d windows and %0d slots after one beat of four instructions, expected 4 and 4",
                     windows_seen, slots_seen));
    repeat (50) @(negedge clk);

    pass($sformatf("no unknown control output on %0d clk, %0d pclk and %0d tck edges from the end of reset on, %0d windows and %0d slots with known data",
                   clk_checked, pclk_checked, tap_checked, windows_seen, slots_seen));
  endtask

  // ==========================================================================
  // Test selection
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test))
      fail("no +test= given");
    if (test == "scan")
      run_scan();
    else if (test == "tap")
      run_tap();
    else if (test == "bist")
      run_bist();
    else if (test == "start")
      run_start();
    else
      fail($sformatf("unknown test %s", test));
  end

  // watchdog
  initial begin
    #2_000_000;
    fail("watchdog: no verdict after 2 ms of simulated time");
  end

endmodule
