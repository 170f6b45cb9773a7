// ============================================================================
// uoq_tb_pkg.sv : fetch, decoder and rename models for the bench
// ============================================================================

package uoq_tb_pkg;

  import uoq_model_pkg::*;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // xorshift64*, so a run repeats exactly from its seed whatever the
  // simulator does with $urandom
  class uoq_random;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9e3779b97f4a7c15 ^ 64'(seed);
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545f4914f6cdd1d;
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % 64'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // ==========================================================================
  // Fetch
  // ==========================================================================

  typedef struct packed {
    bit         thread;
    bit [1:0]   epoch;
    bit [127:0] bytes;
    bit [15:0]  start;
    bit [15:0]  finish;
    bit [15:0]  taken;
    bit [15:0]  tag;
  } uoq_beat;

  class uoq_fetch_thread;
    bit [1:0] epoch;
    bit       enable;
    bit       finishing;
    bit       finished;
    int       length_low;
    int       length_high;
    int       gap_percent;
    int       taken_percent;
    int       stray_percent;
    bit       target_offsets;
    int       carry;
    bit       carry_taken;
    bit       after_taken;
    bit       has_beat;
    uoq_beat  beat;
    uoq_beat  stale[$];
    bit       kept;
    uoq_beat  planned[$];
    int       inject_old;

    function new();
      epoch          = 0;
      enable         = 0;
      finishing      = 0;
      finished       = 0;
      length_low     = 1;
      length_high    = 15;
      gap_percent    = 0;
      taken_percent  = 0;
      stray_percent  = 0;
      target_offsets = 0;
      inject_old     = 0;
      kept           = 0;
      restart();
    endfunction

    function void restart();
      carry       = 0;
      carry_taken = 0;
      after_taken = 0;
      has_beat    = 0;
      finished    = 0;
    endfunction
  endclass

  class uoq_fetch;
    uoq_fetch_thread threads[THREADS];
    uoq_random       random;
    int              unready_percent;
    int              follow_pick_percent;
    bit              offered;
    bit              offered_stale;
    uoq_beat         port;

    function new(longint seed);
      random = new(seed);
      foreach (threads[t])
        threads[t] = new();
      unready_percent     = 10;
      follow_pick_percent = 80;
      offered             = 0;
      offered_stale       = 0;
      port                = '0;
    endfunction

    // ------------------------------------------------------------------------
    // Beat generation
    // ------------------------------------------------------------------------

    function uoq_beat make_beat(int thread);
      uoq_fetch_thread ft;
      uoq_beat         beat;
      bit [15:0]       covered;
      int              position;
      int              length;
      bit              taken;
      ft           = threads[thread];
      beat.thread  = 1'(thread);
      beat.epoch   = ft.epoch;
      beat.bytes   = {random.next(), random.next()};
      beat.start   = 0;
      beat.finish  = 0;
      beat.taken   = 0;
      beat.tag     = 16'(random.next());
      covered      = 0;
      position     = 0;

      // branch target
      if (ft.after_taken) begin
        ft.after_taken = 0;
        if (ft.target_offsets && !ft.finishing)
          position = random.range(0, 15);
      end

      // tail of an instruction from the last beat
      if (ft.carry > 0) begin
        for (int j = 0; j < ft.carry; j++)
          covered[j] = 1;
        beat.finish[ft.carry - 1] = 1;
        beat.taken[ft.carry - 1]  = ft.carry_taken;
        position                  = ft.carry;
        ft.carry                  = 0;
        if (ft.carry_taken) begin
          ft.after_taken = 1;
          position       = 16;
        end else if (position == 16 && ft.finishing) begin
          ft.finished = 1;
        end
      end

      while (position < 16) begin
        if (ft.finishing) begin
          length = (position == 0) ? 8 : 16 - position;
          beat.start[position] = 1;
          beat.finish[position + length - 1] = 1;
          for (int j = 0; j < length; j++)
            covered[position + j] = 1;
          position += length;
          if (position == 16)
            ft.finished = 1;
          continue;
        end
        if (random.chance(ft.gap_percent)) begin
          position += random.range(1, 3);
          continue;
        end
        length = random.range(ft.length_low, ft.length_high);
        taken  = random.chance(ft.taken_percent);
        beat.start[position] = 1;
        if (position + length <= 16) begin
          beat.finish[position + length - 1] = 1;
          beat.taken[position + length - 1]  = taken;
          for (int j = 0; j < length; j++)
            covered[position + j] = 1;
          position += length;
          if (taken) begin
            ft.after_taken = 1;
            break;
          end
        end else begin
          for (int j = position; j < 16; j++)
            covered[j] = 1;
          ft.carry       = position + length - 16;
          ft.carry_taken = taken;
          position       = 16;
        end
      end

      // skipped bytes may keep stray end and taken marks
      for (int j = 0; j < 16; j++)
        if (!covered[j] && random.chance(ft.stray_percent)) begin
          beat.finish[j] = 1;
          beat.taken[j]  = random.chance(50);
        end
      return beat;
    endfunction

    // A beat that holds one instruction. Stray marks go only on the skipped
    // bytes before it, because an end mark after it could stand in for its own.
    function void plan_single(int thread, int offset, int length);
      uoq_beat beat;
      beat.thread = 1'(thread);
      beat.epoch  = 0;
      beat.bytes  = {random.next(), random.next()};
      beat.start  = 0;
      beat.finish = 0;
      beat.taken  = 0;
      beat.tag    = 16'(random.next());
      for (int j = 0; j < offset; j++)
        if (random.chance(30)) begin
          beat.finish[j] = 1;
          beat.taken[j]  = random.chance(50);
        end
      beat.start[offset]               = 1;
      beat.finish[offset + length - 1] = 1;
      beat.taken[offset + length - 1]  = random.chance(50);
      threads[thread].planned.push_back(beat);
    endfunction

    // A beat of the old path that is still in flight after a redirect
    function uoq_beat make_old_beat(int thread, bit [1:0] epoch);
      uoq_beat beat;
      beat.thread = 1'(thread);
      beat.epoch  = epoch;
      beat.bytes  = {random.next(), random.next()};
      beat.start  = 16'h1111;
      beat.finish = 16'h8888;
      beat.taken  = 0;
      beat.tag    = 16'(random.next());
      return beat;
    endfunction

    function bit wants(int thread, bit [1:0] stall);
      uoq_fetch_thread ft;
      ft = threads[thread];
      if (stall[thread])
        return 0;
      if (ft.stale.size() > 0 || ft.planned.size() > 0)
        return 1;
      return ft.enable && (ft.has_beat || !ft.finished);
    endfunction

    // ------------------------------------------------------------------------
    // One cycle: choose the beat on the port
    // ------------------------------------------------------------------------

    function void produce(bit [1:0] ready, bit pick, bit [1:0] stall, bit in_reset,
                          output bit valid, output uoq_beat beat);
      bit [1:0]        want;
      bit [1:0]        ready_want;
      int              thread;
      uoq_fetch_thread ft;
      valid   = 0;
      beat    = port;
      offered = 0;
      if (in_reset)
        return;
      want[0]    = wants(0, stall);
      want[1]    = wants(1, stall);
      ready_want = want & ready;
      thread     = -1;
      if (ready_want == 2'b11)
        thread = random.chance(follow_pick_percent) ? int'(pick) : int'(random.range(0, 1));
      else if (ready_want != 0)
        thread = ready_want[1] ? 1 : 0;
      // now and then a thread that is not ready, which must not be taken
      if (want != 0 && random.chance(ready_want == 0 ? unready_percent : unready_percent / 4))
        thread = (want == 2'b11) ? random.range(0, 1) : (want[1] ? 1 : 0);

      // a beat kept across a redirect stays on the port until it is taken
      foreach (threads[t])
        if (threads[t].kept)
          thread = t;
      if (thread < 0)
        return;
      ft = threads[thread];
      if (ft.stale.size() > 0) begin
        port          = ft.stale[0];
        offered_stale = 1;
      end else begin
        if (!ft.has_beat && ft.planned.size() > 0) begin
          ft.beat       = ft.planned.pop_front();
          ft.beat.epoch = ft.epoch;
          ft.has_beat   = 1;
        end
        if (!ft.has_beat) begin
          ft.beat     = make_beat(thread);
          ft.has_beat = 1;
        end
        port          = ft.beat;
        offered_stale = 0;
      end
      offered = 1;
      valid   = 1;
      beat    = port;
    endfunction

    // ------------------------------------------------------------------------
    // End of the cycle: acceptance, redirect and reset
    // ------------------------------------------------------------------------

    function void complete(bit accepted, bit redirect, bit redirect_thread, bit in_reset);
      uoq_fetch_thread ft;
      bit [1:0]        old_epoch;
      bit              on_port;
      if (in_reset) begin
        foreach (threads[t]) begin
          bit keep_finished;
          keep_finished = threads[t].finished && !threads[t].has_beat;
          threads[t].epoch = 0;
          threads[t].stale.delete();
          threads[t].kept = 0;
          threads[t].planned.delete();
          threads[t].restart();
          threads[t].finished = keep_finished;
        end
        offered = 0;
        return;
      end
      if (offered && accepted) begin
        ft = threads[port.thread];
        if (offered_stale) begin
          void'(ft.stale.pop_front());
          ft.kept = 0;
        end else begin
          ft.has_beat = 0;
        end
      end
      if (!redirect)
        return;

      // Fetch keeps only the beat that stood on the port, with its epoch,
      // and keeps it there through further redirects until it is taken
      ft        = threads[redirect_thread];
      old_epoch = ft.epoch;
      on_port   = offered && !accepted && port.thread == redirect_thread;
      ft.stale.delete();
      ft.kept = on_port;
      if (on_port)
        ft.stale.push_back(port);
      for (int i = 0; i < ft.inject_old; i++)
        ft.stale.push_back(make_old_beat(redirect_thread, old_epoch));
      ft.inject_old  = 0;
      ft.epoch       = ft.epoch + 2'd1;
      ft.carry       = 0;
      ft.carry_taken = 0;
      ft.has_beat    = 0;
      ft.after_taken = 1;
      if (ft.finishing && ft.finished)
        ft.finished = 0;
    endfunction

    function bit done();
      foreach (threads[t])
        if (threads[t].has_beat || threads[t].stale.size() > 0 || (threads[t].enable && !threads[t].finished))
          return 0;
      return 1;
    endfunction
  endclass

  // ==========================================================================
  // Decoders
  // ==========================================================================

  typedef struct {
    bit [63:0] data;
    bit [1:0]  epoch;
    longint    ready;
    longint    deadline;
  } uoq_decoding;

  class uoq_decoder_thread;
    uoq_decoding pending[$];
    longint      last_ready;
    int          extra;
    bit [1:0]    extra_epoch;
    longint      extra_cycle;

    function new();
      last_ready  = 0;
      extra       = 0;
      extra_epoch = 0;
      extra_cycle = -1;
    endfunction
  endclass

  class uoq_decoder;
    uoq_decoder_thread threads[THREADS];
    uoq_random         random;
    int                latency_low;
    int                latency_high;
    int                partial_percent;
    int                extra_lanes;
    bit                corrupt[THREADS];
    bit                same_cycle;
    longint            extras;
    string             fault;

    function new(longint seed);
      random = new(seed);
      foreach (threads[t])
        threads[t] = new();
      same_cycle      = 0;
      latency_low     = 1;
      latency_high    = ROUND_TRIP;
      partial_percent = 20;
      extra_lanes     = 1;
      extras          = 0;
      fault           = "";
      foreach (corrupt[t])
        corrupt[t] = 0;
    endfunction

    function bit idle();
      foreach (threads[t])
        if (threads[t].pending.size() > 0)
          return 0;
      return 1;
    endfunction

    // ------------------------------------------------------------------------
    // Micro-ops returned in this cycle, earliest deadline first
    // ------------------------------------------------------------------------

    function void produce(longint cycle, output bit [3:0] valid, output bit [255:0] data,
                          output bit thread, output bit [1:0] epoch);
      int                best;
      int                count;
      int                most;
      bit [63:0]         scratch;
      uoq_decoder_thread dt;
      valid  = 0;
      data   = {random.next(), random.next(), random.next(), random.next()};
      scratch = random.next();
      thread  = scratch[0];
      epoch   = scratch[2:1];
      best   = -1;

      // one micro-op for no window, in a cycle chosen by the run
      foreach (threads[t])
        if (threads[t].extra_cycle == cycle) begin
          thread                 = 1'(t);
          epoch                  = threads[t].extra_epoch;
          valid[0]               = 1;
          threads[t].extra_cycle = -1;
          extras++;
          return;
        end

      foreach (threads[t]) begin
        dt = threads[t];
        if (dt.pending.size() == 0)
          continue;
        if (dt.pending[0].deadline < cycle)
          fault = $sformatf("decoder model missed the round trip of thread %0d (due cycle %0d, now %0d)",
                            t, dt.pending[0].deadline, cycle);
        if (dt.pending[0].ready > cycle)
          continue;
        if (best < 0 || dt.pending[0].deadline < threads[best].pending[0].deadline ||
            (dt.pending[0].deadline == threads[best].pending[0].deadline && random.chance(50)))
          best = t;
      end

      if (best >= 0) begin
        dt     = threads[best];
        thread = 1'(best);
        epoch  = dt.pending[0].epoch;
        most   = LANES;
        if (random.chance(partial_percent))
          most = random.range(1, LANES);
        count = 0;
        while (count < LANES && dt.pending.size() > 0 && dt.pending[0].ready <= cycle &&
               dt.pending[0].epoch == epoch && (count < most || dt.pending[0].deadline <= cycle)) begin
          data[64*count +: 64] = dt.pending[0].data;
          valid[count]         = 1;
          void'(dt.pending.pop_front());
          count++;
        end
        if (corrupt[best]) begin
          corrupt[best] = 0;
          epoch         = epoch + 2'd2;
        end
        return;
      end

      // micro-ops for no window, only while their thread has none outstanding
      foreach (threads[t]) begin
        dt = threads[t];
        if (dt.extra > 0 && dt.pending.size() == 0) begin
          thread = 1'(t);
          epoch  = dt.extra_epoch;
          for (int i = 0; i < extra_lanes && dt.extra > 0; i++) begin
            valid[i] = 1;
            dt.extra--;
            extras++;
          end
          return;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Windows taken in this cycle
    // ------------------------------------------------------------------------

    function void receive(longint cycle, bit [3:0] valid, bit [511:0] window, bit thread, bit [1:0] epoch,
                          bit [15:0] len, bit [3:0] taken, bit [63:0] tag);
      uoq_decoder_thread dt;
      uoq_instruction    instruction;
      uoq_decoding       entry;
      longint            ready;
      if (valid == 0)
        return;
      if (valid != 4'b0001 && valid != 4'b0011 && valid != 4'b0111 && valid != 4'b1111) begin
        fault = $sformatf("decoder model: windows in lanes %b are not contiguous", valid);
        return;
      end
      dt = threads[thread];
      for (int i = 0; i < LANES; i++) begin
        if (!valid[i])
          continue;
        instruction.bytes = window[128*i +: 128];
        instruction.last  = len[4*i +: 4];
        instruction.taken = taken[i];
        instruction.tag   = tag[16*i +: 16];
        ready = cycle + random.range(latency_low, latency_high);
        if (ready < dt.last_ready)
          ready = dt.last_ready;
        dt.last_ready  = ready;
        entry.data     = decode(thread, instruction);
        entry.epoch    = epoch;
        entry.ready    = ready;
        entry.deadline = cycle + ROUND_TRIP;
        dt.pending.push_back(entry);
      end
    endfunction
  endclass

  // ==========================================================================
  // Rename
  // ==========================================================================

  localparam int CREDITS_HOLD   = 0;
  localparam int CREDITS_FAST   = 1;
  localparam int CREDITS_RANDOM = 2;
  localparam int CREDITS_PERIOD = 3;

  class uoq_rename;
    uoq_random random;
    longint    owed[$];
    bit [1:0]  epoch[THREADS];
    int        policy;
    int        delay_high;
    int        period;
    longint    stale;

    function new(longint seed);
      random     = new(seed);
      policy     = CREDITS_FAST;
      delay_high = 8;
      period     = 2;
      stale      = 0;
      foreach (epoch[t])
        epoch[t] = 0;
    endfunction

    function bit [2:0] produce(longint cycle, bit in_reset);
      int count;
      if (in_reset || policy == CREDITS_HOLD)
        return 0;
      if (policy == CREDITS_PERIOD && cycle % period != 0)
        return 0;
      count = 0;
      while (count < owed.size() && count < SLOTS && owed[count] <= cycle)
        count++;
      if (policy == CREDITS_RANDOM)
        count = random.range(0, count);
      for (int i = 0; i < count; i++)
        void'(owed.pop_front());
      return 3'(count);
    endfunction

    // Stale slots are dropped, and their credits still go back
    function void receive(longint cycle, bit [5:0] valid, bit [431:0] slot, bit in_reset,
                          bit redirect, bit redirect_thread);
      longint ready;
      bit     thread;
      if (in_reset) begin
        owed.delete();
        foreach (epoch[t])
          epoch[t] = 0;
        return;
      end
      for (int i = 0; i < SLOTS; i++) begin
        if (!valid[i])
          continue;
        ready = cycle + 1;
        if (policy == CREDITS_RANDOM)
          ready = cycle + random.range(1, delay_high);
        if (owed.size() > 0 && ready < owed[owed.size() - 1])
          ready = owed[owed.size() - 1];
        owed.push_back(ready);
        thread = slot[72*i + 64];
        if (slot[72*i + 65 +: 2] != epoch[thread])
          stale++;
      end
      if (redirect)
        epoch[redirect_thread] = epoch[redirect_thread] + 2'd1;
    endfunction
  endclass

endpackage
