// ============================================================================
// uoq_apb.sv : APB slave, handshake and core register file
// ============================================================================

module uoq_apb #(
  parameter int HEAD_DEPTH = 12
) (
  // APB, pclk domain
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // core, clk domain
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset,
  input  logic        scan_mode,
  input  logic [6:0]  byte_rows0,
  input  logic [6:0]  byte_rows1,
  input  logic [8:0]  uop_count0,
  input  logic [8:0]  uop_count1,
  input  logic [2:0]  uop_error_count,
  output logic [6:0]  byte_thresh,
  output logic [8:0]  uop_thresh,
  output logic [1:0]  prio
);

  import uoq_pkg::*;

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  // own reset of the front end
  logic preset_sync_n;

  uoq_reset_sync u_preset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .scan_mode (scan_mode),
    .rst_n_out (preset_sync_n)
  );

  // core reset as seen by the front end
  logic core_reset_sync_n;

  uoq_reset_sync u_core_reset_sync (
    .clk       (pclk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_sync_n)
  );

  // APB reset as seen by the core
  logic preset_core_sync_n;

  uoq_reset_sync u_preset_core_sync (
    .clk       (clk),
    .rst_n_in  (presetn),
    .scan_mode (scan_mode),
    .rst_n_out (preset_core_sync_n)
  );

  // ==========================================================================
  // Crossing and register signals
  // ==========================================================================

  logic        request_sync;
  logic        ack_q;
  logic        pending;
  logic        perform;
  logic        decode_error;
  logic        do_write;
  logic [31:0] read_data;
  logic        answer_error_q;
  logic [31:0] answer_rdata_q;
  logic [1:0]  prio_q;
  logic [6:0]  byte_thresh_q;
  logic [8:0]  uop_thresh_q;
  logic [15:0] error_count_q;
  logic [16:0] error_sum;

  // ==========================================================================
  // Front end, pclk domain
  // ==========================================================================

  logic        request_q;
  logic        ack_seen_q;
  logic        busy_q;
  logic        write_q;
  logic [9:0]  word_q;
  logic [8:0]  wdata_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  logic        ack_sync;
  logic        start;
  logic        issue;

  uoq_sync u_ack_sync (
    .clk (pclk),
    .d   (ack_q),
    .q   (ack_sync)
  );

  // A transfer is taken in its setup phase, or in its access phase when the
  // setup phase fell in the last cycles of presetn.
  assign start = apb_psel && !busy_q && !pready_q;
  assign issue = start && preset_sync_n && core_reset_sync_n;

  // request and response
  // While idle the front end keeps copying the acknowledge toggle, so a late
  // answer to an access abandoned at a reset is taken in before the next one.
  always_ff @(posedge pclk) begin
    if (!preset_sync_n) begin
      request_q  <= 1'b0;
      ack_seen_q <= ack_sync;
      busy_q     <= 1'b0;
      pready_q   <= 1'b0;
      pslverr_q  <= 1'b0;
      prdata_q   <= 32'd0;
    end else begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= 32'd0;

      if (busy_q) begin
        if (ack_sync != ack_seen_q) begin
          ack_seen_q <= ack_sync;
          busy_q     <= 1'b0;
          pready_q   <= 1'b1;
          pslverr_q  <= answer_error_q;
          prdata_q   <= answer_rdata_q;
        end else if (!core_reset_sync_n) begin
          busy_q    <= 1'b0;
          pready_q  <= 1'b1;
          pslverr_q <= 1'b1;
        end
      end else begin
        ack_seen_q <= ack_sync;
        if (issue) begin
          request_q <= !request_q;
          busy_q    <= 1'b1;
        end else if (start) begin
          pready_q  <= 1'b1;
          pslverr_q <= 1'b1;
        end
      end
    end
  end

  // held request data, stable while the request toggle crosses
  always_ff @(posedge pclk) begin
    if (issue) begin
      write_q <= apb_pwrite;
      word_q  <= apb_paddr[11:2];
      wdata_q <= apb_pwdata[8:0];
    end
  end

  assign apb_pready  = pready_q;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata  = prdata_q;

  // ==========================================================================
  // Register file, clk domain
  // ==========================================================================

  localparam logic [9:0] WORD_CTRL        = 10'd0;
  localparam logic [9:0] WORD_BYTE_THRESH = 10'd1;
  localparam logic [9:0] WORD_UOP_THRESH  = 10'd2;
  localparam logic [9:0] WORD_ERRCOUNT    = 10'd3;
  localparam logic [9:0] WORD_OCC0        = 10'd4;
  localparam logic [9:0] WORD_OCC1        = 10'd5;
  localparam logic [9:0] WORD_CONFIG      = 10'd6;

  uoq_sync u_request_sync (
    .clk (clk),
    .d   (request_q),
    .q   (request_sync)
  );

  // The acknowledge toggle copies the request toggle every cycle. A request
  // that meets either reset is answered without effect, which also keeps the
  // two toggles in step across a reset of one side.
  always_ff @(posedge clk) begin
    ack_q <= request_sync;
  end

  assign pending = request_sync != ack_q;
  assign perform = pending && !reset && preset_core_sync_n;

  // address decode
  always_comb begin
    decode_error = 1'b0;
    read_data    = 32'd0;
    case (word_q)
      WORD_CTRL: begin
        read_data[1:0] = prio;
      end
      WORD_BYTE_THRESH: begin
        read_data[6:0] = byte_thresh;
      end
      WORD_UOP_THRESH: begin
        read_data[8:0] = uop_thresh;
      end
      WORD_ERRCOUNT: begin
        read_data[15:0] = error_count_q;
      end
      WORD_OCC0: begin
        read_data[6:0]   = byte_rows0;
        read_data[24:16] = uop_count0;
        decode_error     = write_q;
      end
      WORD_OCC1: begin
        read_data[6:0]   = byte_rows1;
        read_data[24:16] = uop_count1;
        decode_error     = write_q;
      end
      WORD_CONFIG: begin
        read_data[4:0]  = 5'(HEAD_DEPTH);
        read_data[12:8] = 5'(REN_CREDITS);
        decode_error    = write_q;
      end
      default: begin
        decode_error = 1'b1;
      end
    endcase
  end

  assign do_write = perform && write_q && !decode_error;

  // answer, held until the next request
  always_ff @(posedge clk) begin
    if (pending) begin
      answer_error_q <= !perform || decode_error;
      if (perform && !write_q && !decode_error) begin
        answer_rdata_q <= read_data;
      end else begin
        answer_rdata_q <= 32'd0;
      end
    end
  end

  // control registers
  always_ff @(posedge clk) begin
    if (reset) begin
      prio_q        <= 2'd0;
      byte_thresh_q <= 7'h40;
      uop_thresh_q  <= 9'h1FF;
    end else if (do_write) begin
      if (word_q == WORD_CTRL) begin
        prio_q <= wdata_q[1:0];
      end
      if (word_q == WORD_BYTE_THRESH) begin
        byte_thresh_q <= wdata_q[6:0];
      end
      if (word_q == WORD_UOP_THRESH) begin
        uop_thresh_q <= wdata_q[8:0];
      end
    end
  end

  assign prio        = prio_q;
  assign byte_thresh = byte_thresh_q;
  assign uop_thresh  = uop_thresh_q;

  // error counter, saturating
  assign error_sum = {1'b0, error_count_q} + {14'd0, uop_error_count};

  always_ff @(posedge clk) begin
    if (reset) begin
      error_count_q <= 16'd0;
    end else if (do_write && word_q == WORD_ERRCOUNT) begin
      error_count_q <= 16'd0;
    end else if (error_sum[16]) begin
      error_count_q <= 16'hFFFF;
    end else begin
      error_count_q <= error_sum[15:0];
    end
  end

endmodule
