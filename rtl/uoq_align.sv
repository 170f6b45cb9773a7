// ============================================================================
// uoq_align.sv : instruction aligner from fetch rows to decoder windows
// ============================================================================

module uoq_align
  import uoq_pkg::*;
(
  input  logic           clk,
  input  logic           reset,
  input  logic           scan_en,
  input  logic           bist_active,

  // thread control
  input  logic [1:0]     flush,
  input  logic [1:0]     epoch0,
  input  logic [1:0]     epoch1,
  input  logic [2:0]     win_allow0,
  input  logic [2:0]     win_allow1,

  // rows from the byte queues
  output logic           row_request0,
  output logic           row_request1,
  input  logic           row_valid0,
  input  logic           row_valid1,
  input  logic [191:0]   row_data0,
  input  logic [191:0]   row_data1,

  // decoder windows
  output logic [3:0]     dec_valid,
  output logic [511:0]   dec_window,
  output logic           dec_thread,
  output logic [1:0]     dec_epoch,
  output logic [15:0]    dec_len,
  output logic [3:0]     dec_taken,
  output logic [63:0]    dec_tag,

  // windows loaded into the decoder registers
  output logic           win_load,
  output logic           win_load_thread,
  output logic [2:0]     win_load_count
);

  // ==========================================================================
  // Thread inputs and shared results
  // ==========================================================================

  logic [1:0][2:0]      win_allow;
  logic [1:0]           row_valid;
  logic [1:0][191:0]    row_data;
  logic [1:0]           row_request;

  assign win_allow    = {win_allow1, win_allow0};
  assign row_valid    = {row_valid1, row_valid0};
  assign row_data     = {row_data1, row_data0};
  assign row_request0 = row_request[0];
  assign row_request1 = row_request[1];

  // search results, bit k of take means at least k windows
  logic [1:0]           thread_go;
  logic [1:0][4:1]      thread_take;
  logic [1:0][3:0][4:0] thread_start;
  logic [1:0][1:0]      thread_head;
  logic [1:0]           picked;

  // slot payload, indexed by {thread, slot}
  logic [7:0][127:0]    slot_bytes;
  logic [7:0][15:0]     slot_end;
  logic [7:0][15:0]     slot_taken;
  logic [7:0][15:0]     slot_tag;

  // ==========================================================================
  // Staging and mark search, one copy per thread
  // ==========================================================================

  for (genvar t = 0; t < 2; t++) begin : thread_g

    // payload ring
    // Four row slots per thread. The payload stays in its slot from arrival
    // to the rotate stage, and only the start marks move with the staging.
    logic [1:0] head_q;
    logic [1:0] tail_q;
    logic       arrival;
    logic [3:0] slot_load;

    assign arrival = row_valid[t];

    for (genvar s = 0; s < 4; s++) begin : slot_g
      logic         slot_clk;
      logic [127:0] bytes_q;
      logic [15:0]  end_q;
      logic [15:0]  taken_q;
      logic [15:0]  tag_q;

      assign slot_load[s] = arrival & (tail_q == 2'(s));

      uoq_clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_load[s]),
        .test_enable (scan_en),
        .gclk        (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        bytes_q <= row_data[t][127:0];
        end_q   <= row_data[t][159:144];
        taken_q <= row_data[t][175:160];
        tag_q   <= row_data[t][191:176];
      end

      assign slot_bytes[4*t+s] = bytes_q;
      assign slot_end[4*t+s]   = end_q;
      assign slot_taken[4*t+s] = taken_q;
      assign slot_tag[4*t+s]   = tag_q;
    end

    // arriving row
    // A row is open when its last start mark has no end mark after it in the
    // same row, so that instruction ends in the next row.
    logic [15:0] new_starts;
    logic [15:0] new_ends;
    logic [15:0] new_later;
    logic        new_open;

    assign new_starts = row_data[t][143:128];
    assign new_ends   = row_data[t][159:144];

    for (genvar j = 0; j < 16; j++) begin : new_later_g
      assign new_later[j] = |new_ends[15:j];
    end

    assign new_open = |(new_starts & ~new_later);

    // staging marks in age order
    // Entry 0 is the oldest row held. Entries at and above the occupancy are
    // kept at zero, so the window needs no valid mask.
    logic [4:1]       occupancy_q;
    logic [3:0][15:0] marks_q;
    logic [3:0]       open_q;
    logic             valid0;
    logic             valid1;
    logic [31:0]      starts;

    assign valid0 = occupancy_q[1];
    assign valid1 = occupancy_q[2];
    assign starts = {marks_q[1], marks_q[0]};

    // start marks counted up to each byte
    // Parallel prefix of thermometer counts that saturate at four, so the
    // search is a fixed five levels deep whatever the mark pattern.
    logic [31:0][4:1] count_in;
    logic [31:0][4:1] count;
    logic [31:0][4:1] earlier;

    for (genvar p = 0; p < 32; p++) begin : count_in_g
      assign count_in[p] = {3'b000, starts[p]};
    end

    for (genvar level = 0; level < 5; level++) begin : count_g
      logic [31:0][4:1] sum;
      for (genvar p = 0; p < 32; p++) begin : node_g
        if (level == 0 && p >= 1) begin : add_g
          assign sum[p] = add_saturated(count_in[p-1], count_in[p]);
        end else if (level == 0) begin : pass_g
          assign sum[p] = count_in[p];
        end else if (p >= (1 << level)) begin : add_g
          assign sum[p] = add_saturated(count_g[level-1].sum[p-(1<<level)], count_g[level-1].sum[p]);
        end else begin : pass_g
          assign sum[p] = count_g[level-1].sum[p];
        end
      end
    end

    assign count      = count_g[4].sum;
    assign earlier[0] = 4'b0000;

    for (genvar p = 1; p < 32; p++) begin : earlier_g
      assign earlier[p] = count[p-1];
    end

    // fifth start in the row and in the window
    logic [4:1] row0_count;
    logic [4:1] total_count;
    logic       row0_more;
    logic       total_more;

    assign row0_count  = count[15];
    assign total_count = count[31];

    logic [31:0] fifth;

    for (genvar p = 0; p < 32; p++) begin : fifth_g
      assign fifth[p] = starts[p] & earlier[p][4];
    end

    assign row0_more  = |fifth[15:0];
    assign total_more = |fifth;

    // last instruction of the window
    // Only the last start of the window can lack its end mark, because fetch
    // never puts a start mark inside an instruction.
    logic incomplete;

    assign incomplete = (|marks_q[1]) ? open_q[1] : (open_q[0] & ~valid1);

    // windows available and taken
    logic [4:1]  avail;
    logic [4:1]  allow;
    logic [4:1]  take;
    logic [31:0] taken;

    assign avail[1] = total_count[2] | (total_count[1] & ~incomplete);
    assign avail[2] = total_count[3] | (total_count[2] & ~incomplete);
    assign avail[3] = total_count[4] | (total_count[3] & ~incomplete);
    assign avail[4] = total_more | (total_count[4] & ~incomplete);

    assign allow[1] = win_allow[t] >= 3'd1;
    assign allow[2] = win_allow[t] >= 3'd2;
    assign allow[3] = win_allow[t] >= 3'd3;
    assign allow[4] = win_allow[t] >= 3'd4;

    // The search is worked out as if the thread were picked. The thread
    // choice only selects between that result and an idle update at the end,
    // to keep it off the long part of the loop.
    assign thread_go[t]   = avail[1] & allow[1] & ~flush[t];
    assign take           = avail & allow;
    assign thread_take[t] = take & {4{picked[t]}};

    for (genvar p = 0; p < 32; p++) begin : taken_g
      assign taken[p] = starts[p] & |(take & ~earlier[p]);
    end

    // instruction offsets
    logic [3:0][31:0] nth;
    logic [3:0][4:0]  offset;

    for (genvar p = 0; p < 32; p++) begin : nth_g
      assign nth[0][p] = starts[p] & ~earlier[p][1];
      assign nth[1][p] = starts[p] & earlier[p][1] & ~earlier[p][2];
      assign nth[2][p] = starts[p] & earlier[p][2] & ~earlier[p][3];
      assign nth[3][p] = starts[p] & earlier[p][3] & ~earlier[p][4];
    end

    for (genvar k = 0; k < 4; k++) begin : offset_g
      for (genvar b = 0; b < 5; b++) begin : bit_g
        logic [31:0] positions;
        for (genvar p = 0; p < 32; p++) begin : position_g
          assign positions[p] = ((p >> b) & 1) == 1;
        end
        assign offset[k][b] = |(nth[k] & positions);
      end
    end

    assign thread_start[t] = offset;
    assign thread_head[t] = head_q;

    // rows done
    // A row leaves the window once every start mark in it is taken, since
    // its remaining bytes belong to no instruction still to be sent.
    logic retire0;
    logic retire1;
    logic idle_retire;

    assign retire0      = ~row0_more & (&(~row0_count | take));
    assign retire1      = valid1 & ~total_more & (&(~total_count | take));
    assign idle_retire  = valid0 & ~row0_count[1];

    // staging update
    // The arriving row is placed above the rows held, the taken marks are
    // cleared, then the entries move down by the number of rows done.
    logic [3:0][15:0] inserted;
    logic [3:0]       inserted_open;
    logic [4:1]       inserted_occupancy;
    logic [3:0][15:0] cleared;
    logic [3:0]       place;

    assign place[0] = arrival & ~occupancy_q[1];
    assign place[1] = arrival & occupancy_q[1] & ~occupancy_q[2];
    assign place[2] = arrival & occupancy_q[2] & ~occupancy_q[3];
    assign place[3] = arrival & occupancy_q[3];

    for (genvar i = 0; i < 4; i++) begin : insert_g
      assign inserted[i]      = place[i] ? new_starts : marks_q[i];
      assign inserted_open[i] = place[i] ? new_open : open_q[i];
    end

    assign inserted_occupancy = arrival ? {occupancy_q[3:1], 1'b1} : occupancy_q;
    assign cleared[0]         = inserted[0] & ~taken[15:0];
    assign cleared[1]         = inserted[1] & ~taken[31:16];
    assign cleared[2]         = inserted[2];
    assign cleared[3]         = inserted[3];

    // next staging, picked and idle
    logic [4:1]       busy_occupancy;
    logic [3:0][15:0] busy_marks;
    logic [3:0]       busy_open;
    logic [1:0]       busy_head;
    logic [4:1]       idle_occupancy;
    logic [3:0][15:0] idle_marks;
    logic [3:0]       idle_open;
    logic [1:0]       idle_head;
    logic [1:0]       head_plus1;
    logic [1:0]       head_plus2;

    assign head_plus1 = head_q + 2'd1;
    assign head_plus2 = head_q + 2'd2;

    assign busy_occupancy = retire1 ? {2'b00, inserted_occupancy[4:3]} :
                            retire0 ? {1'b0, inserted_occupancy[4:2]} : inserted_occupancy;
    assign busy_marks     = retire1 ? {32'd0, cleared[3], cleared[2]} :
                            retire0 ? {16'd0, cleared[3], cleared[2], cleared[1]} : cleared;
    assign busy_open      = retire1 ? {2'b00, inserted_open[3:2]} :
                            retire0 ? {1'b0, inserted_open[3:1]} : inserted_open;
    assign busy_head      = retire1 ? head_plus2 : retire0 ? head_plus1 : head_q;

    assign idle_occupancy = idle_retire ? {1'b0, inserted_occupancy[4:2]} : inserted_occupancy;
    assign idle_marks     = idle_retire ? {16'd0, inserted[3], inserted[2], inserted[1]} : inserted;
    assign idle_open      = idle_retire ? {1'b0, inserted_open[3:1]} : inserted_open;
    assign idle_head      = idle_retire ? head_plus1 : head_q;

    always_ff @(posedge clk) begin
      if (reset | flush[t]) begin
        occupancy_q <= 4'b0000;
        marks_q     <= '0;
        open_q      <= 4'b0000;
        head_q      <= 2'd0;
      end else if (picked[t]) begin
        occupancy_q <= busy_occupancy;
        marks_q     <= busy_marks;
        open_q      <= busy_open;
        head_q      <= busy_head;
      end else begin
        occupancy_q <= idle_occupancy;
        marks_q     <= idle_marks;
        open_q      <= idle_open;
        head_q      <= idle_head;
      end
    end

    // payload ring tail
    always_ff @(posedge clk) begin
      if (reset | flush[t]) begin
        tail_q <= 2'd0;
      end else if (arrival) begin
        tail_q <= tail_q + 2'd1;
      end
    end

    // read ahead
    // A read is requested only when a slot is free for it after the row
    // already on its way, so the request needs no look at this cycle's search.
    assign row_request[t] = ~occupancy_q[4] & ~(occupancy_q[3] & row_valid[t]);

  end

  // ==========================================================================
  // Thread choice
  // ==========================================================================

  logic pick;
  logic tie_thread;

  assign pick   = (&thread_go) ? tie_thread : thread_go[1];
  assign picked = {thread_go[1] & pick, thread_go[0] & ~pick};

  always_ff @(posedge clk) begin
    if (reset) begin
      tie_thread <= 1'b0;
    end else if (|thread_go) begin
      tie_thread <= ~pick;
    end
  end

  // ==========================================================================
  // Rotate stage
  // ==========================================================================

  logic [3:0]      rot_valid;
  logic            rot_thread;
  logic [7:0]      rot_select0;
  logic [7:0]      rot_select1;
  logic [3:0][4:0] rot_start;
  logic [2:0]      search_index0;
  logic [2:0]      search_index1;

  always_ff @(posedge clk) begin
    if (reset) begin
      rot_valid <= 4'b0000;
    end else begin
      rot_valid <= thread_take[0] | thread_take[1];
    end
  end

  // The slot selects are kept decoded, because each one steers a whole
  // 176-bit row into the rotators.
  assign search_index0 = {pick, thread_head[pick]};
  assign search_index1 = {pick, thread_head[pick] + 2'd1};

  always_ff @(posedge clk) begin
    rot_thread  <= pick;
    rot_select0 <= 8'd1 << search_index0;
    rot_select1 <= 8'd1 << search_index1;
    rot_start   <= thread_start[pick];
  end

  // staging rows of the searched thread
  // The slots are read one cycle after the search. A slot freed by the
  // search is rewritten no earlier than the end of this cycle, so it still
  // holds the row.
  logic [255:0]     row_bytes;
  logic [31:0]      row_end;
  logic [31:0]      row_taken;
  logic [31:0]      row_tag;
  logic [31:0][9:0] entries;

  always_comb begin
    row_bytes = '0;
    row_end   = '0;
    row_taken = '0;
    row_tag   = '0;
    for (int i = 0; i < 8; i++) begin
      row_bytes = row_bytes | ({{128{rot_select1[i]}}, {128{rot_select0[i]}}} & {slot_bytes[i], slot_bytes[i]});
      row_end   = row_end | ({{16{rot_select1[i]}}, {16{rot_select0[i]}}} & {slot_end[i], slot_end[i]});
      row_taken = row_taken | ({{16{rot_select1[i]}}, {16{rot_select0[i]}}} & {slot_taken[i], slot_taken[i]});
      row_tag   = row_tag | ({{16{rot_select1[i]}}, {16{rot_select0[i]}}} & {slot_tag[i], slot_tag[i]});
    end
  end

  for (genvar j = 0; j < 32; j++) begin : entry_g
    assign entries[j] = {row_taken[j], row_end[j], row_bytes[8*j+:8]};
  end

  // lanes leaving
  logic [3:0] dec_valid_next;

  assign dec_valid_next  = rot_valid & {4{~flush[rot_thread] & ~bist_active}};
  assign win_load        = dec_valid_next[0];
  assign win_load_thread = rot_thread;
  assign win_load_count  = 3'(dec_valid_next[0]) + 3'(dec_valid_next[1]) + 3'(dec_valid_next[2]) + 3'(dec_valid_next[3]);

  for (genvar lane = 0; lane < WINDOWS; lane++) begin : lane_g

    // byte rotator, largest step first
    logic [4:0]       offset;
    logic [30:0][9:0] shift16;
    logic [22:0][9:0] shift8;
    logic [18:0][9:0] shift4;
    logic [16:0][9:0] shift2;
    logic [15:0][9:0] shift1;

    assign offset = rot_start[lane];

    for (genvar i = 0; i < 31; i++) begin : shift16_g
      assign shift16[i] = offset[4] ? entries[(i+16)%32] : entries[i];
    end

    for (genvar i = 0; i < 23; i++) begin : shift8_g
      assign shift8[i] = offset[3] ? shift16[i+8] : shift16[i];
    end

    for (genvar i = 0; i < 19; i++) begin : shift4_g
      assign shift4[i] = offset[2] ? shift8[i+4] : shift8[i];
    end

    for (genvar i = 0; i < 17; i++) begin : shift2_g
      assign shift2[i] = offset[1] ? shift4[i+2] : shift4[i];
    end

    for (genvar i = 0; i < 16; i++) begin : shift1_g
      assign shift1[i] = offset[0] ? shift2[i+1] : shift2[i];
    end

    // window fields
    logic [127:0] window;
    logic [15:0]  window_end;
    logic [15:0]  window_taken;
    logic [15:0]  first_end;
    logic [3:0]   length;
    logic         taken_branch;
    logic [15:0]  tag;

    for (genvar j = 0; j < 16; j++) begin : field_g
      assign window[8*j+:8]  = shift1[j][7:0];
      assign window_end[j]   = shift1[j][8];
      assign window_taken[j] = shift1[j][9];
    end

    assign first_end[0] = window_end[0];
    for (genvar j = 1; j < 16; j++) begin : first_g
      assign first_end[j] = window_end[j] & ~|window_end[j-1:0];
    end

    always_comb begin
      length = 4'd0;
      for (int j = 0; j < 16; j++) begin
        if (first_end[j]) begin
          length = length | 4'(j);
        end
      end
    end

    assign taken_branch = |(first_end & window_taken);
    assign tag          = offset[4] ? row_tag[31:16] : row_tag[15:0];

    // lane output registers
    logic         lane_clk;
    logic [127:0] window_q;
    logic [3:0]   length_q;
    logic         taken_q;
    logic [15:0]  tag_q;

    uoq_clock_gate u_gate (
      .clk         (clk),
      .enable      (dec_valid_next[lane]),
      .test_enable (scan_en),
      .gclk        (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      window_q <= window;
      length_q <= length;
      taken_q  <= taken_branch;
      tag_q    <= tag;
    end

    assign dec_window[128*lane+:128] = window_q;
    assign dec_len[4*lane+:4]        = length_q;
    assign dec_taken[lane]           = taken_q;
    assign dec_tag[16*lane+:16]      = tag_q;

  end

  // decoder valid, thread and epoch
  always_ff @(posedge clk) begin
    if (reset) begin
      dec_valid  <= 4'b0000;
      dec_thread <= 1'b0;
      dec_epoch  <= 2'd0;
    end else begin
      dec_valid <= dec_valid_next;
      if (dec_valid_next[0]) begin
        dec_thread <= rot_thread;
        dec_epoch  <= rot_thread ? epoch1 : epoch0;
      end
    end
  end

  // ==========================================================================
  // Thermometer add, saturating at four
  // ==========================================================================

  function automatic logic [4:1] add_saturated(input logic [4:1] a, input logic [4:1] b);
    logic [4:1] sum;
    sum[1] = a[1] | b[1];
    sum[2] = a[2] | b[2] | (a[1] & b[1]);
    sum[3] = a[3] | b[3] | (a[1] & b[2]) | (a[2] & b[1]);
    sum[4] = a[4] | b[4] | (a[1] & b[3]) | (a[2] & b[2]) | (a[3] & b[1]);
    return sum;
  endfunction

endmodule
