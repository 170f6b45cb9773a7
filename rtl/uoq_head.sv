// ============================================================================
// uoq_head.sv : head buffer of one thread, oldest six in order
// ============================================================================

module uoq_head
  import uoq_pkg::*;
#(
  parameter int HEAD_DEPTH = 12
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                flush,
  input  logic                                test_enable,

  // refill from the banks, in bank order
  input  logic [2:0]                          refill_count,
  input  logic [UOPQ_BANKS-1:0][UOP_BITS-1:0] refill_data,

  // merge side, take one-hot and head_ready bit k set above k entries
  input  logic [SLOTS:0]                      take,
  output logic [SLOTS-1:0]                    head_ready,
  output logic [SLOTS-1:0][UOP_BITS-1:0]      head_data
);

  // The buffer is circular with one-hot pointers. HEAD_DEPTH must be a
  // multiple of 4 (8, 12 or 16): the write pointer then always equals the
  // queue's read pointer modulo 4, so entry e is refilled from bank e mod 4
  // with no multiplexer.
  localparam int COUNT_BITS = $clog2(HEAD_DEPTH + 1);

  logic [COUNT_BITS-1:0] count;
  logic [HEAD_DEPTH-1:0] oldest;
  logic [HEAD_DEPTH-1:0] free;

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------

  // head_ready is min(count, 6) as a thermometer code, kept as a register
  // so that the merge starts its take count from flops.
  logic [COUNT_BITS:0]              filled;
  logic [SLOTS:0][COUNT_BITS-1:0]   count_for_take;
  logic [SLOTS:0][SLOTS-1:0]        ready_for_take;

  assign filled = {1'b0, count} + (COUNT_BITS + 1)'(refill_count);

  for (genvar t = 0; t <= SLOTS; t++) begin : gen_count
    assign count_for_take[t] = COUNT_BITS'(filled - (COUNT_BITS + 1)'(t));

    for (genvar k = 0; k < SLOTS; k++) begin : gen_ready
      assign ready_for_take[t][k] = count_for_take[t] > COUNT_BITS'(k);
    end
  end

  logic [COUNT_BITS-1:0] count_next;
  logic [SLOTS-1:0]      ready_next;

  always_comb begin
    count_next = '0;
    ready_next = '0;
    for (int t = 0; t <= SLOTS; t++) begin
      if (take[t]) begin
        count_next = count_next | count_for_take[t];
        ready_next = ready_next | ready_for_take[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      count      <= '0;
      head_ready <= '0;
    end else begin
      count      <= count_next;
      head_ready <= ready_next;
    end
  end

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  logic [SLOTS:0][HEAD_DEPTH-1:0] oldest_after;
  logic [UOPQ_BANKS:0][HEAD_DEPTH-1:0] free_after;
  logic [HEAD_DEPTH-1:0]      oldest_next;
  logic [HEAD_DEPTH-1:0]      free_next;

  for (genvar t = 0; t <= SLOTS; t++) begin : gen_oldest
    if (t == 0) begin : gen_same
      assign oldest_after[t] = oldest;
    end else begin : gen_rotate
      assign oldest_after[t] = {oldest[HEAD_DEPTH-1-t:0], oldest[HEAD_DEPTH-1:HEAD_DEPTH-t]};
    end
  end

  logic [UOPQ_BANKS:0] step_match;

  for (genvar step = 0; step <= UOPQ_BANKS; step++) begin : gen_free
    assign step_match[step] = refill_count == 3'(step);

    if (step == 0) begin : gen_same
      assign free_after[step] = free;
    end else begin : gen_rotate
      assign free_after[step] = {free[HEAD_DEPTH-1-step:0], free[HEAD_DEPTH-1:HEAD_DEPTH-step]};
    end
  end

  always_comb begin
    oldest_next = '0;
    for (int t = 0; t <= SLOTS; t++) begin
      if (take[t]) begin
        oldest_next = oldest_next | oldest_after[t];
      end
    end

    free_next = '0;
    for (int step = 0; step <= UOPQ_BANKS; step++) begin
      if (step_match[step]) begin
        free_next = free_next | free_after[step];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      oldest <= HEAD_DEPTH'(1);
      free   <= HEAD_DEPTH'(1);
    end else begin
      oldest <= oldest_next;
      free   <= free_next;
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  logic [HEAD_DEPTH-1:0][UOP_BITS-1:0] entry;

  for (genvar e = 0; e < HEAD_DEPTH; e++) begin : gen_entry
    logic                entry_load;
    logic                gclk;
    logic [UOP_BITS-1:0] value;

    // entry e is one of the refill_count entries from the free pointer on
    always_comb begin
      entry_load = 1'b0;
      for (int lane = 0; lane < UOPQ_BANKS; lane++) begin
        if (free[(e - lane + HEAD_DEPTH) % HEAD_DEPTH] && lane < int'(refill_count)) begin
          entry_load = 1'b1;
        end
      end
    end

    uoq_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (test_enable),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      value <= refill_data[e % UOPQ_BANKS];
    end

    assign entry[e] = value;
  end

  // --------------------------------------------------------------------------
  // Oldest six
  // --------------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      head_data[i] = '0;
      for (int e = 0; e < HEAD_DEPTH; e++) begin
        if (oldest[(e - i + HEAD_DEPTH) % HEAD_DEPTH]) begin
          head_data[i] = head_data[i] | entry[e];
        end
      end
    end
  end

endmodule
