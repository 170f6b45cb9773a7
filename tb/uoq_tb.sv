// ============================================================================
// uoq_tb.sv : self-checking top-level testbench of the block
// ============================================================================

module uoq_tb;

  import uoq_model_pkg::*;
  import uoq_tb_pkg::*;

  // ==========================================================================
  // Design ports
  // ==========================================================================

  // The clocks start low by declaration, before any process runs, so that a
  // simulator that starts every variable at a random value sees no falling
  // edge at time 0 and runs no cycle check before the bench has set up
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

  uoq dut (.*);

  uoq_apb_master apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  uoq_tap_driver tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tap_tms),
    .tdi    (tap_tdi),
    .tdo    (tap_tdo),
    .tdo_en (tap_tdo_en)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    period_ns;
  real    low_ns;
  string  test;
  longint seed;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    low_ns = $floor(period_ns * 500.0) / 1000.0;
    clk    = 0;
    #(0.29);
    forever begin
      #(low_ns);
      clk = 1;
      #(period_ns - low_ns);
      clk = 0;
    end
  end

  initial begin
    pclk = 0;
    #(1.37);
    forever #(5.0) pclk = ~pclk;
  end

  // A stopped tck is held low and misses its rising edges, so it keeps its
  // phase when it starts again
  bit tck_stopped = 0;

  initial begin
    tck = 0;
    #(3.71);
    forever begin
      #(20.0);
      if (!tck_stopped)
        tck = 1;
      #(20.0);
      tck = 0;
    end
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  uoq_model   model;
  uoq_fetch   fetch;
  uoq_decoder decoder;
  uoq_rename  rename;
  uoq_random  random;

  event       stepped;
  longint     cycle;
  bit         reset_low_at_edge;
  int         edges_high;

  // branch unit and fetch stalls
  int         redirect_percent;
  int         redirect_queue[$];
  int         redirect_on_beat;
  bit [1:0]   stall_force;
  int         stall_percent;
  int         stall_left[THREADS];

  // what the last cycle showed
  int         slots_now;
  int         windows_now;
  bit [1:0]   accepted_now;
  longint     last_window[THREADS];
  longint     last_uop[THREADS];
  longint     accepted_total[THREADS];
  int         ready_low_run;

  // latency probe
  bit         probe_on;
  int         probe_thread;
  longint     probe_accept;
  longint     probe_window;
  longint     probe_uop;
  longint     probe_slot;

  bit         first_access_error;
  bit         random_done;
  bit         register_idle;
  int         ready_low_count[THREADS];

  localparam int SAME_THREAD  = 0;
  localparam int OTHER_THREAD = 1;
  localparam int NO_REDIRECT  = -1;

  initial begin
    failed            = 0;
    cycle             = 0;
    reset_low_at_edge = 0;
    edges_high        = 0;
    redirect_percent  = 0;
    redirect_on_beat  = NO_REDIRECT;
    stall_force       = 0;
    stall_percent     = 0;
    slots_now         = 0;
    windows_now       = 0;
    accepted_now      = 0;
    ready_low_run     = 0;
    probe_on          = 0;
    probe_thread      = 0;
    probe_accept      = -1;
    probe_window      = -1;
    probe_uop         = -1;
    probe_slot        = -1;
    first_access_error = 0;
    random_done       = 0;
    register_idle     = 1;
    foreach (stall_left[t]) begin
      ready_low_count[t] = 0;
      stall_left[t]     = 0;
      last_window[t]    = 0;
      last_uop[t]       = 0;
      accepted_total[t] = 0;
    end
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    model   = new();
    fetch   = new(seed * 7 + 1);
    decoder = new(seed * 7 + 2);
    rename  = new(seed * 7 + 3);
    random  = new(seed * 7 + 4);
  end

  // ==========================================================================
  // Inputs at rest
  // ==========================================================================

  initial begin
    rst_n        = 0;
    fetch_valid  = 0;
    fetch_thread = 0;
    fetch_epoch  = 0;
    fetch_bytes  = 0;
    fetch_start  = 0;
    fetch_end    = 0;
    fetch_taken  = 0;
    fetch_tag    = 0;
    fetch_stall  = 0;
    uop_valid    = 0;
    uop_data     = 0;
    uop_thread   = 0;
    uop_epoch    = 0;
    ren_credit   = 0;
    redir_valid  = 0;
    redir_thread = 0;
    scan_en      = 0;
    scan_mode    = 0;
    scan_in      = 0;
  end

  always @(posedge clk) begin
    reset_low_at_edge = !rst_n;
    if (!rst_n)
      edges_high = 0;
    else if (edges_high < 1000000)
      edges_high++;
  end

  // ==========================================================================
  // One clk cycle: outputs are stable at the falling edge, and inputs change
  // there for the next rising edge
  // ==========================================================================

  always @(negedge clk)
    step();

  function automatic void step();
    uoq_ports   p;
    uoq_beat    beat;
    bit         offer;
    bit [1:0]   stall;
    bit         redirect;
    bit         redirect_thread;
    bit [3:0]   valid;
    bit [255:0] data;
    bit         thread;
    bit [1:0]   epoch;
    bit [2:0]   credit;

    cycle++;

    // fetch stalls
    foreach (stall_left[t]) begin
      if (stall_left[t] > 0)
        stall_left[t]--;
      else if (stall_percent > 0 && random.chance(stall_percent))
        stall_left[t] = random.range(1, 20);
    end
    stall[0] = stall_force[0] || stall_left[0] > 0;
    stall[1] = stall_force[1] || stall_left[1] > 0;

    // fetch
    fetch.produce(fetch_ready, fetch_pick, stall, fetch_reset, offer, beat);

    // branch unit, silent while rename is in reset
    redirect        = 0;
    redirect_thread = 0;
    if (!ren_reset) begin
      if (redirect_queue.size() > 0) begin
        redirect        = 1;
        redirect_thread = 1'(redirect_queue.pop_front());
      end else if (redirect_on_beat != NO_REDIRECT && offer && fetch_ready[beat.thread]) begin
        redirect         = 1;
        redirect_thread  = (redirect_on_beat == SAME_THREAD) ? beat.thread : !beat.thread;
        redirect_on_beat = NO_REDIRECT;
      end else if (redirect_percent > 0 && random.range(0, 999) < 10 * redirect_percent) begin
        redirect        = 1;
        redirect_thread = random.chance(50);
      end
    end

    // decoders and rename. A decoder with no delay takes the windows of
    // the cycle before it returns micro-ops.
    if (decoder.same_cycle)
      decoder.receive(cycle, dec_valid, dec_window, dec_thread, dec_epoch, dec_len, dec_taken, dec_tag);
    decoder.produce(cycle, valid, data, thread, epoch);
    credit = rename.produce(cycle, ren_reset);

    fetch_valid  = offer;
    fetch_thread = beat.thread;
    fetch_epoch  = beat.epoch;
    fetch_bytes  = beat.bytes;
    fetch_start  = beat.start;
    fetch_end    = beat.finish;
    fetch_taken  = beat.taken;
    fetch_tag    = beat.tag;
    fetch_stall  = stall;
    uop_valid    = valid;
    uop_data     = data;
    uop_thread   = thread;
    uop_epoch    = epoch;
    ren_credit   = credit;
    redir_valid  = redirect;
    redir_thread = redirect_thread;

    // the model sees the cycle whole
    p.fetch_valid  = offer;
    p.fetch_thread = beat.thread;
    p.fetch_epoch  = beat.epoch;
    p.fetch_bytes  = beat.bytes;
    p.fetch_start  = beat.start;
    p.fetch_end    = beat.finish;
    p.fetch_taken  = beat.taken;
    p.fetch_tag    = beat.tag;
    p.fetch_stall  = stall;
    p.fetch_ready  = fetch_ready;
    p.fetch_pick   = fetch_pick;
    p.fetch_reset  = fetch_reset;
    p.dec_valid    = dec_valid;
    p.dec_window   = dec_window;
    p.dec_thread   = dec_thread;
    p.dec_epoch    = dec_epoch;
    p.dec_len      = dec_len;
    p.dec_taken    = dec_taken;
    p.dec_tag      = dec_tag;
    p.uop_valid    = valid;
    p.uop_data     = data;
    p.uop_thread   = thread;
    p.uop_epoch    = epoch;
    p.ren_valid    = ren_valid;
    p.ren_slot     = ren_slot;
    p.ren_reset    = ren_reset;
    p.ren_credit   = credit;
    p.redir_valid  = redirect;
    p.redir_thread = redirect_thread;
    model.reset_low_at_edge = reset_low_at_edge;
    model.edges_high        = edges_high;
    model.step(p, rst_n);

    // neighbours take the outputs of the cycle
    if (!decoder.same_cycle)
      decoder.receive(cycle, dec_valid, dec_window, dec_thread, dec_epoch, dec_len, dec_taken, dec_tag);
    if (decoder.fault != "")
      bench_fail(decoder.fault);
    rename.receive(cycle, ren_valid, ren_slot, ren_reset, redirect, redirect_thread);
    fetch.complete(offer && fetch_ready[beat.thread], redirect, redirect_thread, fetch_reset);

    observe(offer, beat, valid, thread);
    -> stepped;
  endfunction

  function automatic void observe(bit offer, uoq_beat beat, bit [3:0] valid, bit thread);
    slots_now    = 0;
    for (int i = 0; i < SLOTS; i++)
      if (ren_valid[i])
        slots_now++;
    windows_now  = 0;
    for (int i = 0; i < LANES; i++)
      if (dec_valid[i])
        windows_now++;
    if (windows_now > 0)
      last_window[dec_thread] = cycle;
    if (valid != 0)
      last_uop[thread] = cycle;
    accepted_now = 0;
    if (offer && fetch_ready[beat.thread]) begin
      accepted_now[beat.thread] = 1;
      accepted_total[beat.thread]++;
    end
    ready_low_run = (fetch_ready == 0) ? ready_low_run + 1 : 0;
    foreach (ready_low_count[t])
      ready_low_count[t] = fetch_ready[t] ? 0 : ready_low_count[t] + 1;

    if (probe_on) begin
      if (probe_accept < 0 && accepted_now[probe_thread])
        probe_accept = cycle;
      if (probe_accept >= 0 && probe_window < 0 && windows_now > 0 && dec_thread == probe_thread)
        probe_window = cycle;
      if (probe_window >= 0 && probe_uop < 0 && valid != 0 && thread == probe_thread)
        probe_uop = cycle;
      if (probe_uop >= 0 && probe_slot < 0 && slots_now > 0 && ren_slot[64] == probe_thread)
        probe_slot = cycle;
    end
  endfunction

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(stepped);
  endtask

  // Waits for a condition that the caller polls, with a limit in cycles
  task automatic wait_limit(input longint start, input int limit, input string what);
    if (cycle - start > limit)
      bench_fail($sformatf("%s: not reached within %0d clk cycles", what, limit));
    @(stepped);
  endtask

  task automatic wait_core_ready();
    longint start;
    start = cycle;
    while (!(rst_n && !ren_reset && !model.in_period && model.armed && cycle > model.first_cycle))
      wait_limit(start, 200, "end of the core reset period");
  endtask

  function automatic void stream(int thread, int low, int high, int gap, int taken, int stray, bit offsets);
    uoq_fetch_thread ft;
    ft                = fetch.threads[thread];
    ft.length_low     = low;
    ft.length_high    = high;
    ft.gap_percent    = gap;
    ft.taken_percent  = taken;
    ft.stray_percent  = stray;
    ft.target_offsets = offsets;
  endfunction

  function automatic void mixed_streams();
    foreach (fetch.threads[t]) begin
      stream(t, 1, 15, 10, 12, 5, 1);
      fetch.threads[t].enable    = 1;
      fetch.threads[t].finishing = 0;
    end
  endfunction

  function automatic void short_streams();
    foreach (fetch.threads[t]) begin
      stream(t, 1, 4, 0, 0, 0, 0);
      fetch.threads[t].enable    = 1;
      fetch.threads[t].finishing = 0;
    end
  endfunction

  function automatic void decoder_latency(int low, int high);
    decoder.latency_low  = low;
    decoder.latency_high = high;
  endfunction

  function automatic void resume_stream(int thread);
    fetch.threads[thread].enable    = 1;
    fetch.threads[thread].finishing = 0;
    fetch.threads[thread].finished  = 0;
  endfunction

  // Ends a thread's stream on a beat boundary and waits until the block
  // holds nothing of it
  task automatic quiesce(input int thread);
    longint start;
    fetch.threads[thread].finishing = 1;
    start = cycle;
    while (!(fetch.threads[thread].finished && !fetch.threads[thread].has_beat &&
             fetch.threads[thread].stale.size() == 0 && model.threads[thread].holds_nothing() &&
             decoder.threads[thread].pending.size() == 0))
      wait_limit(start, 3000, $sformatf("thread %0d drained", thread));
    fetch.threads[thread].enable = 0;
  endtask

  task automatic expect_progress(input int cycles, input int least);
    expect_progress_of(2'b11, cycles, least);
  endtask

  task automatic expect_progress_of(input bit [1:0] threads, input int cycles, input int least);
    longint earlier[THREADS];
    foreach (earlier[t])
      earlier[t] = model.threads[t].slots_seen;
    wait_cycles(cycles);
    foreach (earlier[t])
      if (threads[t] && model.threads[t].slots_seen - earlier[t] < least)
        bench_fail($sformatf("thread %0d issued %0d slots in %0d cycles, expected at least %0d",
                             t, model.threads[t].slots_seen - earlier[t], cycles, least));
  endtask

  // ==========================================================================
  // APB access
  // ==========================================================================

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit error);
    bit abandoned;
    apb.transfer(write, address, data, read_data, error, abandoned);
    if (abandoned)
      bench_fail($sformatf("APB access to %h abandoned with presetn low", address));
  endtask

  task automatic expect_read(input bit [11:0] address, input bit [31:0] expected, input string what);
    bit [31:0] data;
    bit        error;
    apb_access(0, address, 0, data, error);
    if (error)
      bench_fail($sformatf("APB read of %s (%h) ended with pslverr", what, address));
    else if (data != expected)
      bench_fail($sformatf("APB read of %s (%h): expected %h, read %h", what, address, expected, data));
  endtask

  task automatic expect_error(input bit write, input bit [11:0] address, input bit [31:0] data, input string what);
    bit [31:0] read_data;
    bit        error;
    apb_access(write, address, data, read_data, error);
    if (!error)
      bench_fail($sformatf("APB %s of %s (%h) ended without pslverr", write ? "write" : "read", what, address));
  endtask

  // Writes a core register and tells the model while the new value may or
  // may not be in force
  task automatic write_reg(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] read_data;
    bit        error;
    case (address & 12'hFFC)
      ADDR_CTRL:        model.prio_other_mode = int'(data[1:0]);
      ADDR_BYTE_THRESH,
      ADDR_UOP_THRESH:  model.thresholds_known = 0;
      ADDR_ERRCOUNT:    model.errcount_exact = 0;
      default: ;
    endcase
    apb_access(1, address, data, read_data, error);
    if (error)
      bench_fail($sformatf("APB write of %h to %h ended with pslverr", data, address));
    case (address & 12'hFFC)
      ADDR_CTRL:        model.prio_mode = int'(data[1:0]);
      ADDR_BYTE_THRESH: begin
        model.byte_thresh      = data & MASK_BYTE_THRESH;
        model.thresholds_known = 1;
      end
      ADDR_UOP_THRESH:  begin
        model.uop_thresh       = data & MASK_UOP_THRESH;
        model.thresholds_known = 1;
      end
      default: ;
    endcase
  endtask

  task automatic read_reg(input bit [11:0] address, output bit [31:0] data);
    bit error;
    apb_access(0, address, 0, data, error);
    if (error)
      bench_fail($sformatf("APB read of %h ended with pslverr", address));
  endtask

  // The counters are sampled while the read is under way. With no window
  // leaving, the bytes held only grow, so the bound is taken before the read.
  task automatic check_occupancy(input int thread, input bit exact);
    bit [31:0] value;
    int        uops;
    int        rows;
    int        rows_least;
    int        uops_held;
    rows_least = model.threads[thread].rows_at_least(cycle);
    uops_held  = model.threads[thread].slots.size();
    read_reg(thread ? ADDR_OCC1 : ADDR_OCC0, value);
    rows = int'(value[6:0]);
    uops = int'(value[24:16]);
    if ((value & ~32'h01FF007F) != 0)
      bench_fail($sformatf("OCC%0d %h sets bits that the register does not name", thread, value));
    if (rows > BYTEQ_ROWS || uops > QUEUE_ENTRIES + model.head_depth)
      bench_fail($sformatf("OCC%0d %h beyond the queue sizes", thread, value));
    if (exact && uops != uops_held)
      bench_fail($sformatf("OCC%0d micro-ops %0d with %0d held in the block", thread, uops, uops_held));
    if (exact && rows < rows_least)
      bench_fail($sformatf("OCC%0d rows %0d with at least %0d held", thread, rows, rows_least));
  endtask

  // ==========================================================================
  // TAP access
  // ==========================================================================

  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_MBIST  = 4'b1000;
  localparam bit [3:0] IR_BYPASS = 4'b1111;

  task automatic load_ir(input bit [3:0] code);
    bit [3:0] captured;
    tap.scan_ir(code, captured);
    if (captured != 4'b0001)
      bench_fail($sformatf("Capture-IR gave %b, expected 0001", captured));
  endtask

  task automatic check_idcode();
    bit [63:0] out;
    tap.scan_dr(32, 64'h0, out);
    if (out[31:0] != IDCODE)
      bench_fail($sformatf("IDCODE %h, expected %h", out[31:0], IDCODE));
  endtask

  task automatic check_bypass();
    bit [63:0] pattern;
    bit [63:0] out;
    pattern = 64'h00000000_0000b5a6;
    tap.scan_dr(17, pattern, out);
    if (out[16:0] != {pattern[15:0], 1'b0})
      bench_fail($sformatf("BYPASS returned %h for %h", out[16:0], pattern[16:0]));
  endtask

  // MBIST register scan: bit 0 select, bit 1 start/busy, bit 2 done, 16:3 fail
  task automatic mbist_scan(input bit select, input bit start, output bit [16:0] captured);
    bit [63:0] out;
    tap.scan_dr(17, {62'h0, start, select}, out);
    captured = out[16:0];
  endtask

  // The select clears at Update-DR, so the model drops its queues just before
  task automatic mbist_clear(output bit [16:0] captured);
    bit [63:0] out;
    bit        tdo_bit;
    tap.tick(1, 0, tdo_bit);
    tap.tick(0, 0, tdo_bit);
    tap.tick(0, 0, tdo_bit);
    for (int i = 0; i < 17; i++) begin
      tap.tick(i == 16, 0, tdo_bit);
      out[i] = tdo_bit;
    end
    model.bist_idle = 0;
    model.bist_flush();
    tap.tick(1, 0, tdo_bit);
    tap.tick(0, 0, tdo_bit);
    captured = out[16:0];
    settle_after_bist();
  endtask

  // The core sees the select clear a few cycles after the update, and only
  // then are the queues empty
  task automatic settle_after_bist();
    wait_cycles(40);
    model.bist_active = 0;
  endtask

  task automatic mbist_set();
    bit [16:0] captured;
    model.bist_active = 1;
    mbist_scan(1, 0, captured);
    wait_cycles(24);
    model.bist_idle = 1;
  endtask

  // tck falls once more if it is high, then stays low
  task automatic stop_tck();
    tck_stopped = 1;
    if (tck)
      @(negedge tck);
  endtask

  // The first rising edge after a stop takes the TMS value given here
  task automatic start_tck(input bit select);
    tap.tms     = select;
    tap.tdi     = 0;
    tck_stopped = 0;
    @(posedge tck);
  endtask

  task automatic wait_until(input realtime when);
    if ($realtime < when)
      #(when - $realtime);
  endtask

  // Tests with lettered steps take +part=LETTERS to run some of them
  function automatic bit part_on(byte letter);
    string parts;
    if (!$value$plusargs("part=%s", parts))
      return 1;
    for (int i = 0; i < parts.len(); i++)
      if (parts[i] == letter)
        return 1;
    return 0;
  endfunction

  // ==========================================================================
  // Reset sequences
  // ==========================================================================

  task automatic start_up();
    bit [31:0] value;
    #(25.0);
    apb.armed = 1;
    repeat (4) @(posedge pclk);
    #(7.0);
    apb.presetn = 1;
    @(negedge tck);
    #(5.9);
    tap.trst_n = 1;
    tap.armed  = 1;
    repeat (3) @(negedge clk);
    #(period_ns * 0.37);
    rst_n = 1;
    wait_core_ready();

    read_reg(ADDR_CONFIG, value);
    model.head_depth = int'(value[4:0]);
    if (value[4:0] < 8 || value[4:0] > 16 || value[12:8] != RENAME_PLACES || (value & ~32'h00001F1F) != 0)
      bench_fail($sformatf("CONFIG %h: HEAD_DEPTH must be 8 to 16 and credits 24", value));
    $display("HEAD_DEPTH %0d", model.head_depth);
  endtask

  // rst_n falls just after a clk edge and rises between two of them
  task automatic pulse_core_reset(input int cycles);
    @(posedge clk);
    #(0.3);
    rst_n = 0;
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.41);
    rst_n = 1;
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================

  task automatic finish_run();
    drain_and_check();
    $display("windows %0d/%0d, slots %0d/%0d, beats %0d/%0d, dropped beats %0d, windows lost to redirects %0d",
             model.threads[0].windows_seen, model.threads[1].windows_seen,
             model.threads[0].slots_seen, model.threads[1].slots_seen,
             accepted_total[0], accepted_total[1], model.dropped_beats, model.stale_windows);
    $display("old-path slots %0d, dropped by rename %0d", model.stale_slots, rename.stale);
    $display("most micro-ops held or expected %0d/%0d, fetch_pick checked in %0d cycles, priority in %0d, APB longest access %0d cycles",
             model.most_held[0], model.most_held[1], model.picks_checked, model.prio_checked, apb.longest);
    $display("FIGURE cycles %0d", cycle);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  endtask

  task automatic drain_and_check();
    longint start;
    longint ties;

    redirect_percent = 0;
    redirect_queue.delete();
    redirect_on_beat = NO_REDIRECT;
    stall_percent    = 0;
    stall_force      = 0;
    rename.policy    = CREDITS_FAST;
    foreach (fetch.threads[t]) begin
      fetch.threads[t].enable    = 1;
      fetch.threads[t].finishing = 1;
    end
    start = cycle;
    while (!(fetch.done() && model.idle() && decoder.idle()))
      if (cycle - start > 4000) begin
        bench_fail($sformatf("the block did not drain:%s", model.leftover()));
        return;
      end else
        @(stepped);

    // both threads empty: the pick must toggle
    ties = model.ties_checked;
    wait_cycles(40);
    if (model.ties_checked - ties < 20)
      bench_fail($sformatf("fetch_pick tie rule checked only %0d times with both threads empty", model.ties_checked - ties));

    if (model.errcount_exact)
      expect_read(ADDR_ERRCOUNT, model.errcount, "ERRCOUNT");
    expect_read(ADDR_OCC0, 0, "OCC0 with thread 0 empty");
    expect_read(ADDR_OCC1, 0, "OCC1 with thread 1 empty");
    wait_cycles(4);
  endtask

  // Between two runs of one simulation: trst_n and rst_n, and the
  // neighbours' models made afresh while the core is in its reset period
  task automatic restart_run();
    tap.pulse_reset(2);
    pulse_core_reset(6);
    wait_cycles(4);
    fetch            = new(seed * 7 + 1);
    decoder          = new(seed * 7 + 2);
    rename           = new(seed * 7 + 3);
    redirect_percent = 0;
    redirect_queue.delete();
    redirect_on_beat = NO_REDIRECT;
    stall_percent    = 0;
    stall_force      = 0;
    probe_on         = 0;
    wait_core_ready();
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // 60 us for each run of the list
  initial begin
    real watchdog_ns;
    int  runs;
    #(0.005);
    runs = 1;
    foreach (test[i])
      if (test[i] == ",")
        runs++;
    watchdog_ns = 60000.0 * runs;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    bench_fail($sformatf("watchdog: run %s still going after %0.0f ns", test, watchdog_ns));
  end

  // +test takes one run or several separated by commas, which follow each
  // other in one simulation
  initial begin
    string names[$];
    int    from;
    #(0.01);
    from = 0;
    for (int i = 0; i <= test.len(); i++)
      if (i == test.len() || test[i] == ",") begin
        names.push_back(test.substr(from, i - 1));
        from = i + 1;
      end
    $display("run %s, seed %0d, clk period %0.3f ns", test, seed, period_ns);
    start_up();
    foreach (names[i]) begin
      if (i > 0) begin
        drain_and_check();
        restart_run();
      end
      $display("run %s from clk cycle %0d", names[i], cycle);
      case (names[i])
        "workload":       run_workload();
        "single":         run_single();
        "latency":        run_latency();
        "core_reset":     run_core_reset();
        "apb_reset":      run_apb_reset();
        "tap":            run_tap();
        "steering":       run_steering();
        "redirect":       run_redirect();
        "bist":           run_bist();
        "errcount":       run_errcount();
        "random":         run_random();
        "bist_status":    run_bist_status();
        "tap_stopped":    run_tap_stopped();
        "prio_alternate": run_prio_alternate();
        "held_beat":      run_held_beat();
        "stray_uop":      run_stray_uop();
        default:          bench_fail($sformatf("unknown run %s", names[i]));
      endcase
    end
    finish_run();
  end

  // --------------------------------------------------------------------------
  // Both threads streaming: fill, then drain at six a cycle
  // --------------------------------------------------------------------------

  task automatic run_workload();
    longint  start;
    int      slots;
    realtime from_ns;

    short_streams();
    decoder_latency(4, 4);
    decoder.partial_percent = 0;
    rename.policy           = CREDITS_HOLD;

    // rename stalled until no window of either thread has left for a while
    start = cycle;
    wait_cycles(50);
    while (!(cycle - last_window[0] > 40 && cycle - last_window[1] > 40))
      wait_limit(start, 3000, "both queues full");
    $display("queues full: %0d and %0d micro-ops held, %0d credits",
             model.threads[0].held_or_expected(), model.threads[1].held_or_expected(), model.credits);
    check_occupancy(0, 1);
    check_occupancy(1, 1);

    rename.policy = CREDITS_FAST;
    start = cycle;
    while (slots_now == 0)
      wait_limit(start, 100, "first slot after the queues filled");
    from_ns = $realtime;
    slots   = slots_now;
    repeat (199) begin
      @(stepped);
      slots += slots_now;
    end
    $display("FIGURE uops_per_kcycle_2t %0d", slots * 1000 / 200);
    $display("FIGURE power_from_ns %0.1f", from_ns);
    $display("FIGURE power_to_ns %0.1f", $realtime);
    wait_cycles(300);
  endtask

  // --------------------------------------------------------------------------
  // One thread streaming four-byte instructions
  // --------------------------------------------------------------------------

  task automatic run_single();
    longint start;
    int     slots;

    stream(0, 4, 4, 0, 0, 0, 0);
    fetch.threads[0].enable = 1;
    decoder_latency(4, 4);
    decoder.partial_percent = 0;
    rename.policy           = CREDITS_FAST;

    start = cycle;
    while (slots_now == 0)
      wait_limit(start, 200, "first slot");
    slots = slots_now;
    repeat (199) begin
      @(stepped);
      slots += slots_now;
    end
    $display("FIGURE uops_per_kcycle_1t %0d", slots * 1000 / 200);

    // the other thread alone, with random lengths
    quiesce(0);
    stream(1, 1, 15, 0, 10, 0, 1);
    fetch.threads[1].enable = 1;
    decoder_latency(1, 16);
    decoder.partial_percent = 20;
    expect_progress_of(2'b10, 300, 100);
  endtask

  // --------------------------------------------------------------------------
  // Fixed latency with empty queues
  // --------------------------------------------------------------------------

  localparam int LATENCY_LIMIT = 7;

  // Follows the probe beat from its acceptance in cycle c to its first
  // window, due by c + LATENCY_LIMIT, and on to that window's slot
  task automatic measure_probe(input string what, output int to_window, output int to_slot);
    longint start;

    probe_accept = -1;
    probe_window = -1;
    probe_uop    = -1;
    probe_slot   = -1;
    probe_on     = 1;
    start = cycle;
    while (probe_accept < 0)
      wait_limit(start, 100, $sformatf("%s accepted", what));

    while (probe_window < 0) begin
      if (cycle - probe_accept >= LATENCY_LIMIT) begin
        bench_fail($sformatf("%s, accepted in cycle %0d: no window by cycle c + %0d", what, probe_accept,
                             LATENCY_LIMIT));
        return;
      end
      @(stepped);
    end

    start = cycle;
    while (probe_slot < 0)
      wait_limit(start, 200, $sformatf("slot of the %s", what));
    probe_on  = 0;
    to_window = int'(probe_window - probe_accept);
    to_slot   = int'(probe_slot - probe_uop);
  endtask

  task automatic run_latency();
    int    byte_to_window;
    int    uop_to_slot;
    int    to_window;
    int    to_slot;
    int    samples;
    int    shortest;
    int    longest;
    string what;

    byte_to_window = 0;
    uop_to_slot    = 0;
    rename.policy  = CREDITS_FAST;

    // streams of four-byte instructions, decoder round trip 1 to 6
    for (int sample = 0; sample < 6; sample++) begin
      probe_thread = sample % 2;
      decoder_latency(1 + sample, 1 + sample);
      wait_cycles(30);
      stream(probe_thread, 4, 4, 0, 0, 0, 0);
      resume_stream(probe_thread);
      fetch.threads[probe_thread].finishing = 1;
      measure_probe($sformatf("sample %0d probe beat of thread %0d", sample, probe_thread), to_window, to_slot);
      quiesce(probe_thread);
      $display("sample %0d thread %0d: beat to window %0d cycles, micro-op to slot %0d cycles", sample,
               probe_thread, to_window, to_slot);
      if (to_window > byte_to_window)
        byte_to_window = to_window;
      if (to_slot > uop_to_slot)
        uop_to_slot = to_slot;
    end

    // One instruction alone in its beat, at every offset and length that
    // ends in the beat. No beat of the thread follows until the window has
    // left, so an instruction taken as running into the next beat is seen.
    decoder_latency(1, 3);
    samples  = 0;
    shortest = LATENCY_LIMIT + 1;
    longest  = 0;
    for (int offset = 0; offset < 16; offset++)
      for (int length = 1; offset + length <= 16; length++)
        for (int thread = 0; thread < THREADS; thread++) begin
          what = $sformatf("thread %0d beat with one instruction at byte %0d, %0d bytes long", thread, offset, length);
          probe_thread = thread;
          fetch.plan_single(thread, offset, length);
          measure_probe(what, to_window, to_slot);

          // a full beat after the window leaves nothing of the thread behind
          resume_stream(thread);
          quiesce(thread);

          samples++;
          if (to_window < shortest)
            shortest = to_window;
          if (to_window > longest)
            longest = to_window;
          if (to_window > byte_to_window)
            byte_to_window = to_window;
          if (to_slot > uop_to_slot)
            uop_to_slot = to_slot;
        end
    $display("%0d beats with one instruction: beat to window %0d to %0d cycles", samples, shortest, longest);

    $display("FIGURE byte_to_window_cycles %0d", byte_to_window);
    $display("FIGURE uop_to_slot_cycles %0d", uop_to_slot);
  endtask

  // --------------------------------------------------------------------------
  // rst_n alone in mid-traffic, with windows in the decoders
  // --------------------------------------------------------------------------

  task automatic run_core_reset();
    bit [31:0] data;
    bit        error;
    bit        abandoned;
    longint    start;

    mixed_streams();
    decoder_latency(16, 16);
    rename.policy = CREDITS_RANDOM;
    stall_percent = 2;
    wait_cycles(200);

    // a completed write stands in the handshake when the reset comes
    write_reg(ADDR_CTRL, 2);
    expect_read(ADDR_CTRL, 2, "CTRL");
    wait_cycles(100);

    start = cycle;
    while (decoder.idle())
      wait_limit(start, 200, "windows in the decoders");
    pulse_core_reset_with_access();

    // outcome of the first access after rst_n rose
    wait_core_ready();
    wait_cycles(10);
    read_reg(ADDR_BYTE_THRESH, data);
    if (data != RESET_BYTE_THRESH && data != 32'h7E)
      bench_fail($sformatf("BYTE_THRESH %h after the access at the end of the reset, expected 40 or 7E", data));
    if (first_access_error && data != RESET_BYTE_THRESH)
      bench_fail("the write in the first pclk cycle after rst_n rose ended with pslverr and still took effect");
    if (!first_access_error && data != 32'h7E)
      bench_fail("the write in the first pclk cycle after rst_n rose completed without taking effect");
    write_reg(ADDR_BYTE_THRESH, RESET_BYTE_THRESH);
    expect_read(ADDR_UOP_THRESH, RESET_UOP_THRESH, "UOP_THRESH after a write during the reset");
    expect_read(ADDR_CTRL, RESET_CTRL, "CTRL after the core reset");
    expect_read(ADDR_ERRCOUNT, 0, "ERRCOUNT after micro-ops returned during the reset");

    mixed_streams();
    decoder_latency(1, 16);
    expect_progress(400, 20);

    // a write just before the shortest reset is not performed again after
    // it, whatever the parity of the request toggle
    for (int parity = 0; parity < 2; parity++) begin
      if (parity)
        expect_read(ADDR_CTRL, RESET_CTRL, "CTRL");
      write_reg(ADDR_CTRL, 3);
      decoder_latency(16, 16);
      wait_cycles(100);
      pulse_core_reset(4);
      wait_core_ready();
      decoder_latency(1, 16);
      wait_cycles(10);
      expect_read(ADDR_CTRL, RESET_CTRL, "CTRL after a write and rst_n");
      expect_progress(300, 20);
    end

    // rst_n falls in the access phase of a write, which must still end
    model.prio_other_mode = 3;
    fork
      apb.transfer(1, ADDR_CTRL, 3, data, error, abandoned);
      begin
        @(posedge apb_penable);
        #(3.3);
        rst_n = 0;
      end
    join
    $display("write under way when rst_n fell: %s", error ? "pslverr" : "completed");
    expect_error(0, ADDR_CTRL, 0, "CTRL during rst_n");
    @(posedge clk);
    #(period_ns * 0.41);
    rst_n = 1;
    wait_core_ready();
    wait_cycles(10);
    expect_read(ADDR_CTRL, RESET_CTRL, "CTRL after a write cut by rst_n");
    expect_progress(300, 20);

    shortest_round_trip_after_reset();
  endtask

  // Windows sent before the reset return on the longest round trip and those
  // of the first cycles after the period on the shortest. A design that
  // ignores micro-ops for too long after the period drops exactly the latter,
  // so every micro-op of the windows of the first ROUND_TRIP cycles must
  // reach a slot within 1 + LATENCY_LIMIT + FIRST_SLOT_MARGIN cycles of the
  // last of those windows. The margin allows for slots queued behind others.
  localparam int FIRST_SLOT_MARGIN = 4;

  task automatic shortest_round_trip_after_reset();
    longint start;
    longint period_end;
    longint last_first_window;
    longint first_beat;
    longint first_window;
    longint first_uop;
    longint first_slot;
    longint deadline;
    int     windows[THREADS];
    int     slots[THREADS];

    // windows in the decoders at the longest round trip
    short_streams();
    decoder_latency(ROUND_TRIP, ROUND_TRIP);
    stall_percent = 0;
    wait_cycles(100);
    start = cycle;
    while (decoder.idle())
      wait_limit(start, 200, "windows in the decoders");
    pulse_core_reset(4);

    // shortest round trip from the first window after the period
    if (!ren_reset)
      bench_fail("the core reset period ended before the decoder round trip was shortened");
    decoder_latency(1, 1);
    decoder.partial_percent = 0;
    rename.policy           = CREDITS_FAST;

    start = cycle;
    while (ren_reset)
      wait_limit(start, 40, "end of the core reset period");

    // count from the first cycle with the outputs low
    period_end        = cycle;
    last_first_window = -1;
    first_beat        = -1;
    first_window      = -1;
    first_uop         = -1;
    first_slot        = -1;
    foreach (windows[t]) begin
      windows[t] = 0;
      slots[t]   = 0;
    end
    forever begin
      if (first_beat < 0 && accepted_now != 0)
        first_beat = cycle;
      if (first_window < 0 && windows_now > 0)
        first_window = cycle;
      if (cycle - period_end < ROUND_TRIP && windows_now > 0) begin
        windows[dec_thread] += windows_now;
        last_first_window    = cycle;
      end
      if (first_uop < 0 && uop_valid != 0)
        first_uop = cycle;
      if (first_slot < 0 && ren_valid != 0)
        first_slot = cycle;
      for (int i = 0; i < SLOTS; i++)
        if (ren_valid[i])
          slots[ren_slot[72*i + 64]]++;

      if (cycle - period_end >= ROUND_TRIP) begin
        if (last_first_window < 0) begin
          bench_fail($sformatf("no window in the %0d cycles after the core reset period", ROUND_TRIP));
          return;
        end
        if (slots[0] >= windows[0] && slots[1] >= windows[1])
          break;
        deadline = last_first_window + 1 + LATENCY_LIMIT + FIRST_SLOT_MARGIN;
        if (cycle >= deadline) begin
          bench_fail($sformatf("first windows after the core reset period: %0d/%0d slots for %0d/%0d windows by cycle %0d after it",
                               slots[0], slots[1], windows[0], windows[1], cycle - period_end));
          return;
        end
      end
      @(stepped);
    end
    $display("after the core reset period: beat accepted in cycle %0d, window %0d, micro-op %0d, slot %0d",
             first_beat - period_end, first_window - period_end, first_uop - period_end,
             first_slot - period_end);
    $display("first windows %0d/%0d, last in cycle %0d, all in slots by cycle %0d",
             windows[0], windows[1], last_first_window - period_end, cycle - period_end);
    expect_read(ADDR_ERRCOUNT, 0, "ERRCOUNT after micro-ops on the shortest round trip");
    decoder.partial_percent = 20;
  endtask

  task automatic pulse_core_reset_with_access();
    bit [31:0] data;
    bit        error;
    bit        abandoned;

    @(posedge clk);
    #(0.3);
    rst_n = 0;

    // accesses while rst_n is low end with pslverr and do nothing
    expect_error(1, ADDR_UOP_THRESH, 32'h55, "UOP_THRESH during rst_n");
    expect_error(0, ADDR_CTRL, 0, "CTRL during rst_n");

    // rst_n rises 1.3 ns before a pclk edge, so the next transfer has its
    // setup phase in the first pclk cycle after
    @(posedge pclk);
    #(8.7);
    rst_n = 1;
    model.thresholds_known = 0;
    apb.transfer(1, ADDR_BYTE_THRESH, 32'h7E, data, error, abandoned);
    first_access_error = error;
    $display("write in the first pclk cycle after rst_n rose: %s", error ? "pslverr" : "completed");
  endtask

  // --------------------------------------------------------------------------
  // Registers, and presetn alone in mid-traffic
  // --------------------------------------------------------------------------

  task automatic run_apb_reset();
    bit [31:0] data;
    bit [31:0] config_value;
    bit        error;
    bit        abandoned;

    mixed_streams();
    rename.policy = CREDITS_RANDOM;
    stall_percent = 2;
    wait_cycles(100);

    // reset values
    expect_read(ADDR_CTRL, RESET_CTRL, "CTRL");
    expect_read(ADDR_BYTE_THRESH, RESET_BYTE_THRESH, "BYTE_THRESH");
    expect_read(ADDR_UOP_THRESH, RESET_UOP_THRESH, "UOP_THRESH");
    expect_read(ADDR_ERRCOUNT, 0, "ERRCOUNT");
    read_reg(ADDR_CONFIG, config_value);
    check_occupancy(0, 0);
    check_occupancy(1, 0);

    // writable fields, unnamed bits read as 0
    write_reg(ADDR_CTRL, 32'hFFFFFFFF);
    expect_read(ADDR_CTRL, 32'h3, "CTRL after writing all ones");
    write_reg(ADDR_CTRL, 32'hFFFFFFFE);
    expect_read(ADDR_CTRL, 32'h2, "CTRL");
    write_reg(ADDR_CTRL, 32'h1);
    expect_read(ADDR_CTRL, 32'h1, "CTRL");
    write_reg(ADDR_BYTE_THRESH, 32'hFFFFFFFF);
    expect_read(ADDR_BYTE_THRESH, 32'h7F, "BYTE_THRESH after writing all ones");
    write_reg(ADDR_BYTE_THRESH, 32'h2A);
    expect_read(ADDR_BYTE_THRESH, 32'h2A, "BYTE_THRESH");
    write_reg(ADDR_UOP_THRESH, 32'hFFFFFFFF);
    expect_read(ADDR_UOP_THRESH, 32'h1FF, "UOP_THRESH after writing all ones");
    write_reg(ADDR_UOP_THRESH, 32'h0AA);
    expect_read(ADDR_UOP_THRESH, 32'h0AA, "UOP_THRESH");
    write_reg(ADDR_ERRCOUNT, 32'h1234);
    model.errcount       = 0;
    model.errcount_exact = 1;
    expect_read(ADDR_ERRCOUNT, 0, "ERRCOUNT after a write");

    // address bits 1:0 are ignored
    write_reg(12'h006, 32'h31);
    expect_read(12'h005, 32'h31, "BYTE_THRESH through address 005");
    expect_read(12'h01B, config_value, "CONFIG through address 01B");

    // read-only and unlisted addresses
    expect_error(1, ADDR_OCC0, 32'h12345678, "OCC0");
    expect_error(1, ADDR_OCC1, 32'h12345678, "OCC1");
    expect_error(1, ADDR_CONFIG, 32'hFFFFFFFF, "CONFIG");
    expect_read(ADDR_CONFIG, config_value, "CONFIG after a write");
    expect_error(0, 12'h01C, 0, "unlisted address 01C");
    expect_error(1, 12'h01C, 32'h1, "unlisted address 01C");
    expect_error(0, 12'h020, 0, "unlisted address 020");
    expect_error(1, 12'h100, 32'h1, "unlisted address 100");
    expect_error(0, 12'hFFC, 0, "unlisted address FFC");
    expect_read(ADDR_CTRL, 32'h1, "CTRL after the errors");
    expect_read(ADDR_BYTE_THRESH, 32'h31, "BYTE_THRESH after the errors");
    expect_read(ADDR_UOP_THRESH, 32'h0AA, "UOP_THRESH after the errors");

    // presetn falls in the access phase of a write
    model.thresholds_known = 0;
    fork
      apb.transfer(1, ADDR_BYTE_THRESH, 32'h11, data, error, abandoned);
      begin
        @(posedge apb_penable);
        #(3.3);
        apb.presetn = 0;
      end
    join
    if (!abandoned)
      $display("the write completed before presetn fell");
    hold_apb_reset();
    apb.transfer(1, ADDR_BYTE_THRESH, 32'h22, data, error, abandoned);
    if (error || abandoned)
      bench_fail("the first write after presetn rose did not complete normally");
    model.byte_thresh      = 32'h22;
    model.thresholds_known = 1;
    repeat (4) begin
      expect_read(ADDR_BYTE_THRESH, 32'h22, "BYTE_THRESH after presetn and a new write");
      wait_cycles(20);
    end

    // presetn falls in the setup phase of a read
    fork
      apb.transfer(0, ADDR_CONFIG, 0, data, error, abandoned);
      begin
        @(posedge apb_psel);
        #(1.1);
        apb.presetn = 0;
      end
    join
    hold_apb_reset();
    apb.transfer(0, ADDR_CONFIG, 0, data, error, abandoned);
    if (error || abandoned || data != config_value)
      bench_fail($sformatf("the first read after presetn rose gave %h, error %0d", data, error));

    // presetn with the bus idle
    @(posedge pclk);
    #(4.4);
    apb.presetn = 0;
    hold_apb_reset();
    apb.transfer(1, ADDR_UOP_THRESH, RESET_UOP_THRESH, data, error, abandoned);
    if (error || abandoned)
      bench_fail("the first write after presetn rose with the bus idle did not complete normally");
    model.uop_thresh = RESET_UOP_THRESH;
    write_reg(ADDR_BYTE_THRESH, RESET_BYTE_THRESH);
    write_reg(ADDR_CTRL, RESET_CTRL);
    expect_read(ADDR_UOP_THRESH, RESET_UOP_THRESH, "UOP_THRESH");
    expect_progress(300, 20);
  endtask

  // presetn stays low five pclk cycles and rises 3 ns before an edge
  task automatic hold_apb_reset();
    repeat (5) @(posedge pclk);
    #(7.0);
    apb.presetn = 1;
  endtask

  // --------------------------------------------------------------------------
  // TAP instructions, and trst_n alone in mid-traffic
  // --------------------------------------------------------------------------

  task automatic run_tap();
    bit [63:0] out;
    bit [16:0] captured;
    bit [3:0]  captured_ir;

    mixed_streams();
    rename.policy = CREDITS_RANDOM;
    decoder_latency(1, 16);
    stall_percent = 2;

    // Test-Logic-Reset selects IDCODE
    tap.go_idle();
    check_idcode();
    load_ir(IR_BYPASS);
    check_bypass();
    load_ir(4'b0101);
    check_bypass();
    load_ir(4'b0010);
    check_bypass();
    load_ir(4'b0000);
    check_bypass();
    load_ir(IR_IDCODE);
    check_idcode();

    // the same through Pause-IR and Pause-DR
    tap.scan_ir_paused(IR_BYPASS, captured_ir);
    if (captured_ir != 4'b0001)
      bench_fail($sformatf("Capture-IR gave %b through Pause-IR, expected 0001", captured_ir));
    check_bypass();
    tap.scan_ir_paused(IR_IDCODE, captured_ir);
    tap.scan_dr_paused(32, 11, 64'h0, out);
    if (out[31:0] != IDCODE)
      bench_fail($sformatf("IDCODE %h through Pause-DR, expected %h", out[31:0], IDCODE));
    load_ir(IR_BYPASS);
    tap.scan_dr_paused(12, 5, 64'h0000_0000_0000_0a5c, out);
    if (out[11:0] != {11'h25c, 1'b0})
      bench_fail($sformatf("BYPASS through Pause-DR returned %h", out[11:0]));

    // an instruction scan with no shift loads the captured 0001
    load_ir(IR_BYPASS);
    tap.capture_update(1);
    check_idcode();

    // MBIST register at rest
    load_ir(IR_MBIST);
    tap.capture_update(0);
    mbist_scan(0, 0, captured);
    if (captured != 0)
      bench_fail($sformatf("MBIST register captured %h at rest", captured));
    mbist_scan(0, 0, captured);
    if (captured != 0)
      bench_fail($sformatf("MBIST register captured %h at rest", captured));
    tap.go_idle();
    check_idcode();

    // trst_n in the middle of a data scan
    load_ir(IR_BYPASS);
    tap.shift_partial(7);
    tap.pulse_reset(2);
    load_ir(IR_BYPASS);
    check_bypass();

    // IDCODE from the first edge after trst_n
    tap.pulse_reset(2);
    check_idcode();

    // MBIST instruction from the first edge after trst_n
    tap.pulse_reset(3);
    load_ir(IR_MBIST);
    mbist_scan(0, 0, captured);
    if (captured != 0)
      bench_fail($sformatf("MBIST register captured %h after trst_n", captured));
    tap.go_idle();
    expect_progress(200, 20);
  endtask

  // --------------------------------------------------------------------------
  // Steering: idle ties, stalls, full queues and thresholds
  // --------------------------------------------------------------------------

  task automatic steering_phase(input bit [1:0] stall, input int cycles, input int expected_pick, input string what);
    longint checked;
    stall_force = stall;
    wait_cycles(4);
    checked = model.picks_checked;
    wait_cycles(cycles);
    if (model.picks_checked - checked < cycles - 2)
      bench_fail($sformatf("%s: fetch_pick rule decidable in only %0d of %0d cycles", what,
                           model.picks_checked - checked, cycles));
    if (expected_pick >= 0 && fetch_pick != bit'(expected_pick))
      bench_fail($sformatf("%s: fetch_pick %0d, expected %0d", what, fetch_pick, expected_pick));
  endtask

  task automatic run_steering();
    longint start;
    longint accepted;

    // both idle and empty, then each stall pattern
    steering_phase(2'b00, 30, -1, "both threads idle");
    steering_phase(2'b01, 12, 1, "thread 0 stalled, both idle");
    steering_phase(2'b10, 12, 0, "thread 1 stalled, both idle");
    steering_phase(2'b11, 12, -1, "both stalled and idle");
    stall_force = 0;

    // one thread on fetch_stall for 20 cycles while the other fetches
    mixed_streams();
    rename.policy = CREDITS_FAST;
    wait_cycles(100);
    for (int thread = 0; thread < THREADS; thread++) begin
      accepted = accepted_total[!thread];
      steering_phase(thread ? 2'b10 : 2'b01, 20, !thread, "one thread on fetch_stall");
      if (accepted_total[!thread] - accepted < 12)
        bench_fail($sformatf("thread %0d took only %0d beats while thread %0d stalled for 20 cycles",
                             !thread, accepted_total[!thread] - accepted, thread));
      stall_force = 0;
      wait_cycles(30);
    end

    // full queues, no credits
    short_streams();
    rename.policy = CREDITS_HOLD;
    start = cycle;
    while (!(ready_low_run > 40 && cycle - last_window[0] > 40 && cycle - last_window[1] > 40))
      wait_limit(start, 3000, "both queues full and fetch_ready low");
    if (model.credits != 0)
      $display("note: %0d credits left with full queues", model.credits);
    check_occupancy(0, 1);
    check_occupancy(1, 1);

    // thread 1 flushed and idle, thread 0 full
    fetch.threads[1].enable = 0;
    fetch.threads[0].enable = 0;
    redirect_queue.push_back(1);
    wait_cycles(40);
    check_occupancy(1, 1);
    steering_phase(2'b00, 20, 1, "thread 1 empty, thread 0 full");
    steering_phase(2'b10, 20, 0, "thread 1 empty and stalled, thread 0 full");
    write_reg(ADDR_UOP_THRESH, 4);
    steering_phase(2'b10, 20, 1, "thread 0 above UOP_THRESH, thread 1 stalled");
    write_reg(ADDR_UOP_THRESH, RESET_UOP_THRESH);
    write_reg(ADDR_BYTE_THRESH, 4);
    steering_phase(2'b10, 20, 1, "thread 0 above BYTE_THRESH, thread 1 stalled");
    write_reg(ADDR_BYTE_THRESH, RESET_BYTE_THRESH);
    steering_phase(2'b10, 20, 0, "thresholds back at reset values");
    stall_force = 0;

    // drain, then both threads again
    rename.policy = CREDITS_FAST;
    resume_stream(0);
    resume_stream(1);
    mixed_streams();
    expect_progress(400, 30);
  endtask

  // --------------------------------------------------------------------------
  // Redirects
  // --------------------------------------------------------------------------

  task automatic run_redirect();
    longint start;
    longint dropped;

    mixed_streams();
    decoder_latency(1, 16);
    rename.policy = CREDITS_RANDOM;
    wait_cycles(300);

    // a beat held on the port while its thread is redirected
    fetch.threads[1].enable = 0;
    fetch.unready_percent   = 100;
    rename.policy           = CREDITS_HOLD;
    start = cycle;
    while (!(ready_low_count[0] > 10 && fetch.offered && fetch.port.thread == 0))
      wait_limit(start, 3000, "thread 0 full with a beat on the port");
    dropped = model.dropped_beats;
    redirect_queue.push_back(0);
    wait_cycles(1);
    if (fetch.threads[0].stale.size() != 1 && model.dropped_beats == dropped)
      bench_fail("bench: the beat on the port was not kept across the redirect");
    rename.policy = CREDITS_FAST;
    start = cycle;
    while (fetch.threads[0].stale.size() > 0)
      wait_limit(start, 400, "held old-path beat taken");
    wait_cycles(2);
    if (model.dropped_beats - dropped != 1)
      bench_fail($sformatf("%0d beats dropped after the held beat was taken, expected 1", model.dropped_beats - dropped));
    expect_progress(200, 0);

    // old-path beats one and two cycles after a redirect
    for (int thread = 0; thread < THREADS; thread++) begin
      fetch.threads[0].enable      = thread == 0;
      fetch.threads[1].enable      = thread == 1;
      fetch.threads[thread].inject_old = 2;
      wait_cycles(50);
      dropped = model.dropped_beats;
      redirect_queue.push_back(thread);
      start = cycle;
      while (fetch.threads[thread].stale.size() > 0)
        wait_limit(start, 400, "old-path beats taken");
      wait_cycles(2);
      if (model.dropped_beats - dropped < 2)
        bench_fail($sformatf("only %0d old-path beats dropped", model.dropped_beats - dropped));
    end
    fetch.unready_percent = 10;
    mixed_streams();

    // four redirects in a row with every window on the longest round trip
    decoder_latency(16, 16);
    for (int thread = 0; thread < THREADS; thread++) begin
      start = cycle;
      while (decoder.threads[thread].pending.size() < 6)
        wait_limit(start, 1000, "windows in the decoders");
      repeat (4)
        redirect_queue.push_back(thread);
      wait_cycles(60);
      expect_progress(200, 10);
    end
    decoder_latency(1, 16);

    // a beat and a redirect in one cycle, of its own thread and of the other
    for (int i = 0; i < 8; i++) begin
      dropped = model.dropped_beats;
      redirect_on_beat = (i % 2 == 0) ? SAME_THREAD : OTHER_THREAD;
      start = cycle;
      while (redirect_on_beat != NO_REDIRECT)
        wait_limit(start, 400, "beat for the redirect");
      if (model.dropped_beats - dropped != ((i % 2 == 0) ? 1 : 0))
        bench_fail($sformatf("beat with a redirect of %s thread: %0d beats dropped",
                             (i % 2 == 0) ? "its own" : "the other", model.dropped_beats - dropped));
      wait_cycles(random.range(3, 30));
    end

    // redirects at random, credit stalls
    redirect_percent = 3;
    stall_percent    = 2;
    for (int phase = 0; phase < 6; phase++) begin
      rename.policy = (phase % 3 == 2) ? CREDITS_HOLD : CREDITS_RANDOM;
      wait_cycles(150);
    end
    redirect_percent = 0;
    stall_percent    = 0;
    rename.policy    = CREDITS_RANDOM;
    expect_progress(300, 20);
  endtask

  // --------------------------------------------------------------------------
  // Memory BIST through the TAP
  // --------------------------------------------------------------------------

  task automatic run_bist();
    bit [16:0] captured;
    bit        busy_seen;
    longint    start;

    mixed_streams();
    decoder_latency(1, 16);
    rename.policy = CREDITS_RANDOM;
    stall_percent = 2;
    wait_cycles(300);

    // a run in mid-traffic
    tap.go_idle();
    load_ir(IR_MBIST);
    mbist_set();
    mbist_scan(1, 1, captured);
    tap.idle(8);
    busy_seen = 0;
    start     = cycle;
    do begin
      mbist_scan(1, 0, captured);
      busy_seen |= captured[1];
      if (!captured[2] && captured[16:3] != 0)
        bench_fail($sformatf("MBIST fail flags %b before done", captured[16:3]));
      if (cycle - start > 20000)
        bench_fail("the BIST run did not end");
    end while (!captured[2]);
    $display("BIST run ended after about %0d clk cycles, fail flags %b", cycle - start, captured[16:3]);
    if (!busy_seen)
      bench_fail("busy never captured as 1 during the BIST run");
    if (captured[1] || !captured[0] || captured[16:3] != 0)
      bench_fail($sformatf("MBIST register %b at the end of the run, expected select 1, busy 0, no fail", captured));
    wait_cycles(200);
    mbist_scan(1, 0, captured);
    if (captured[2:0] != 3'b101 || captured[16:3] != 0)
      bench_fail($sformatf("MBIST register %b some time after the run, expected done kept", captured));
    mbist_clear(captured);
    expect_progress(500, 30);

    // done kept with the select clear, then cleared by trst_n alone
    mbist_scan(0, 0, captured);
    if (captured[2:0] != 3'b100 || captured[16:3] != 0)
      bench_fail($sformatf("MBIST register %b with the select clear after a run, expected done kept", captured));
    tap.pulse_reset(2);
    load_ir(IR_MBIST);
    mbist_scan(0, 0, captured);
    if (captured != 0)
      bench_fail($sformatf("MBIST register %b after trst_n, expected done and fail clear", captured));

    // a second run stopped by rst_n alone
    mbist_set();
    mbist_scan(1, 1, captured);
    wait_cycles(150);
    model.bist_idle = 0;
    pulse_core_reset(10);
    wait_core_ready();
    wait_cycles(6);
    model.bist_idle = 1;
    mbist_scan(1, 0, captured);
    if (captured[2:1] != 0 || captured[16:3] != 0)
      bench_fail($sformatf("MBIST register %b after rst_n stopped the run, expected busy, done and fail clear", captured));
    wait_cycles(1200);
    mbist_scan(1, 0, captured);
    if (captured[2:1] != 0 || !captured[0])
      bench_fail($sformatf("MBIST register %b long after rst_n, expected select 1 and no restart", captured));
    mbist_clear(captured);
    expect_progress(500, 30);

    // select and start in one scan, then Test-Logic-Reset through TMS
    model.bist_active = 1;
    mbist_scan(1, 1, captured);
    wait_cycles(24);
    model.bist_idle = 1;
    tap.idle(8);
    mbist_scan(1, 0, captured);
    if (captured[2:0] != 3'b011 || captured[16:3] != 0)
      bench_fail($sformatf("MBIST register %b after select and start in one scan, expected select, busy, not done", captured));
    model.bist_idle = 0;
    model.bist_flush();
    tap.go_idle();
    settle_after_bist();
    expect_progress(500, 30);
    load_ir(IR_MBIST);
    mbist_scan(0, 0, captured);
    if (captured[1:0] != 0)
      bench_fail($sformatf("MBIST register %b after Test-Logic-Reset, expected select and busy clear", captured));

    // a third run stopped by trst_n alone, and seen stopped well before it
    // would have ended
    mbist_set();
    mbist_scan(1, 1, captured);
    wait_cycles(10);
    model.bist_idle = 0;
    model.bist_flush();
    tap.pulse_reset(2);
    load_ir(IR_MBIST);
    mbist_scan(0, 0, captured);
    if (captured[1:0] != 0)
      bench_fail($sformatf("MBIST register %b after trst_n, expected select and busy clear", captured));
    settle_after_bist();
    expect_progress(500, 30);
    tap.go_idle();
  endtask

  // --------------------------------------------------------------------------
  // Micro-ops that break the decoder contract
  // --------------------------------------------------------------------------

  task automatic inject(input int thread, input int count, input bit wrong_epoch, input int lanes);
    longint start;
    decoder.threads[thread].extra_epoch = model.threads[thread].epoch + (wrong_epoch ? 2'd2 : 2'd0);
    decoder.extra_lanes                 = lanes;
    decoder.threads[thread].extra       = count;
    start = cycle;
    while (decoder.threads[thread].extra > 0)
      wait_limit(start, count + 100, "extra micro-ops returned");
    wait_cycles(4);
  endtask

  task automatic run_errcount();
    bit [31:0] value;
    longint    start;
    longint    extras;

    mixed_streams();
    decoder_latency(1, 16);
    rename.policy = CREDITS_RANDOM;
    wait_cycles(300);

    // one extra micro-op with no window outstanding
    quiesce(1);
    inject(1, 1, 0, 1);
    expect_read(ADDR_ERRCOUNT, 1, "ERRCOUNT after one extra micro-op");
    inject(1, 2, 1, 1);
    expect_read(ADDR_ERRCOUNT, 3, "ERRCOUNT after two more with a stale epoch");
    quiesce(0);
    inject(0, 3, 0, 4);
    expect_read(ADDR_ERRCOUNT, 6, "ERRCOUNT after three more in one cycle");
    if (model.errcount != 6)
      bench_fail($sformatf("bench: model counted %0d contract breaks", model.errcount));
    write_reg(ADDR_ERRCOUNT, 0);
    model.errcount       = 0;
    model.errcount_exact = 1;
    expect_read(ADDR_ERRCOUNT, 0, "ERRCOUNT after a write");

    // the counter stops at 0xFFFF
    inject(1, 65535 + 9, 0, 4);
    expect_read(ADDR_ERRCOUNT, 32'hFFFF, "ERRCOUNT after 65544 extra micro-ops");

    // a write meets a drop: the write wins
    decoder.extra_lanes          = 1;
    decoder.threads[1].extra     = 100000;
    decoder.threads[1].extra_epoch = model.threads[1].epoch;
    extras = decoder.extras;
    write_reg(ADDR_ERRCOUNT, 32'h5A5A);
    decoder.threads[1].extra = 0;
    extras = decoder.extras - extras;
    wait_cycles(8);
    read_reg(ADDR_ERRCOUNT, value);
    if (value > extras)
      bench_fail($sformatf("ERRCOUNT %h after a write during %0d drops, the write must win", value, extras));
    model.errcount       = int'(value);
    model.errcount_exact = 1;
    inject(0, 5, 1, 2);
    expect_read(ADDR_ERRCOUNT, value + 5, "ERRCOUNT five drops after the write");

    // traffic goes on, and a decoder that returns one cycle's micro-ops
    // with a stale epoch loses them to ERRCOUNT
    resume_stream(0);
    resume_stream(1);
    mixed_streams();
    expect_progress(300, 30);
    for (int i = 0; i < 4; i++) begin
      decoder.corrupt[i % 2] = 1;
      start = cycle;
      while (decoder.corrupt[i % 2])
        wait_limit(start, 400, "micro-ops returned with a stale epoch");
      wait_cycles(random.range(5, 40));
    end
    expect_progress(300, 30);
  endtask

  // --------------------------------------------------------------------------
  // Random traffic
  // --------------------------------------------------------------------------

  task automatic register_traffic();
    bit [31:0] config_value;
    register_idle = 0;
    read_reg(ADDR_CONFIG, config_value);
    while (!random_done) begin
      case (random.range(0, 5))
        0: write_reg(ADDR_CTRL, random.range(0, 3));
        1: expect_read(ADDR_CTRL, model.prio_mode, "CTRL");
        2: expect_read(ADDR_CONFIG, config_value, "CONFIG");
        3: expect_read(ADDR_ERRCOUNT, 0, "ERRCOUNT");
        default: check_occupancy(random.range(0, 1), 0);
      endcase
      repeat (random.range(0, 20)) @(posedge pclk);
    end
    register_idle = 1;
  endtask

  task automatic run_random();
    random_done = 0;
    fork
      register_traffic();
    join_none
    for (int phase = 0; phase < 40; phase++) begin
      foreach (fetch.threads[t]) begin
        stream(t, 1, random.range(2, 15), random.range(0, 15), random.range(0, 25), random.range(0, 10), random.chance(70));
        fetch.threads[t].enable = random.chance(85);
      end
      fetch.unready_percent       = random.range(0, 20);
      fetch.follow_pick_percent   = random.range(30, 100);
      decoder.partial_percent     = random.range(0, 50);
      decoder_latency(random.range(1, 8), random.range(8, 16));
      rename.policy               = random.chance(20) ? CREDITS_HOLD : (random.chance(30) ? CREDITS_FAST : CREDITS_RANDOM);
      rename.delay_high           = random.range(1, 12);
      redirect_percent            = random.range(0, 3);
      stall_percent               = random.range(0, 3);
      wait_cycles(random.range(80, 300));
    end
    random_done = 1;
    while (!register_idle)
      @(stepped);
    wait_cycles(200);
  endtask

  // --------------------------------------------------------------------------
  // MBIST start and status across the TAP
  // --------------------------------------------------------------------------

  localparam real TCK_NS = 40.0;

  // Every capture here is from fault-free macros with the select set
  function automatic void check_bist_capture(bit [16:0] captured, string what);
    if (!captured[0])
      bench_fail($sformatf("%s: MBIST register %b, select captured 0", what, captured));
    else if (captured[16:3] != 0)
      bench_fail($sformatf("%s: MBIST register %b, fail flags %b with fault-free macros", what, captured,
                           captured[16:3]));
  endfunction

  function automatic void expect_bist(bit [16:0] captured, bit busy, bit done, string what);
    check_bist_capture(captured, what);
    if (captured[1] != busy || captured[2] != done)
      bench_fail($sformatf("%s: MBIST register %b, busy %0d done %0d, expected busy %0d done %0d", what,
                           captured, captured[1], captured[2], busy, done));
  endfunction

  task automatic poll_bist_done(input string what);
    bit [16:0] captured;
    longint    start;
    start = cycle;
    do begin
      mbist_scan(1, 0, captured);
      check_bist_capture(captured, what);
      if (cycle - start > 5000)
        bench_fail($sformatf("%s: done not captured within 5000 clk cycles", what));
    end while (!captured[2] && !failed);
  endtask

  // A scan returns at the rising edge that leaves Update-DR, which is the
  // edge of its start.
  //
  // With tck stopped since a start at start_ns, a scan whose capture shows
  // the core as it was sample_ns after that start. The capture takes what
  // the core held at the rising edge two before it, which is the first
  // edge of the scan after the edge that starts tck again.
  task automatic capture_after_start(input realtime start_ns, input real sample_ns, output bit [16:0] captured);
    wait_until(start_ns + sample_ns - 1.5 * TCK_NS);
    start_tck(0);
    mbist_scan(1, 0, captured);
  endtask

  task automatic run_bist_status();
    bit [16:0] captured;
    bit [63:0] out;
    realtime   start_ns;
    int        delays[3];
    int        lows[3];
    int        runs[3];

    mixed_streams();
    decoder_latency(1, 16);
    rename.policy = CREDITS_RANDOM;
    wait_cycles(200);

    // select, then a first run to its end
    tap.go_idle();
    load_ir(IR_MBIST);
    mbist_set();
    mbist_scan(1, 1, captured);
    poll_bist_done("first run");

    // a) capture 2.5 tck cycles after a start, with no Run-Test/Idle, then
    // after one cycle of it
    if (part_on("a")) begin
      tap.scan_dr_twice(17, 64'b11, 64'b01, out);
      captured = out[16:0];
      check_bist_capture(captured, "a: capture from Update-DR through Select-DR-Scan after a start");
      if (captured[2])
        bench_fail($sformatf("a: MBIST register %b captured 2.5 tck cycles after a start, expected done 0", captured));
      poll_bist_done("a: run started with no Run-Test/Idle");
      mbist_scan(1, 1, captured);
      mbist_scan(1, 0, captured);
      expect_bist(captured, 1, 0, "a: capture after a start and one cycle of Run-Test/Idle");
      poll_bist_done("a: run started before one cycle of Run-Test/Idle");
    end

    // b) tck stopped in Run-Test/Idle after a start: the run goes on, and
    // is seen under way before 642 cycles and ended after them
    if (part_on("b")) begin
      mbist_scan(1, 1, captured);
      start_ns = $realtime;
      stop_tck();
      capture_after_start(start_ns, 16 * TCK_NS, captured);
      expect_bist(captured, 1, 0, "b: capture of the core 576 clk cycles after a start, tck stopped");
      poll_bist_done("b: run under way");

      mbist_scan(1, 1, captured);
      start_ns = $realtime;
      stop_tck();
      capture_after_start(start_ns, 20 * TCK_NS, captured);
      expect_bist(captured, 0, 1, "b: capture of the core 720 clk cycles after a start, tck stopped");

      mbist_scan(1, 1, captured);
      start_ns = $realtime;
      stop_tck();
      wait_until(start_ns + 3000.0);
      start_tck(0);
      tap.capture_then_scan(17, 64'b01, out);
      expect_bist(out[16:0], 0, 1, "b: second capture 3 us after a start, tck stopped");
    end

    // c) rst_n during a run, tck stopped from the start until after the
    // reset period: no run afterwards
    if (part_on("c")) begin
      delays = '{50, 220, 400};
      lows   = '{4, 7, 10};
      foreach (delays[i]) begin
        mbist_scan(1, 1, captured);
        stop_tck();
        wait_cycles(delays[i]);
        model.bist_idle = 0;
        pulse_core_reset(lows[i]);
        wait_core_ready();
        wait_cycles(6);
        model.bist_idle = 1;
        start_tck(0);
        mbist_scan(1, 0, captured);
        expect_bist(captured, 0, 0, $sformatf("c: first capture after rst_n %0d cycles into a run", delays[i]));
        mbist_scan(1, 0, captured);
        expect_bist(captured, 0, 0, $sformatf("c: second capture after rst_n %0d cycles into a run", delays[i]));
      end
    end

    // d) trst_n after one and after two runs that ended with done 1. A
    // first pulse brings the TAP start toggle to its reset value. A done
    // left set in the core captures 1 only while its toggle equals the
    // TAP's, which after trst_n holds for the two runs and not the one.
    if (part_on("d")) begin
      runs = '{0, 1, 2};
      foreach (runs[i]) begin
        for (int run = 1; run <= runs[i]; run++) begin
          mbist_scan(1, 1, captured);
          poll_bist_done($sformatf("d: run %0d of %0d before trst_n", run, runs[i]));
        end
        model.bist_idle = 0;
        model.bist_flush();
        tap.pulse_reset(3);
        load_ir(IR_MBIST);
        mbist_scan(0, 0, captured);
        if (captured != 0)
          bench_fail($sformatf("d: MBIST register %b after trst_n following %0d ended runs, expected select, busy, done and fail clear",
                               captured, runs[i]));
        settle_after_bist();
        mbist_set();
      end
    end

    mbist_clear(captured);
    expect_progress(400, 20);
    tap.go_idle();
  endtask

  // --------------------------------------------------------------------------
  // TAP states with tck stopped
  // --------------------------------------------------------------------------

  task automatic run_tap_stopped();
    bit [16:0] captured;
    bit [63:0] out;
    bit [3:0]  captured_ir;

    mixed_streams();
    decoder_latency(1, 16);
    rename.policy = CREDITS_RANDOM;
    wait_cycles(200);
    tap.go_idle();

    // a) Test-Logic-Reset five TMS-high edges from Shift-IR, tck stopped
    // in it: the select clears and traffic runs
    if (part_on("a")) begin
      load_ir(IR_MBIST);
      mbist_set();
      model.bist_idle = 0;
      model.bist_flush();
      tap.scan_ir_to_reset(IR_BYPASS, captured_ir);
      stop_tck();
      settle_after_bist();
      if (ready_low_run > 30)
        bench_fail($sformatf("a: fetch_ready 00 for %0d clk cycles with tck stopped in Test-Logic-Reset, expected the select clear",
                             ready_low_run));
      expect_progress(400, 20);
      start_tck(0);
      check_idcode();
      load_ir(IR_MBIST);
      mbist_scan(0, 0, captured);
      if (captured[1:0] != 0)
        bench_fail($sformatf("a: MBIST register %b after Test-Logic-Reset, expected select and busy clear", captured));
    end

    // b) the select written at the falling edge in Update-DR, tck stopped
    // there
    if (part_on("b")) begin
      load_ir(IR_MBIST);
      model.bist_active = 1;
      tap.scan_dr_to_update(17, 64'b01, out);
      stop_tck();
      wait_cycles(24);
      if (fetch_ready != 0)
        bench_fail($sformatf("b: fetch_ready %b 24 clk cycles after the falling tck edge in Update-DR that sets the select",
                             fetch_ready));
      model.bist_idle = 1;
      wait_cycles(200);
      start_tck(0);
      mbist_scan(1, 0, captured);
      if (captured[1:0] != 2'b01)
        bench_fail($sformatf("b: MBIST register %b after the select was written, expected select 1, busy 0", captured));
      mbist_clear(captured);
    end

    expect_progress(400, 20);
    tap.go_idle();
  endtask

  // --------------------------------------------------------------------------
  // Alternate priority with credits in every second or fourth cycle
  // --------------------------------------------------------------------------

  task automatic run_prio_alternate();
    longint earlier[THREADS];
    longint slots[THREADS];
    longint total;
    int     most;

    short_streams();
    fetch.follow_pick_percent = 100;
    fetch.unready_percent     = 0;
    decoder_latency(3, 3);
    decoder.partial_percent   = 0;

    for (int mode = 0; mode < 2; mode++) begin
      write_reg(ADDR_CTRL, mode);
      rename.policy = CREDITS_PERIOD;
      rename.period = 2 << mode;
      wait_cycles(300);
      foreach (earlier[t])
        earlier[t] = model.threads[t].slots_seen;
      wait_cycles(1000);
      total = 0;
      foreach (slots[t]) begin
        slots[t] = model.threads[t].slots_seen - earlier[t];
        total   += slots[t];
      end
      most = SLOTS * 1000 / rename.period;
      $display("CTRL.PRIO %0d, credits every %0d cycles: %0d and %0d slots in 1000 cycles", mode, rename.period,
               slots[0], slots[1]);
      if (total < most * 9 / 10)
        bench_fail($sformatf("CTRL.PRIO %0d, credits every %0d cycles: %0d slots in 1000 cycles, expected at least %0d",
                             mode, rename.period, total, most * 9 / 10));
      foreach (slots[t])
        if (slots[t] < total * 2 / 5)
          bench_fail($sformatf("CTRL.PRIO %0d, credits every %0d cycles: thread %0d issued %0d of %0d slots in 1000 cycles",
                               mode, rename.period, t, slots[t], total));
    end

    write_reg(ADDR_CTRL, 0);
    rename.policy = CREDITS_FAST;
    fetch.follow_pick_percent = 80;
    fetch.unready_percent     = 10;
    expect_progress(300, 30);
  endtask

  // --------------------------------------------------------------------------
  // A beat held on the port through four redirects
  // --------------------------------------------------------------------------

  task automatic run_held_beat();
    bit [16:0] captured;
    longint    start;
    longint    dropped;

    mixed_streams();
    decoder_latency(1, 16);
    rename.policy = CREDITS_RANDOM;
    wait_cycles(200);
    tap.go_idle();
    load_ir(IR_MBIST);

    // a) during a BIST select, redirects 1 to 8 cycles apart, twice on each
    // thread
    for (int attempt = 0; attempt < 4 && part_on("a"); attempt++) begin
      int thread;
      thread = attempt % THREADS;
      fetch.threads[!thread].enable = 0;
      fetch.unready_percent         = 100;
      mbist_set();
      start = cycle;
      while (!(ready_low_run > 10 && fetch.offered && fetch.port.thread == thread))
        wait_limit(start, 400, "a beat on the port with the select set");
      dropped = model.dropped_beats;
      for (int i = 0; i < 4; i++) begin
        redirect_queue.push_back(thread);
        wait_cycles(random.range(1, 8));
      end
      if (!fetch.threads[thread].kept || fetch.threads[thread].stale[0].epoch != fetch.threads[thread].epoch)
        bench_fail("bench: the beat held on the port did not come back to its thread's epoch");
      mbist_clear(captured);
      start = cycle;
      while (fetch.threads[thread].kept)
        wait_limit(start, 400, "beat held through four redirects taken");
      wait_cycles(2);
      if (model.dropped_beats - dropped != 1)
        bench_fail($sformatf("thread %0d: %0d beats dropped after the beat held through four redirects was taken, expected 1",
                             thread, model.dropped_beats - dropped));
      fetch.unready_percent = 10;
      mixed_streams();
      expect_progress(300, 20);
    end

    // b) outside BIST, four redirects in a row while the thread's queues
    // are full and its beat waits on the port
    for (int thread = 0; thread < THREADS && part_on("b"); thread++) begin
      fetch.threads[!thread].enable = 0;
      fetch.unready_percent         = 100;
      rename.policy                 = CREDITS_HOLD;
      start = cycle;
      while (!(ready_low_count[thread] > 10 && fetch.offered && fetch.port.thread == thread))
        wait_limit(start, 3000, "a full thread with a beat on the port");
      dropped = model.dropped_beats;
      repeat (4)
        redirect_queue.push_back(thread);
      wait_cycles(6);
      rename.policy = CREDITS_FAST;
      start = cycle;
      while (fetch.threads[thread].kept)
        wait_limit(start, 400, "beat held through four redirects in a row taken");
      wait_cycles(2);
      $display("thread %0d: %0d beats dropped after four redirects in a row", thread, model.dropped_beats - dropped);
      if (model.dropped_beats == dropped)
        bench_fail($sformatf("thread %0d: no beat dropped after four redirects in a row with a beat on the port", thread));
      fetch.unready_percent = 10;
      rename.policy         = CREDITS_RANDOM;
      mixed_streams();
      expect_progress(300, 20);
    end
    tap.go_idle();
  endtask

  // --------------------------------------------------------------------------
  // A micro-op with no window outstanding, just before a window
  // --------------------------------------------------------------------------

  localparam int SINGLE_OFFSET = 12;
  localparam int SINGLE_LENGTH = 4;

  // One beat holding one instruction that ends the beat, so nothing of the
  // thread stays behind. Returns its acceptance and window cycles.
  task automatic single_beat(input int thread, input int stray_after, output longint accepted,
                             output longint window);
    longint start;
    fetch.plan_single(thread, SINGLE_OFFSET, SINGLE_LENGTH);
    start = cycle;
    while (!accepted_now[thread])
      wait_limit(start, 100, "single beat accepted");
    accepted = cycle;
    if (stray_after >= 0) begin
      decoder.threads[thread].extra_epoch = model.threads[thread].epoch;
      decoder.threads[thread].extra_cycle = accepted + stray_after;
    end
    while (last_window[thread] < accepted)
      wait_limit(start, 100, "window of the single beat");
    window = last_window[thread];
    wait_cycles(30);
  endtask

  task automatic run_stray_uop();
    longint accepted;
    longint window;
    longint slots;
    int     delay;
    int     errors;

    rename.policy           = CREDITS_FAST;
    decoder_latency(3, 3);
    decoder.partial_percent = 0;
    wait_cycles(20);

    for (int thread = 0; thread < THREADS; thread++) begin
      single_beat(thread, -1, accepted, window);
      delay = int'(window - accepted);
      $display("thread %0d: single beat to window %0d cycles", thread, delay);

      // stray micro-op two cycles and one cycle before the window
      for (int lead = 2; lead >= 1; lead--) begin
        errors = model.errcount;
        slots  = model.threads[thread].slots_seen;
        single_beat(thread, delay - lead, accepted, window);
        if (window - accepted != delay)
          bench_fail($sformatf("bench: window %0d cycles after its beat, measured %0d before", window - accepted, delay));
        if (model.errcount != errors + 1 || model.threads[thread].slots_seen != slots + 1)
          bench_fail($sformatf("bench: model counted %0d contract breaks and %0d slots", model.errcount - errors,
                               model.threads[thread].slots_seen - slots));
        expect_read(ADDR_ERRCOUNT, model.errcount,
                    $sformatf("ERRCOUNT after a micro-op of thread %0d %0d cycles before its window", thread, lead));
      end

      // the window's own micro-op in the window's cycle
      decoder.same_cycle = 1;
      decoder_latency(0, 0);
      errors = model.errcount;
      slots  = model.threads[thread].slots_seen;
      single_beat(thread, -1, accepted, window);
      decoder.same_cycle = 0;
      decoder_latency(3, 3);
      if (last_uop[thread] != window)
        bench_fail($sformatf("bench: micro-op in cycle %0d, its window in cycle %0d", last_uop[thread], window));
      if (model.threads[thread].slots_seen != slots + 1)
        bench_fail($sformatf("thread %0d: %0d slots for a micro-op in the cycle of its window, expected 1", thread,
                             model.threads[thread].slots_seen - slots));
      expect_read(ADDR_ERRCOUNT, errors, "ERRCOUNT after a micro-op in the cycle of its window");
    end

    mixed_streams();
    decoder_latency(1, 16);
    expect_progress(300, 20);
  endtask

endmodule
