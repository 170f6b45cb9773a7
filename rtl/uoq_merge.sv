// ============================================================================
// uoq_merge.sv : rename slot rotate-and-merge network
// ============================================================================

module uoq_merge
  import uoq_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              bist_active,
  input  logic                              test_enable,

  // thread control
  input  logic [1:0]                        flush,
  input  logic [1:0]                        epoch0,
  input  logic [1:0]                        epoch1,
  input  logic [1:0]                        prio,

  // head buffers
  input  logic [SLOTS-1:0]                  head_ready0,
  input  logic [SLOTS-1:0]                  head_ready1,
  input  logic [SLOTS-1:0][UOP_BITS-1:0]    head_data0,
  input  logic [SLOTS-1:0][UOP_BITS-1:0]    head_data1,
  output logic [SLOTS:0]                    take0,
  output logic [SLOTS:0]                    take1,

  // rename
  input  logic [2:0]                        ren_credit,
  output logic [SLOTS-1:0]                  ren_valid,
  output logic [SLOTS-1:0][SLOT_BITS-1:0]   ren_slot
);

  // --------------------------------------------------------------------------
  // Credit input and priority
  // --------------------------------------------------------------------------

  // ren_credit drives its flop directly. The core leaves reset one cycle
  // before ren_reset falls, so a credit sampled in the last port cycle of
  // the reset period is dropped through a two-cycle delay of reset.
  logic [2:0] credit_q;
  logic [1:0] reset_q;

  always_ff @(posedge clk) begin
    credit_q <= ren_credit;
    reset_q  <= {reset_q[0], reset};
  end

  // Slots built in cycle c are on the port in c + 1, and the core leaves
  // reset one cycle before ren_reset falls, so the alternating priority
  // leaves reset at thread 0 and the port sees thread 0 first in its first
  // cycle without ren_reset. The priority passes to the other thread after
  // each cycle that issues a slot, rather than every cycle, so that credits
  // returned in a fixed rhythm cannot hold it on one thread. The priority
  // thread is registered one cycle ahead because it selects every slot bit.
  logic alternate;
  logic alternate_next;
  logic first;
  logic issued;

  assign alternate_next = ~reset & (alternate ^ issued);

  always_ff @(posedge clk) begin
    alternate <= alternate_next;
    first     <= prio[1] ? prio[0] : alternate_next;
  end

  // --------------------------------------------------------------------------
  // Take counts
  // --------------------------------------------------------------------------

  // Counts are thermometer codes (bit k: at least k) and take counts one-hot
  // (bit k: exactly k), so the loop through the head buffers and the bank
  // read pointers starts with a few gates behind the flops.
  logic [SLOTS-1:0] credit_ready;
  logic [SLOTS:0]   cap;
  logic [SLOTS+1:0] ready_first;
  logic [SLOTS:1]   ready_second;
  logic [SLOTS:0]   ready_first_exact;
  logic [SLOTS+1:0] take_first_at_least;
  logic [SLOTS+1:0] take_second_at_least;
  logic [SLOTS:0]   take_first;
  logic [SLOTS:0]   take_second;
  logic [SLOTS+1:0] total_at_least;
  logic [SLOTS:0]   total;
  logic             blocked0;
  logic             blocked1;

  assign blocked0     = flush[0] | bist_active;
  assign blocked1     = flush[1] | bist_active;
  assign cap          = {credit_ready, 1'b1};
  assign ready_first  = first ? {1'b0, head_ready1 & {SLOTS{~blocked1}}, 1'b1}
                              : {1'b0, head_ready0 & {SLOTS{~blocked0}}, 1'b1};
  assign ready_second = first ? head_ready0 & {SLOTS{~blocked0}}
                              : head_ready1 & {SLOTS{~blocked1}};

  assign take_first_at_least[SLOTS+1]  = 1'b0;
  assign take_second_at_least[0]       = 1'b1;
  assign take_second_at_least[SLOTS+1] = 1'b0;
  assign total_at_least[0]             = 1'b1;
  assign total_at_least[SLOTS+1]       = 1'b0;

  for (genvar k = 0; k <= SLOTS; k++) begin : gen_first
    assign take_first_at_least[k] = ready_first[k] & cap[k];
    assign ready_first_exact[k]   = ready_first[k] & ~ready_first[k+1];
  end

  // second thread: at least k when it holds k and credits exceed the first
  // thread's readiness by k
  for (genvar k = 1; k <= SLOTS; k++) begin : gen_second
    logic spare;

    always_comb begin
      spare = 1'b0;
      for (int a = 0; a <= SLOTS - k; a++) begin
        spare = spare | (ready_first_exact[a] & cap[a + k]);
      end
    end

    assign take_second_at_least[k] = ready_second[k] & spare;
  end

  for (genvar k = 1; k <= SLOTS; k++) begin : gen_total
    logic reached;

    always_comb begin
      reached = take_first_at_least[k];
      for (int a = 0; a < k; a++) begin
        reached = reached | (take_first[a] & take_second_at_least[k - a]);
      end
    end

    assign total_at_least[k] = reached;
  end

  for (genvar k = 0; k <= SLOTS; k++) begin : gen_count
    assign take_first[k]  = take_first_at_least[k] & ~take_first_at_least[k+1];
    assign take_second[k] = take_second_at_least[k] & ~take_second_at_least[k+1];
    assign total[k]       = total_at_least[k] & ~total_at_least[k+1];
  end

  assign take0 = first ? take_second : take_first;
  assign take1 = first ? take_first : take_second;

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  // credit_ready is min(credits, 6) as a thermometer code, kept as a
  // register for the take count.
  logic [4:0]                  credits;
  logic [4:0]                  credit_base;
  logic [SLOTS:0][4:0]         credits_for_total;
  logic [SLOTS:0][SLOTS-1:0]   ready_for_total;

  assign credit_base = credits + (reset_q[1] ? 5'd0 : {2'd0, credit_q});

  for (genvar s = 0; s <= SLOTS; s++) begin : gen_credit
    assign credits_for_total[s] = credit_base - 5'(s);

    for (genvar k = 0; k < SLOTS; k++) begin : gen_ready
      assign ready_for_total[s][k] = credits_for_total[s] > 5'(k);
    end
  end

  logic [4:0]       credits_next;
  logic [SLOTS-1:0] credit_ready_next;

  always_comb begin
    credits_next      = '0;
    credit_ready_next = '0;
    for (int s = 0; s <= SLOTS; s++) begin
      if (total[s]) begin
        credits_next      = credits_next | credits_for_total[s];
        credit_ready_next = credit_ready_next | ready_for_total[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credits      <= 5'(REN_CREDITS);
      credit_ready <= '1;
    end else begin
      credits      <= credits_next;
      credit_ready <= credit_ready_next;
    end
  end

  // --------------------------------------------------------------------------
  // Slot numbers
  // --------------------------------------------------------------------------

  logic [4:0]            seq0;
  logic [4:0]            seq1;
  logic [SLOTS:0][4:0]   seq0_at;
  logic [SLOTS:0][4:0]   seq1_at;
  logic [4:0]            seq0_next;
  logic [4:0]            seq1_next;

  for (genvar k = 0; k <= SLOTS; k++) begin : gen_seq
    assign seq0_at[k] = seq0 + 5'(k);
    assign seq1_at[k] = seq1 + 5'(k);
  end

  always_comb begin
    seq0_next = '0;
    seq1_next = '0;
    for (int k = 0; k <= SLOTS; k++) begin
      if (take0[k]) begin
        seq0_next = seq0_next | seq0_at[k];
      end
      if (take1[k]) begin
        seq1_next = seq1_next | seq1_at[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      seq0 <= 5'd0;
      seq1 <= 5'd0;
    end else begin
      seq0 <= seq0_next;
      seq1 <= seq1_next;
    end
  end

  // --------------------------------------------------------------------------
  // Slot select
  // --------------------------------------------------------------------------

  // Slot i holds entry i of the first thread while i < take_first, else entry
  // i - take_first of the second thread. The head buffers deliver their six
  // oldest entries in order, so no rotation is needed here.
  logic [SLOTS-1:0][UOP_BITS-1:0]  data_first;
  logic [SLOTS-1:0][UOP_BITS-1:0]  data_second;
  logic [SLOTS-1:0][4:0]           seq_first;
  logic [SLOTS-1:0][4:0]           seq_second;
  logic [1:0]                      epoch_first;
  logic [1:0]                      epoch_second;

  assign data_first   = first ? head_data1 : head_data0;
  assign data_second  = first ? head_data0 : head_data1;
  assign seq_first    = first ? seq1_at[SLOTS-1:0] : seq0_at[SLOTS-1:0];
  assign seq_second   = first ? seq0_at[SLOTS-1:0] : seq1_at[SLOTS-1:0];
  assign epoch_first  = first ? epoch1 : epoch0;
  assign epoch_second = first ? epoch0 : epoch1;

  logic [SLOTS-1:0]                slot_valid;
  logic [SLOTS-1:0][SLOT_BITS-1:0] slot_next;

  assign issued = total_at_least[1];

  for (genvar i = 0; i < SLOTS; i++) begin : gen_select
    assign slot_valid[i] = total_at_least[i + 1];

    always_comb begin
      slot_next[i] = {seq_first[i], epoch_first, first, data_first[i]};
      for (int j = 0; j <= i; j++) begin
        if (take_first[i - j]) begin
          slot_next[i] = {seq_second[j], epoch_second, ~first, data_second[j]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ren_valid <= '0;
    end else begin
      ren_valid <= slot_valid;
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : gen_slot
    logic                 gclk;
    logic [SLOT_BITS-1:0] value;

    uoq_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_valid[i]),
      .test_enable (test_enable),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      value <= slot_next[i];
    end

    assign ren_slot[i] = value;
  end

endmodule
