// ============================================================================
// uoq_uopq.sv : micro-op queue of one thread in four banks
// ============================================================================

module uoq_uopq
  import uoq_pkg::*;
#(
  parameter int HEAD_DEPTH = 12
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                flush,

  // writes from the micro-op input registers, in bank order
  input  logic [2:0]                          write_count,
  input  logic [UOPQ_BANKS-1:0][UOP_BITS-1:0] write_data,
  output logic [1:0]                          write_column,

  // head buffer side, take one-hot, refill data on bank_rdata
  input  logic [SLOTS:0]                      take,
  output logic [2:0]                          refill_count,

  // occupancy
  output logic [8:0]                          queue_count,
  output logic [8:0]                          uop_count,

  // BIST access
  input  logic                                bist_select,
  input  logic                                bist_ren,
  input  logic [5:0]                          bist_raddr,
  input  logic                                bist_wen,
  input  logic [5:0]                          bist_waddr,
  input  logic [63:0]                         bist_wdata,
  output logic [UOPQ_BANKS-1:0][UOP_BITS-1:0] bank_rdata
);

  localparam int SPACE_BITS = $clog2(HEAD_DEPTH + 1);

  logic [7:0]            read_pointer;
  logic [7:0]            write_pointer;
  logic [SPACE_BITS-1:0] head_space;

  // --------------------------------------------------------------------------
  // Refill count
  // --------------------------------------------------------------------------

  // The refill count is selected by take from values built on registers
  // alone, and the pointer and occupancy follow by a second select. No adder
  // sits behind take, which keeps the read-pointer loop within one cycle.
  // head_space counts head entries neither held nor in flight.
  logic [2:0]                      readable;
  logic [SLOTS:0][2:0]             refill_for_take;
  logic [SLOTS:0][UOPQ_BANKS:0]    refill_exact_for_take;
  logic [SLOTS:0][SPACE_BITS-1:0]  space_for_take;

  assign readable = (queue_count >= 9'd4) ? 3'd4 : queue_count[2:0];

  for (genvar t = 0; t <= SLOTS; t++) begin : gen_take
    logic [SPACE_BITS:0] room;

    assign room = {1'b0, head_space} + (SPACE_BITS + 1)'(t);

    always_comb begin
      if (room >= (SPACE_BITS + 1)'(readable)) begin
        refill_for_take[t] = readable;
        space_for_take[t]  = SPACE_BITS'(room - (SPACE_BITS + 1)'(readable));
      end else begin
        refill_for_take[t] = room[2:0];
        space_for_take[t]  = '0;
      end
    end

    for (genvar step = 0; step <= UOPQ_BANKS; step++) begin : gen_step
      assign refill_exact_for_take[t][step] = refill_for_take[t] == 3'(step);
    end
  end

  logic [2:0]            refill;
  logic [UOPQ_BANKS:0]   refill_exact;
  logic [SPACE_BITS-1:0] space_next;

  always_comb begin
    refill     = '0;
    refill_exact  = '0;
    space_next = '0;
    for (int t = 0; t <= SLOTS; t++) begin
      if (take[t]) begin
        refill     = refill | refill_for_take[t];
        refill_exact  = refill_exact | refill_exact_for_take[t];
        space_next = space_next | space_for_take[t];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pointers and occupancy
  // --------------------------------------------------------------------------

  logic [8:0]                 queue_written;
  logic [UOPQ_BANKS:0][7:0]   read_after;
  logic [UOPQ_BANKS:0][8:0]   queue_after;

  assign queue_written = queue_count + {6'd0, write_count};

  for (genvar step = 0; step <= UOPQ_BANKS; step++) begin : gen_step
    assign read_after[step]  = read_pointer + 8'(step);
    assign queue_after[step] = queue_written - 9'(step);
  end

  logic [7:0] read_pointer_next;
  logic [8:0] queue_count_next;

  always_comb begin
    read_pointer_next = '0;
    queue_count_next  = '0;
    for (int step = 0; step <= UOPQ_BANKS; step++) begin
      if (refill_exact[step]) begin
        read_pointer_next = read_pointer_next | read_after[step];
        queue_count_next  = queue_count_next | queue_after[step];
      end
    end
  end

  // held micro-ops, selected by take like the pointer
  logic [8:0]              held_written;
  logic [SLOTS:0][8:0]     held_after;
  logic [8:0]              uop_count_next;

  assign held_written = uop_count + {6'd0, write_count};

  for (genvar t = 0; t <= SLOTS; t++) begin : gen_held
    assign held_after[t] = held_written - 9'(t);
  end

  always_comb begin
    uop_count_next = '0;
    for (int t = 0; t <= SLOTS; t++) begin
      if (take[t]) begin
        uop_count_next = uop_count_next | held_after[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      read_pointer  <= 8'd0;
      write_pointer <= 8'd0;
      queue_count   <= 9'd0;
      head_space    <= SPACE_BITS'(HEAD_DEPTH);
      refill_count  <= 3'd0;
      uop_count     <= 9'd0;
    end else begin
      read_pointer  <= read_pointer_next;
      write_pointer <= write_pointer + {5'd0, write_count};
      queue_count   <= queue_count_next;
      head_space    <= space_next;
      refill_count  <= refill;
      uop_count     <= uop_count_next;
    end
  end

  // --------------------------------------------------------------------------
  // Bank ports
  // --------------------------------------------------------------------------

  // Entry n sits in bank n mod 4 at address n/4, so each bank holds exactly
  // one of any four consecutive entries and its address depends only on the
  // pointer. The input stage delivers write data already rotated to banks.
  // Every readable entry is read, whatever the refill count, to keep take
  // off the macro pins. An entry read but not taken is read again later.
  logic [UOPQ_BANKS-1:0]               bank_ren;
  logic [UOPQ_BANKS-1:0][5:0]          bank_raddr;
  logic [UOPQ_BANKS-1:0]               bank_wen;
  logic [UOPQ_BANKS-1:0][5:0]          bank_waddr;
  logic [5:0]                          read_row_next;
  logic [5:0]                          write_row_next;

  assign write_column = write_pointer[1:0];

  assign read_row_next  = read_pointer[7:2] + 6'd1;
  assign write_row_next = write_pointer[7:2] + 6'd1;

  for (genvar bank = 0; bank < UOPQ_BANKS; bank++) begin : gen_bank
    logic [1:0] read_offset;
    logic [1:0] write_offset;
    logic       read_wrap;
    logic       write_wrap;

    // the bank's entry falls in the next row when the pointer is past it
    assign read_offset  = 2'(bank) - read_pointer[1:0];
    assign write_offset = 2'(bank) - write_pointer[1:0];
    assign read_wrap    = {1'b0, read_pointer[1:0]} > 3'(bank);
    assign write_wrap   = {1'b0, write_pointer[1:0]} > 3'(bank);

    assign bank_ren[bank]   = {1'b0, read_offset} < readable;
    assign bank_raddr[bank] = read_wrap ? read_row_next : read_pointer[7:2];

    assign bank_wen[bank]   = {1'b0, write_offset} < write_count;
    assign bank_waddr[bank] = write_wrap ? write_row_next : write_pointer[7:2];
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  uoq_sram_64x64 u_bank0 (
    .clk         (clk),
    .ren         (bank_ren[0]),
    .raddr       (bank_raddr[0]),
    .wen         (bank_wen[0]),
    .waddr       (bank_waddr[0]),
    .wdata       (write_data[0]),
    .rdata       (bank_rdata[0]),
    .bist_select (bist_select),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata)
  );

  uoq_sram_64x64 u_bank1 (
    .clk         (clk),
    .ren         (bank_ren[1]),
    .raddr       (bank_raddr[1]),
    .wen         (bank_wen[1]),
    .waddr       (bank_waddr[1]),
    .wdata       (write_data[1]),
    .rdata       (bank_rdata[1]),
    .bist_select (bist_select),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata)
  );

  uoq_sram_64x64 u_bank2 (
    .clk         (clk),
    .ren         (bank_ren[2]),
    .raddr       (bank_raddr[2]),
    .wen         (bank_wen[2]),
    .waddr       (bank_waddr[2]),
    .wdata       (write_data[2]),
    .rdata       (bank_rdata[2]),
    .bist_select (bist_select),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata)
  );

  uoq_sram_64x64 u_bank3 (
    .clk         (clk),
    .ren         (bank_ren[3]),
    .raddr       (bank_raddr[3]),
    .wen         (bank_wen[3]),
    .waddr       (bank_waddr[3]),
    .wdata       (write_data[3]),
    .rdata       (bank_rdata[3]),
    .bist_select (bist_select),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata)
  );

endmodule
