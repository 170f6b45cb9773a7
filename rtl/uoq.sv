// ============================================================================
// uoq.sv : instruction queue, micro-op queue and fetch steering top
// ============================================================================

module uoq #(
  parameter int HEAD_DEPTH = 16
) (
  // core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // fetch, north edge
  input  logic         fetch_valid,
  input  logic         fetch_thread,
  input  logic [1:0]   fetch_epoch,
  input  logic [127:0] fetch_bytes,
  input  logic [15:0]  fetch_start,
  input  logic [15:0]  fetch_end,
  input  logic [15:0]  fetch_taken,
  input  logic [15:0]  fetch_tag,
  input  logic [1:0]   fetch_stall,
  output logic [1:0]   fetch_ready,
  output logic         fetch_pick,
  output logic         fetch_reset,

  // decoder windows out, east edge
  output logic [3:0]   dec_valid,
  output logic [511:0] dec_window,
  output logic         dec_thread,
  output logic [1:0]   dec_epoch,
  output logic [15:0]  dec_len,
  output logic [3:0]   dec_taken,
  output logic [63:0]  dec_tag,

  // micro-ops in, east edge
  input  logic [3:0]   uop_valid,
  input  logic [255:0] uop_data,
  input  logic         uop_thread,
  input  logic [1:0]   uop_epoch,

  // rename slots out, south edge
  output logic [5:0]   ren_valid,
  output logic [431:0] ren_slot,
  output logic         ren_reset,
  input  logic [2:0]   ren_credit,

  // redirects in, south edge
  input  logic         redir_valid,
  input  logic         redir_thread,

  // APB, west edge
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // TAP, west edge
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,
  output logic         tap_tdo_en,

  // scan, west edge
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  import uoq_pkg::*;

  // ==========================================================================
  // Reset period and test control
  // ==========================================================================

  logic        reset;
  logic        bist_active;

  uoq_reset u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .reset       (reset),
    .fetch_reset (fetch_reset),
    .ren_reset   (ren_reset)
  );

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

  // ==========================================================================
  // Thread control
  // ==========================================================================

  logic [1:0]                       redirect;
  logic [1:0]                       flush;
  logic [1:0]                       epoch0;
  logic [1:0]                       epoch1;
  logic [2:0]                       win_allow0;
  logic [2:0]                       win_allow1;
  logic                             win_load;
  logic                             win_load_thread;
  logic [2:0]                       win_load_count;
  logic [8:0]                       queue_count0;
  logic [8:0]                       queue_count1;
  logic [1:0]                       write_column0;
  logic [1:0]                       write_column1;
  logic [2:0]                       write_count0;
  logic [2:0]                       write_count1;
  logic [WINDOWS-1:0][UOP_BITS-1:0] write_data;
  logic [2:0]                       uop_error_count;

  uoq_flush u_flush (
    .clk             (clk),
    .reset           (reset),
    .bist_active     (bist_active),
    .redir_valid     (redir_valid),
    .redir_thread    (redir_thread),
    .uop_valid       (uop_valid),
    .uop_data        (uop_data),
    .uop_thread      (uop_thread),
    .uop_epoch       (uop_epoch),
    .win_load        (win_load),
    .win_load_thread (win_load_thread),
    .win_load_count  (win_load_count),
    .queue_count0    (queue_count0),
    .queue_count1    (queue_count1),
    .write_column0   (write_column0),
    .write_column1   (write_column1),
    .redirect        (redirect),
    .flush           (flush),
    .epoch0          (epoch0),
    .epoch1          (epoch1),
    .win_allow0      (win_allow0),
    .win_allow1      (win_allow1),
    .write_count0    (write_count0),
    .write_count1    (write_count1),
    .write_data      (write_data),
    .uop_error_count (uop_error_count)
  );

  // ==========================================================================
  // Fetch side
  // ==========================================================================

  logic         byteq_write0;
  logic         byteq_write1;
  logic [191:0] byteq_row;
  logic         row_request0;
  logic         row_request1;
  logic         row_valid0;
  logic         row_valid1;
  logic [6:0]   byte_rows0;
  logic [6:0]   byte_rows1;
  logic [6:0]   byte_thresh;
  logic [8:0]   uop_thresh;
  logic [1:0]   prio;

  // BIST broadcast
  logic         bist_ren;
  logic [5:0]   bist_raddr;
  logic         bist_wen;
  logic [5:0]   bist_waddr;
  logic [63:0]  bist_wdata;

  logic [2:0][63:0] byteq0_rdata;
  logic [2:0][63:0] byteq1_rdata;
  logic [3:0][63:0] uopq0_rdata;
  logic [3:0][63:0] uopq1_rdata;

  uoq_fetch u_fetch (
    .clk          (clk),
    .reset        (reset),
    .fetch_valid  (fetch_valid),
    .fetch_thread (fetch_thread),
    .fetch_epoch  (fetch_epoch),
    .fetch_bytes  (fetch_bytes),
    .fetch_start  (fetch_start),
    .fetch_end    (fetch_end),
    .fetch_taken  (fetch_taken),
    .fetch_tag    (fetch_tag),
    .fetch_ready  (fetch_ready),
    .epoch0       (epoch0),
    .epoch1       (epoch1),
    .redirect     (redirect),
    .write_valid0 (byteq_write0),
    .write_valid1 (byteq_write1),
    .write_row    (byteq_row)
  );

  uoq_byteq u_byteq0 (
    .clk         (clk),
    .reset       (reset),
    .flush       (flush[0]),
    .bist_active (bist_active),
    .write_valid (byteq_write0),
    .write_row   (byteq_row),
    .ready       (fetch_ready[0]),
    .row_request (row_request0),
    .row_valid   (row_valid0),
    .byte_rows   (byte_rows0),
    .bist_select (bist_active),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bank_rdata  (byteq0_rdata)
  );

  uoq_byteq u_byteq1 (
    .clk         (clk),
    .reset       (reset),
    .flush       (flush[1]),
    .bist_active (bist_active),
    .write_valid (byteq_write1),
    .write_row   (byteq_row),
    .ready       (fetch_ready[1]),
    .row_request (row_request1),
    .row_valid   (row_valid1),
    .byte_rows   (byte_rows1),
    .bist_select (bist_active),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bank_rdata  (byteq1_rdata)
  );

  uoq_align u_align (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .bist_active     (bist_active),
    .flush           (flush),
    .epoch0          (epoch0),
    .epoch1          (epoch1),
    .win_allow0      (win_allow0),
    .win_allow1      (win_allow1),
    .row_request0    (row_request0),
    .row_request1    (row_request1),
    .row_valid0      (row_valid0),
    .row_valid1      (row_valid1),
    .row_data0       (byteq0_rdata),
    .row_data1       (byteq1_rdata),
    .dec_valid       (dec_valid),
    .dec_window      (dec_window),
    .dec_thread      (dec_thread),
    .dec_epoch       (dec_epoch),
    .dec_len         (dec_len),
    .dec_taken       (dec_taken),
    .dec_tag         (dec_tag),
    .win_load        (win_load),
    .win_load_thread (win_load_thread),
    .win_load_count  (win_load_count)
  );

  // ==========================================================================
  // Micro-op side
  // ==========================================================================

  logic [8:0]                    uop_count0;
  logic [8:0]                    uop_count1;
  logic [SLOTS:0]                take0;
  logic [SLOTS:0]                take1;
  logic [2:0]                    refill_count0;
  logic [2:0]                    refill_count1;
  logic [SLOTS-1:0]              head_ready0;
  logic [SLOTS-1:0]              head_ready1;
  logic [SLOTS-1:0][UOP_BITS-1:0] head_data0;
  logic [SLOTS-1:0][UOP_BITS-1:0] head_data1;

  uoq_uopq #(.HEAD_DEPTH(HEAD_DEPTH)) u_uopq0 (
    .clk          (clk),
    .reset        (reset),
    .flush        (flush[0]),
    .write_count  (write_count0),
    .write_data   (write_data),
    .write_column (write_column0),
    .take         (take0),
    .refill_count (refill_count0),
    .queue_count  (queue_count0),
    .uop_count    (uop_count0),
    .bist_select  (bist_active),
    .bist_ren     (bist_ren),
    .bist_raddr   (bist_raddr),
    .bist_wen     (bist_wen),
    .bist_waddr   (bist_waddr),
    .bist_wdata   (bist_wdata),
    .bank_rdata   (uopq0_rdata)
  );

  uoq_uopq #(.HEAD_DEPTH(HEAD_DEPTH)) u_uopq1 (
    .clk          (clk),
    .reset        (reset),
    .flush        (flush[1]),
    .write_count  (write_count1),
    .write_data   (write_data),
    .write_column (write_column1),
    .take         (take1),
    .refill_count (refill_count1),
    .queue_count  (queue_count1),
    .uop_count    (uop_count1),
    .bist_select  (bist_active),
    .bist_ren     (bist_ren),
    .bist_raddr   (bist_raddr),
    .bist_wen     (bist_wen),
    .bist_waddr   (bist_waddr),
    .bist_wdata   (bist_wdata),
    .bank_rdata   (uopq1_rdata)
  );

  uoq_head #(.HEAD_DEPTH(HEAD_DEPTH)) u_head0 (
    .clk          (clk),
    .reset        (reset),
    .flush        (flush[0]),
    .test_enable  (scan_en),
    .refill_count (refill_count0),
    .refill_data  (uopq0_rdata),
    .take         (take0),
    .head_ready   (head_ready0),
    .head_data    (head_data0)
  );

  uoq_head #(.HEAD_DEPTH(HEAD_DEPTH)) u_head1 (
    .clk          (clk),
    .reset        (reset),
    .flush        (flush[1]),
    .test_enable  (scan_en),
    .refill_count (refill_count1),
    .refill_data  (uopq1_rdata),
    .take         (take1),
    .head_ready   (head_ready1),
    .head_data    (head_data1)
  );

  uoq_merge u_merge (
    .clk         (clk),
    .reset       (reset),
    .bist_active (bist_active),
    .test_enable (scan_en),
    .flush       (flush),
    .epoch0      (epoch0),
    .epoch1      (epoch1),
    .prio        (prio),
    .head_ready0 (head_ready0),
    .head_ready1 (head_ready1),
    .head_data0  (head_data0),
    .head_data1  (head_data1),
    .take0       (take0),
    .take1       (take1),
    .ren_credit  (ren_credit),
    .ren_valid   (ren_valid),
    .ren_slot    (ren_slot)
  );

  // ==========================================================================
  // Steering
  // ==========================================================================

  uoq_steer u_steer (
    .clk         (clk),
    .reset       (reset),
    .fetch_stall (fetch_stall),
    .byte_rows0  (byte_rows0),
    .byte_rows1  (byte_rows1),
    .uop_count0  (uop_count0),
    .uop_count1  (uop_count1),
    .byte_thresh (byte_thresh),
    .uop_thresh  (uop_thresh),
    .fetch_pick  (fetch_pick)
  );

  // ==========================================================================
  // APB registers
  // ==========================================================================

  uoq_apb #(.HEAD_DEPTH(HEAD_DEPTH)) u_apb (
    .pclk            (pclk),
    .presetn         (presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk             (clk),
    .rst_n           (rst_n),
    .reset           (reset),
    .scan_mode       (scan_mode),
    .byte_rows0      (byte_rows0),
    .byte_rows1      (byte_rows1),
    .uop_count0      (uop_count0),
    .uop_count1      (uop_count1),
    .uop_error_count (uop_error_count),
    .byte_thresh     (byte_thresh),
    .uop_thresh      (uop_thresh),
    .prio            (prio)
  );

  // ==========================================================================
  // TAP and memory BIST
  // ==========================================================================

  logic        tap_select;
  logic        tap_start;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_done_start;
  logic [13:0] bist_fail;

  uoq_tap u_tap (
    .tck             (tck),
    .trst_n          (trst_n),
    .tap_tms         (tap_tms),
    .tap_tdi         (tap_tdi),
    .tap_tdo         (tap_tdo),
    .tap_tdo_en      (tap_tdo_en),
    .bist_select     (tap_select),
    .bist_start      (tap_start),
    .bist_active     (bist_active),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_done_start (bist_done_start),
    .bist_fail       (bist_fail)
  );

  uoq_mbist u_mbist (
    .clk             (clk),
    .reset           (reset),
    .trst_n          (trst_n),
    .scan_mode       (scan_mode),
    .tap_select      (tap_select),
    .tap_start       (tap_start),
    .bist_active     (bist_active),
    .bist_ren        (bist_ren),
    .bist_raddr      (bist_raddr),
    .bist_wen        (bist_wen),
    .bist_waddr      (bist_waddr),
    .bist_wdata      (bist_wdata),
    .byteq0_rdata    (byteq0_rdata),
    .byteq1_rdata    (byteq1_rdata),
    .uopq0_rdata     (uopq0_rdata),
    .uopq1_rdata     (uopq1_rdata),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_done_start (bist_done_start),
    .bist_fail       (bist_fail)
  );

endmodule
