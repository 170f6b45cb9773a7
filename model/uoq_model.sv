// ============================================================================
// uoq_model.sv : reference model of the block's ports and registers
// ============================================================================

package uoq_model_pkg;

  // ==========================================================================
  // Sizes and register map
  // ==========================================================================

  localparam int THREADS        = 2;
  localparam int LANES          = 4;
  localparam int SLOTS          = 6;
  localparam int QUEUE_ENTRIES  = 256;
  localparam int BYTEQ_ROWS     = 64;
  localparam int RENAME_PLACES  = 24;
  localparam int ROUND_TRIP     = 16;

  localparam bit [11:0] ADDR_CTRL        = 12'h000;
  localparam bit [11:0] ADDR_BYTE_THRESH = 12'h004;
  localparam bit [11:0] ADDR_UOP_THRESH  = 12'h008;
  localparam bit [11:0] ADDR_ERRCOUNT    = 12'h00C;
  localparam bit [11:0] ADDR_OCC0        = 12'h010;
  localparam bit [11:0] ADDR_OCC1        = 12'h014;
  localparam bit [11:0] ADDR_CONFIG      = 12'h018;

  localparam bit [31:0] RESET_CTRL        = 32'h0;
  localparam bit [31:0] RESET_BYTE_THRESH = 32'h40;
  localparam bit [31:0] RESET_UOP_THRESH  = 32'h1FF;

  localparam bit [31:0] MASK_BYTE_THRESH = 32'h7F;
  localparam bit [31:0] MASK_UOP_THRESH  = 32'h1FF;

  localparam bit [31:0] IDCODE = 32'h25551001;

  // reset output timing, in clk edges after rst_n rises
  localparam int RESET_FALL_FIRST = 18;
  localparam int RESET_FALL_LAST  = 19;

  // cycles after a flush before a thread's counters are taken as settled
  localparam int SETTLE_CYCLES = 8;

  // ==========================================================================
  // Records
  // ==========================================================================

  typedef struct packed {
    bit [127:0] bytes;
    bit [3:0]   last;
    bit         taken;
    bit [15:0]  tag;
  } uoq_instruction;

  typedef struct {
    uoq_instruction instruction;
    longint         end_position;
  } uoq_window_entry;

  typedef struct {
    uoq_instruction instruction;
    bit [1:0]       epoch;
    int             generation;
  } uoq_outstanding_entry;

  typedef struct {
    bit [63:0] uop;
    bit [1:0]  epoch;
    longint    arrival;
  } uoq_slot_entry;

  typedef struct {
    longint cycle;
    longint bytes;
  } uoq_beat_entry;

  // One cycle at the ports: inputs as driven, outputs as seen
  typedef struct {
    bit         fetch_valid;
    bit         fetch_thread;
    bit [1:0]   fetch_epoch;
    bit [127:0] fetch_bytes;
    bit [15:0]  fetch_start;
    bit [15:0]  fetch_end;
    bit [15:0]  fetch_taken;
    bit [15:0]  fetch_tag;
    bit [1:0]   fetch_stall;
    bit [1:0]   fetch_ready;
    bit         fetch_pick;
    bit         fetch_reset;
    bit [3:0]   dec_valid;
    bit [511:0] dec_window;
    bit         dec_thread;
    bit [1:0]   dec_epoch;
    bit [15:0]  dec_len;
    bit [3:0]   dec_taken;
    bit [63:0]  dec_tag;
    bit [3:0]   uop_valid;
    bit [255:0] uop_data;
    bit         uop_thread;
    bit [1:0]   uop_epoch;
    bit [5:0]   ren_valid;
    bit [431:0] ren_slot;
    bit         ren_reset;
    bit [2:0]   ren_credit;
    bit         redir_valid;
    bit         redir_thread;
  } uoq_ports;

  // ==========================================================================
  // Verdict
  // ==========================================================================

  bit failed;

  function automatic void bench_fail(string reason);
    if (failed)
      return;
    failed = 1;
    $display("BENCH FAIL: %s", reason);
    $finish;
  endfunction

  // ==========================================================================
  // Decoder function
  // ==========================================================================

  // A micro-op is a hash of everything the window carries up to its length,
  // so a byte, length, tag or thread mix-up shows in the slot.
  function automatic bit [63:0] decode(bit thread, uoq_instruction instruction);
    bit [63:0] hash;
    hash = 64'hcbf29ce484222325 ^ {40'h0, 1'b0, thread, instruction.taken, instruction.last, instruction.tag};
    for (int j = 0; j <= int'(instruction.last); j++) begin
      hash = hash ^ {56'h0, instruction.bytes[8*j +: 8]};
      hash = hash * 64'h00000100000001b3;
    end
    return hash;
  endfunction

  function automatic string describe(uoq_instruction instruction);
    string text;
    text = $sformatf("len-1=%0d taken=%0d tag=%h bytes=", instruction.last, instruction.taken, instruction.tag);
    for (int j = 0; j <= int'(instruction.last); j++)
      text = {text, $sformatf("%h", instruction.bytes[8*j +: 8])};
    return text;
  endfunction

  function automatic bit same_instruction(uoq_instruction a, uoq_instruction b);
    if (a.last != b.last || a.taken != b.taken || a.tag != b.tag)
      return 0;
    for (int j = 0; j <= int'(a.last); j++)
      if (a.bytes[8*j +: 8] != b.bytes[8*j +: 8])
        return 0;
    return 1;
  endfunction

  // ==========================================================================
  // Byte stream parser
  // ==========================================================================

  class uoq_parser;
    bit             in_instruction;
    int             count;
    uoq_instruction partial;
    longint         position;
    string          fault;

    function new();
      clear();
      position = 0;
    endfunction

    function void clear();
      in_instruction = 0;
      count          = 0;
      partial        = '0;
      fault          = "";
    endfunction

    // Instructions completed by one beat, in stream order
    function void parse(bit [127:0] bytes, bit [15:0] start, bit [15:0] finish, bit [15:0] taken,
                        bit [15:0] tag, ref uoq_window_entry found[$]);
      uoq_window_entry entry;
      for (int j = 0; j < 16; j++) begin
        position++;
        if (!in_instruction) begin
          if (!start[j])
            continue;
          in_instruction = 1;
          count          = 0;
          partial        = '0;
          partial.tag    = tag;
        end else if (start[j]) begin
          fault = $sformatf("start mark inside an instruction at byte %0d", j);
        end
        if (count == 16) begin
          fault          = "no end mark within 16 bytes of a start mark";
          in_instruction = 0;
          continue;
        end
        partial.bytes[8*count +: 8] = bytes[8*j +: 8];
        count++;
        if (finish[j]) begin
          partial.last       = 4'(count - 1);
          partial.taken      = taken[j];
          entry.instruction  = partial;
          entry.end_position = position;
          found.push_back(entry);
          in_instruction     = 0;
        end
      end
    endfunction
  endclass

  // ==========================================================================
  // Per-thread state
  // ==========================================================================

  class uoq_thread_model;
    bit [1:0]              epoch;
    int                    generation;
    uoq_parser             parser;
    uoq_window_entry       windows[$];
    uoq_slot_entry         slots[$];
    uoq_window_entry       old_windows[$];
    uoq_slot_entry         old_slots[$];
    bit [1:0]              old_epoch;
    longint                grace_cycle;
    uoq_outstanding_entry  outstanding[$];
    int                    current_outstanding;
    longint                sent;
    longint                returned;
    longint                drain_mark;
    longint                drain_update_cycle;
    bit [4:0]              seq;
    longint                consumed;
    longint                settled_bytes;
    uoq_beat_entry         recent_beats[$];
    bit                    tail_clean;
    longint                settled_after;
    longint                windows_seen;
    longint                slots_seen;
    bit                    drop_held;

    function new();
      parser = new();
      clear(0);
      seq          = 0;
      windows_seen = 0;
      slots_seen   = 0;
    endfunction

    function void clear_path(longint cycle, int settle);
      windows.delete();
      slots.delete();
      parser.clear();
      parser.position     = 0;
      consumed            = 0;
      settled_bytes       = 0;
      recent_beats.delete();
      tail_clean          = 1;
      generation++;
      current_outstanding = 0;
      if (cycle + settle > settled_after)
        settled_after = cycle + settle;
    endfunction

    function void clear(longint cycle);
      generation          = 0;
      settled_after       = 0;
      clear_path(cycle, SETTLE_CYCLES);
      epoch               = 0;
      old_windows.delete();
      old_slots.delete();
      old_epoch           = 0;
      grace_cycle         = -1;
      outstanding.delete();
      sent                = 0;
      returned            = 0;
      drain_mark          = 0;
      drain_update_cycle  = -1;
      seq                 = 0;
      drop_held           = 0;
    endfunction

    function bit draining();
      return returned < drain_mark;
    endfunction

    function bit holds_nothing();
      return windows.size() == 0 && slots.size() == 0 && outstanding.size() == 0 && !parser.in_instruction && tail_clean;
    endfunction

    function int held_or_expected();
      return slots.size() + current_outstanding;
    endfunction

    // Micro-ops that arrived six or more cycles ago are in the queue or head
    // buffer, less up to two cycles of slots in the merge pipeline
    function int uops_at_least(longint cycle);
      int count;
      count = slots.size();
      for (int i = slots.size() - 1; i >= 0 && slots[i].arrival > cycle - 6; i--)
        count--;
      count -= 2 * SLOTS;
      return count > 0 ? count : 0;
    endfunction

    // Bytes accepted four or more cycles ago and not yet sent as windows are
    // in the byte queue, less up to eight rows in the staging window and the
    // read and rotation pipeline
    function int rows_at_least(longint cycle);
      longint bytes;
      while (recent_beats.size() > 0 && recent_beats[0].cycle <= cycle - 4) begin
        settled_bytes = recent_beats[0].bytes;
        void'(recent_beats.pop_front());
      end
      bytes = settled_bytes - consumed;
      bytes = bytes / 16 - 8;
      return bytes > 0 ? int'(bytes) : 0;
    endfunction
  endclass

  // ==========================================================================
  // Block model and scoreboard
  // ==========================================================================

  // Threshold stall: 0 not stalled, 1 stalled, 2 not known
  typedef struct {
    bit       valid;
    bit [1:0] stall;
    int       threshold_stall[THREADS];
    bit       empty[THREADS];
    int       occupancy[THREADS];
    bit       pick;
  } uoq_pick_history;

  class uoq_model;
    uoq_thread_model threads[THREADS];
    longint          cycle;
    bit              armed;
    bit              in_period;
    bit              was_period;
    longint          first_cycle;
    int              credits;
    int              head_depth;
    int              errcount;
    bit              errcount_exact;

    // register knowledge, set by the APB side of the bench
    int              prio_mode;
    int              prio_other_mode;
    bit              prio_thread;
    bit [31:0]       byte_thresh;
    bit [31:0]       uop_thresh;
    bit              thresholds_known;

    // memory BIST as seen by the bench
    bit              bist_active;
    bit              bist_idle;

    // reset timing seen at the last clk edge
    bit              reset_low_at_edge;
    int              edges_high;

    uoq_pick_history history[4];
    longint          picks_checked;
    longint          prio_checked;
    longint          ties_checked;
    longint          stale_windows;
    longint          stale_slots;
    longint          dropped_beats;
    int              most_held[THREADS];

    function new();
      foreach (threads[t])
        threads[t] = new();
      cycle             = 0;
      armed             = 0;
      in_period         = 0;
      was_period        = 0;
      first_cycle       = 0;
      credits           = RENAME_PLACES;
      head_depth        = 16;
      errcount          = 0;
      errcount_exact    = 1;
      prio_mode         = 0;
      prio_other_mode   = 0;
      prio_thread       = 0;
      byte_thresh       = RESET_BYTE_THRESH;
      uop_thresh        = RESET_UOP_THRESH;
      thresholds_known  = 1;
      bist_active       = 0;
      bist_idle         = 0;
      reset_low_at_edge = 0;
      edges_high        = 0;
      picks_checked     = 0;
      prio_checked      = 0;
      ties_checked      = 0;
      stale_windows     = 0;
      stale_slots       = 0;
      dropped_beats     = 0;
      foreach (most_held[t])
        most_held[t] = 0;
      foreach (history[i])
        history[i].valid = 0;
    endfunction

    function void error(string text);
      if (failed)
        return;
      $display("ERROR at %0.3f ns, clk cycle %0d: %s", $realtime, cycle, text);
      bench_fail(text);
    endfunction

    // ------------------------------------------------------------------------
    // Reset period
    // ------------------------------------------------------------------------

    function void clear_state();
      foreach (threads[t])
        threads[t].clear(cycle);
      credits          = RENAME_PLACES;
      errcount         = 0;
      errcount_exact   = 1;
      prio_mode        = 0;
      prio_other_mode  = 0;
      prio_thread      = 0;
      byte_thresh      = RESET_BYTE_THRESH;
      uop_thresh       = RESET_UOP_THRESH;
      thresholds_known = 1;
      foreach (history[i])
        history[i].valid = 0;
    endfunction

    function void check_reset_outputs(uoq_ports p, bit reset_now);
      bit expect_high;
      bit expect_low;
      expect_high = reset_low_at_edge || (reset_now && edges_high <= RESET_FALL_FIRST - 1);
      expect_low  = reset_now && !reset_low_at_edge && edges_high >= RESET_FALL_LAST;
      if (p.fetch_reset != p.ren_reset)
        error($sformatf("fetch_reset %0d and ren_reset %0d differ", p.fetch_reset, p.ren_reset));
      if (expect_high && !p.ren_reset)
        error($sformatf("ren_reset low %0d clk edges after rst_n rose (rst_n low at the last edge: %0d)",
                        edges_high, reset_low_at_edge));
      if (expect_low && p.ren_reset)
        error($sformatf("ren_reset still high %0d clk edges after rst_n rose", edges_high));
    endfunction

    // ------------------------------------------------------------------------
    // One clk cycle
    // ------------------------------------------------------------------------

    function void step(uoq_ports p, bit reset_now);
      cycle++;
      if (!armed) begin
        if (!reset_low_at_edge)
          return;
        armed = 1;
      end

      check_reset_outputs(p, reset_now);

      // reset period: outputs quiet, inputs ignored
      if (reset_low_at_edge || p.ren_reset) begin
        if (p.fetch_ready != 0)
          error($sformatf("fetch_ready %b in the reset period", p.fetch_ready));
        if (p.dec_valid != 0)
          error($sformatf("dec_valid %b in the reset period", p.dec_valid));
        if (p.ren_valid != 0)
          error($sformatf("ren_valid %b in the reset period", p.ren_valid));
        if (p.fetch_pick != 0)
          error("fetch_pick is 1 in the reset period");
        clear_state();
        in_period  = 1;
        was_period = 1;
        return;
      end

      // rst_n fell during this cycle: what leaves must still be right
      if (!reset_now) begin
        check_windows(p);
        check_slots(p);
        clear_state();
        in_period  = 1;
        was_period = 1;
        return;
      end

      in_period = 0;
      if (was_period) begin
        was_period  = 0;
        first_cycle = cycle;
        clear_state();
      end

      check_pick(p);
      check_windows(p);
      check_slots(p);
      if (bist_idle && p.fetch_ready != 0)
        error($sformatf("fetch_ready %b while the BIST select is set", p.fetch_ready));

      take_beat(p);
      take_uops(p);
      if (p.redir_valid) begin
        redirect(p.redir_thread);
        threads[p.redir_thread].drop_held = p.fetch_valid && p.fetch_thread == p.redir_thread &&
                                            !p.fetch_ready[p.redir_thread];
      end
      credits += p.ren_credit;
      if (credits > RENAME_PLACES)
        error($sformatf("bench: %0d credits held, rename returned too many", credits));

      foreach (threads[t]) begin
        uoq_thread_model ts;
        ts = threads[t];
        if (cycle == ts.grace_cycle) begin
          stale_windows += ts.old_windows.size();
          ts.old_windows.delete();
          ts.old_slots.delete();
        end
        if (ts.held_or_expected() > most_held[t])
          most_held[t] = ts.held_or_expected();
        if (ts.held_or_expected() > QUEUE_ENTRIES + head_depth)
          error($sformatf("thread %0d has %0d micro-ops held or expected, above 256 + HEAD_DEPTH (%0d)",
                          t, ts.held_or_expected(), QUEUE_ENTRIES + head_depth));
      end

      record_history(p);
    endfunction

    // ------------------------------------------------------------------------
    // Decoder windows
    // ------------------------------------------------------------------------

    function void check_windows(uoq_ports p);
      uoq_thread_model      ts;
      uoq_outstanding_entry sent_entry;
      uoq_window_entry      expected;
      uoq_instruction       seen;
      int                   count;
      bit                   grace;

      case (p.dec_valid)
        4'b0000: count = 0;
        4'b0001: count = 1;
        4'b0011: count = 2;
        4'b0111: count = 3;
        4'b1111: count = 4;
        default: begin
          error($sformatf("dec_valid %b: valid lanes not contiguous from lane 0", p.dec_valid));
          return;
        end
      endcase
      if (count == 0)
        return;
      if (bist_idle)
        error($sformatf("dec_valid %b while the BIST select is set", p.dec_valid));

      ts    = threads[p.dec_thread];
      grace = (cycle == ts.grace_cycle);
      if (grace) begin
        if (p.dec_epoch != ts.old_epoch)
          error($sformatf("thread %0d window with epoch %0d in the cycle after its redirect, old epoch %0d",
                          p.dec_thread, p.dec_epoch, ts.old_epoch));
      end else begin
        if (p.dec_epoch != ts.epoch)
          error($sformatf("thread %0d window with epoch %0d, thread epoch %0d", p.dec_thread, p.dec_epoch, ts.epoch));
        if (ts.draining())
          error($sformatf("thread %0d window leaves while the thread drains (%0d of %0d old windows returned)",
                          p.dec_thread, ts.returned, ts.drain_mark));
      end

      for (int i = 0; i < count; i++) begin
        seen.bytes = p.dec_window[128*i +: 128];
        seen.last  = p.dec_len[4*i +: 4];
        seen.taken = p.dec_taken[i];
        seen.tag   = p.dec_tag[16*i +: 16];
        if (grace) begin
          if (ts.old_windows.size() == 0) begin
            error($sformatf("thread %0d lane %0d: old-path window after the redirect, none expected: %s",
                            p.dec_thread, i, describe(seen)));
            return;
          end
          expected = ts.old_windows.pop_front();
        end else begin
          if (ts.windows.size() == 0) begin
            error($sformatf("thread %0d lane %0d: window with no instruction expected: %s",
                            p.dec_thread, i, describe(seen)));
            return;
          end
          expected = ts.windows.pop_front();
        end
        if (!same_instruction(seen, expected.instruction)) begin
          error($sformatf("thread %0d lane %0d window mismatch: expected %s, seen %s",
                          p.dec_thread, i, describe(expected.instruction), describe(seen)));
          return;
        end
        sent_entry.instruction = expected.instruction;
        sent_entry.epoch       = p.dec_epoch;
        sent_entry.generation  = grace ? -1 : ts.generation;
        ts.outstanding.push_back(sent_entry);
        if (!grace) begin
          ts.current_outstanding++;
          ts.consumed = expected.end_position;
        end
        ts.sent++;
        ts.windows_seen++;
      end
      if (cycle + SETTLE_CYCLES > ts.settled_after)
        ts.settled_after = cycle + SETTLE_CYCLES;
    endfunction

    // ------------------------------------------------------------------------
    // Rename slots
    // ------------------------------------------------------------------------

    function bit prio_allows(int mode, bit thread);
      case (mode)
        2:       return thread == 0;
        3:       return thread == 1;
        default: return thread == prio_thread;
      endcase
    endfunction

    // The alternate priority passes to the other thread after every cycle
    // with a valid slot, under any CTRL.PRIO
    function void advance_prio();
      prio_thread = !prio_thread;
    endfunction

    function void check_slots(uoq_ports p);
      uoq_thread_model ts;
      uoq_slot_entry   expected;
      int              count;
      int              switches;
      bit [71:0]       slot;
      bit              thread;
      bit              grace;

      count = 0;
      for (int i = 0; i < SLOTS; i++)
        if (p.ren_valid[i])
          count = i + 1;
      if (count == 0)
        return;
      if (p.ren_valid != 6'((1 << count) - 1)) begin
        error($sformatf("ren_valid %b: valid slots not contiguous from slot 0", p.ren_valid));
        return;
      end
      if (bist_idle)
        error($sformatf("ren_valid %b while the BIST select is set", p.ren_valid));
      if (count > credits)
        error($sformatf("%0d slots issued with %0d credits held", count, credits));

      // priority thread first
      switches = 0;
      for (int i = 1; i < count; i++)
        if (p.ren_slot[72*i + 64] != p.ren_slot[72*(i-1) + 64])
          switches++;
      if (switches == 1 && prio_mode < 2 && prio_other_mode < 2)
        prio_checked++;
      if (switches > 1)
        error($sformatf("slots switch thread %0d times in one cycle", switches));
      else if (switches == 1 && !prio_allows(prio_mode, p.ren_slot[64]) && !prio_allows(prio_other_mode, p.ren_slot[64]))
        error($sformatf("thread %0d slots ahead of the priority thread %0d (CTRL.PRIO %0d, cycle %0d after the reset period)",
                        p.ren_slot[64], prio_thread, prio_mode, cycle - first_cycle));
      advance_prio();

      for (int i = 0; i < count; i++) begin
        slot   = p.ren_slot[72*i +: 72];
        thread = slot[64];
        ts     = threads[thread];
        grace  = (cycle == ts.grace_cycle);
        if (slot[71:67] != ts.seq)
          error($sformatf("slot %0d thread %0d seq %0d, expected %0d", i, thread, slot[71:67], ts.seq));
        ts.seq++;
        if (grace && slot[66:65] == ts.old_epoch) begin
          if (ts.old_slots.size() == 0) begin
            error($sformatf("slot %0d thread %0d: old-path slot after the redirect, none expected", i, thread));
            return;
          end
          expected = ts.old_slots.pop_front();
          stale_slots++;
        end else begin
          if (slot[66:65] != ts.epoch)
            error($sformatf("slot %0d thread %0d epoch %0d, thread epoch %0d", i, thread, slot[66:65], ts.epoch));
          if (ts.slots.size() == 0) begin
            error($sformatf("slot %0d thread %0d: slot with no micro-op expected (uop %h)", i, thread, slot[63:0]));
            return;
          end
          expected = ts.slots.pop_front();
        end
        if (slot[63:0] != expected.uop || slot[66:65] != expected.epoch)
          error($sformatf("slot %0d thread %0d mismatch: expected uop %h epoch %0d, seen uop %h epoch %0d",
                          i, thread, expected.uop, expected.epoch, slot[63:0], slot[66:65]));
        ts.slots_seen++;
        if (cycle + SETTLE_CYCLES > ts.settled_after)
          ts.settled_after = cycle + SETTLE_CYCLES;
      end
      credits -= count;
    endfunction

    // ------------------------------------------------------------------------
    // Fetch beats
    // ------------------------------------------------------------------------

    function void take_beat(uoq_ports p);
      uoq_thread_model ts;
      uoq_window_entry found[$];
      uoq_beat_entry   beat;
      if (!p.fetch_valid || !p.fetch_ready[p.fetch_thread])
        return;
      ts = threads[p.fetch_thread];

      // the beat that stood on the port at the last redirect
      if (ts.drop_held) begin
        ts.drop_held = 0;
        dropped_beats++;
        return;
      end

      if (p.fetch_epoch != ts.epoch || (p.redir_valid && p.redir_thread == p.fetch_thread)) begin
        dropped_beats++;
        return;
      end
      ts.parser.parse(p.fetch_bytes, p.fetch_start, p.fetch_end, p.fetch_taken, p.fetch_tag, found);
      if (ts.parser.fault != "")
        error($sformatf("bench: thread %0d beat breaks the fetch rules: %s", p.fetch_thread, ts.parser.fault));
      foreach (found[i])
        ts.windows.push_back(found[i]);
      ts.tail_clean = p.fetch_end[15] && found.size() > 0 && found[found.size()-1].end_position == ts.parser.position;
      beat.cycle = cycle;
      beat.bytes = ts.parser.position;
      ts.recent_beats.push_back(beat);
      if (cycle + SETTLE_CYCLES > ts.settled_after)
        ts.settled_after = cycle + SETTLE_CYCLES;
    endfunction

    // ------------------------------------------------------------------------
    // Returning micro-ops
    // ------------------------------------------------------------------------

    function void take_uops(uoq_ports p);
      uoq_thread_model      ts;
      uoq_outstanding_entry window;
      uoq_slot_entry        entry;
      bit [63:0]            data;
      foreach (threads[t])
        if (threads[t].drain_update_cycle == cycle)
          threads[t].drain_mark = threads[t].sent;
      ts = threads[p.uop_thread];
      for (int i = 0; i < LANES; i++) begin
        if (!p.uop_valid[i])
          continue;
        data = p.uop_data[64*i +: 64];
        if (ts.outstanding.size() == 0) begin
          if (errcount < 16'hFFFF)
            errcount++;
          continue;
        end
        window = ts.outstanding.pop_front();
        if (window.generation == ts.generation)
          ts.current_outstanding--;
        ts.returned++;
        if (cycle + SETTLE_CYCLES > ts.settled_after)
          ts.settled_after = cycle + SETTLE_CYCLES;
        if (ts.returned <= ts.drain_mark)
          continue;
        if (p.uop_epoch != ts.epoch) begin
          if (errcount < 16'hFFFF)
            errcount++;
          continue;
        end
        if (data != decode(p.uop_thread, window.instruction))
          error($sformatf("bench: decoder model returned %h for thread %0d, expected %h", data, p.uop_thread,
                          decode(p.uop_thread, window.instruction)));
        entry.uop     = data;
        entry.epoch   = p.uop_epoch;
        entry.arrival = cycle;
        ts.slots.push_back(entry);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Redirect and flush
    // ------------------------------------------------------------------------

    function void redirect(bit thread);
      uoq_thread_model ts;
      ts = threads[thread];
      ts.old_windows        = ts.windows;
      ts.old_slots          = ts.slots;
      ts.old_epoch          = ts.epoch;
      ts.grace_cycle        = cycle + 1;
      ts.epoch              = ts.epoch + 2'd1;
      ts.drain_mark         = ts.sent;
      ts.drain_update_cycle = cycle + 1;
      ts.clear_path(cycle, SETTLE_CYCLES);
    endfunction

    // The select has cleared: queue contents are lost on both threads
    function void bist_flush();
      foreach (threads[t]) begin
        threads[t].old_windows.delete();
        threads[t].old_slots.delete();
        threads[t].grace_cycle = -1;
        threads[t].drain_mark  = threads[t].sent;
        threads[t].clear_path(cycle, 4 * SETTLE_CYCLES);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Fetch pick
    // ------------------------------------------------------------------------

    function void record_history(uoq_ports p);
      uoq_pick_history next;
      longint          future;
      future     = cycle + 1;
      next.valid = 1;
      next.stall = p.fetch_stall;
      next.pick  = p.fetch_pick;
      foreach (threads[t]) begin
        uoq_thread_model ts;
        int rows;
        int uops;
        ts                  = threads[t];
        next.empty[t]       = ts.holds_nothing() && future >= ts.settled_after && !bist_active;
        rows                = ts.rows_at_least(future);
        uops                = ts.uops_at_least(future);
        next.occupancy[t]   = next.empty[t] ? 0 : 4 * rows + uops;
        if (next.empty[t])
          next.threshold_stall[t] = 0;
        else if (!thresholds_known)
          next.threshold_stall[t] = 2;
        else if (rows > int'(byte_thresh) || uops > int'(uop_thresh))
          next.threshold_stall[t] = 1;
        else if (byte_thresh >= BYTEQ_ROWS && uop_thresh >= QUEUE_ENTRIES + head_depth)
          next.threshold_stall[t] = 0;
        else
          next.threshold_stall[t] = 2;
      end
      // the stall input belongs to this cycle, the occupancy to the next
      history[cycle % 4].stall = p.fetch_stall;
      history[cycle % 4].pick  = p.fetch_pick;
      history[future % 4].valid           = 1;
      history[future % 4].threshold_stall = next.threshold_stall;
      history[future % 4].empty           = next.empty;
      history[future % 4].occupancy       = next.occupancy;
    endfunction

    function void check_pick(uoq_ports p);
      uoq_pick_history earlier;
      uoq_pick_history last;
      int              stalled[THREADS];
      int              expected;
      if (cycle < first_cycle + 3)
        return;
      earlier = history[(cycle - 2) % 4];
      last   = history[(cycle - 1) % 4];
      if (!last.valid)
        return;
      foreach (stalled[t])
        stalled[t] = earlier.stall[t] ? 1 : last.threshold_stall[t];
      expected = -1;
      if (stalled[0] != 2 && stalled[1] != 2) begin
        if (stalled[0] != stalled[1])
          expected = stalled[0] ? 1 : 0;
        else if (last.empty[0] && last.empty[1]) begin
          expected = !last.pick;
          ties_checked++;
        end else if (last.empty[0] && last.occupancy[1] > 0)
          expected = 0;
        else if (last.empty[1] && last.occupancy[0] > 0)
          expected = 1;
      end
      if (expected < 0)
        return;
      picks_checked++;
      if (p.fetch_pick != bit'(expected))
        error($sformatf("fetch_pick %0d, expected %0d (stall %b two cycles earlier, threshold stall %0d/%0d, empty %0d/%0d, occupancy at least %0d/%0d, pick before %0d)",
                        p.fetch_pick, expected, earlier.stall, last.threshold_stall[0], last.threshold_stall[1],
                        last.empty[0], last.empty[1], last.occupancy[0], last.occupancy[1], last.pick));
    endfunction

    // ------------------------------------------------------------------------
    // End of run
    // ------------------------------------------------------------------------

    function bit idle();
      foreach (threads[t])
        if (!threads[t].holds_nothing())
          return 0;
      return 1;
    endfunction

    function string leftover();
      string text;
      text = "";
      foreach (threads[t])
        text = {text, $sformatf(" thread %0d: %0d windows, %0d slots, %0d decoding, partial %0d;", t,
                                threads[t].windows.size(), threads[t].slots.size(), threads[t].outstanding.size(),
                                threads[t].parser.in_instruction)};
      return text;
    endfunction
  endclass

endpackage
