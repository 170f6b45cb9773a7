// ============================================================================
// uoq_mbist.sv : March C- engine for the fourteen macros
// ============================================================================

module uoq_mbist (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  trst_n,
  input  logic                  scan_mode,

  // TAP control, tck domain
  input  logic                  tap_select,
  input  logic                  tap_start,

  // select of the macro input multiplexers
  output logic                  bist_active,

  // macro access, broadcast to every macro
  output logic                  bist_ren,
  output logic [5:0]            bist_raddr,
  output logic                  bist_wen,
  output logic [5:0]            bist_waddr,
  output logic [63:0]           bist_wdata,

  // macro read data
  input  logic [2:0][63:0]      byteq0_rdata,
  input  logic [2:0][63:0]      byteq1_rdata,
  input  logic [3:0][63:0]      uopq0_rdata,
  input  logic [3:0][63:0]      uopq1_rdata,

  // status to the TAP
  output logic                  bist_busy,
  output logic                  bist_done,
  output logic                  bist_done_start,
  output logic [13:0]           bist_fail
);

  // ==========================================================================
  // Crossings from the TAP
  // ==========================================================================

  logic trst_sync_n;
  logic select_sync;
  logic start_sync;

  uoq_reset_sync u_trst_sync (
    .clk       (clk),
    .rst_n_in  (trst_n),
    .scan_mode (scan_mode),
    .rst_n_out (trst_sync_n)
  );

  uoq_sync u_select_sync (
    .clk (clk),
    .d   (tap_select),
    .q   (select_sync)
  );

  uoq_sync u_start_sync (
    .clk (clk),
    .d   (tap_start),
    .q   (start_sync)
  );

  // Select register. The mbist mode sets case analysis on its output.
  logic bist_select_q;

  always_ff @(posedge clk) begin
    if (!trst_sync_n) begin
      bist_select_q <= 1'b0;
    end else begin
      bist_select_q <= select_sync;
    end
  end

  assign bist_active = bist_select_q;

  // Start toggle. The seen copy follows the TAP's toggle every cycle, and a
  // change counts as a start only while no reset holds and the select is
  // set, so a start is never taken twice and a reset alone never restarts a
  // run.
  logic start_seen_q;
  logic start;
  logic stop;

  assign stop  = reset || !trst_sync_n || !bist_select_q;
  assign start = !stop && (start_sync != start_seen_q);

  always_ff @(posedge clk) begin
    start_seen_q <= start_sync;
  end

  // ==========================================================================
  // March C- sequence
  // ==========================================================================

  // elements: 0 w0 up, 1 r0 w1 up, 2 r1 w0 up, 3 r0 w1 down, 4 r1 w0 down,
  // 5 r0 up, 6 two cycles for the last compare
  logic       busy_q;
  logic       done_q;
  logic [2:0] element_q;
  logic [5:0] address_q;
  logic       write_phase_q;

  logic       last_address;
  logic       descending;
  logic       paired;
  logic       op_read;
  logic       op_write;
  logic       op_value;
  logic       step_address;
  logic       element_end;

  assign descending   = (element_q == 3'd3) || (element_q == 3'd4);
  assign paired       = (element_q >= 3'd1) && (element_q <= 3'd4);
  assign last_address = descending ? (address_q == 6'd0) : (address_q == 6'd63);

  assign op_write     = (element_q == 3'd0) || (paired && write_phase_q);
  assign op_read      = (element_q == 3'd5) || (paired && !write_phase_q);
  assign step_address = !paired || write_phase_q;
  assign element_end  = (element_q == 3'd6) ? (address_q == 6'd1) : (step_address && last_address);

  // background written, or expected by a read, in this element
  always_comb begin
    case (element_q)
      3'd1:    op_value = !write_phase_q ? 1'b0 : 1'b1;
      3'd2:    op_value = !write_phase_q ? 1'b1 : 1'b0;
      3'd3:    op_value = !write_phase_q ? 1'b0 : 1'b1;
      3'd4:    op_value = !write_phase_q ? 1'b1 : 1'b0;
      default: op_value = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (stop) begin
      busy_q <= 1'b0;
    end else if (start) begin
      busy_q <= 1'b1;
    end else if (busy_q && element_q == 3'd6 && element_end) begin
      busy_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !trst_sync_n) begin
      done_q <= 1'b0;
    end else if (start) begin
      done_q <= 1'b0;
    end else if (busy_q && element_q == 3'd6 && element_end) begin
      done_q <= 1'b1;
    end
  end

  // start toggle of the run that set done, returned to the TAP with it
  logic done_start_q;

  always_ff @(posedge clk) begin
    if (!stop && !start && busy_q && element_q == 3'd6 && element_end) begin
      done_start_q <= start_seen_q;
    end
  end

  always_ff @(posedge clk) begin
    if (stop || start) begin
      element_q     <= 3'd0;
      address_q     <= 6'd0;
      write_phase_q <= 1'b0;
    end else if (busy_q) begin
      if (paired) begin
        write_phase_q <= !write_phase_q;
      end
      if (element_end) begin
        element_q <= element_q + 3'd1;
        if (element_q == 3'd2 || element_q == 3'd3) begin
          address_q <= 6'd63;
        end else begin
          address_q <= 6'd0;
        end
      end else if (step_address && descending) begin
        address_q <= address_q - 6'd1;
      end else if (step_address) begin
        address_q <= address_q + 6'd1;
      end
    end
  end

  // ==========================================================================
  // Macro access and compare
  // ==========================================================================

  // operation flops, one cycle after the sequence state
  logic       ren_q;
  logic       wen_q;
  logic [5:0] op_address_q;
  logic       op_value_q;

  always_ff @(posedge clk) begin
    if (stop) begin
      ren_q <= 1'b0;
      wen_q <= 1'b0;
    end else begin
      ren_q <= busy_q && op_read;
      wen_q <= busy_q && op_write;
    end
  end

  always_ff @(posedge clk) begin
    op_address_q <= address_q;
    op_value_q   <= op_value;
  end

  assign bist_ren   = ren_q;
  assign bist_raddr = op_address_q;
  assign bist_wen   = wen_q;
  assign bist_waddr = op_address_q;
  assign bist_wdata = {64{op_value_q}};

  // compare in the cycle after each read, when the macros drive the word
  logic        check_q;
  logic        expect_q;
  logic [13:0] mismatch;
  logic [13:0] fail_q;

  always_ff @(posedge clk) begin
    if (stop) begin
      check_q <= 1'b0;
    end else begin
      check_q <= ren_q;
    end
  end

  always_ff @(posedge clk) begin
    expect_q <= op_value_q;
  end

  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      mismatch[bank]     = byteq0_rdata[bank] != {64{expect_q}};
      mismatch[3 + bank] = byteq1_rdata[bank] != {64{expect_q}};
    end
    for (int bank = 0; bank < 4; bank++) begin
      mismatch[6 + bank]  = uopq0_rdata[bank] != {64{expect_q}};
      mismatch[10 + bank] = uopq1_rdata[bank] != {64{expect_q}};
    end
  end

  // Only a start clears the flags, because the TAP stops counting done at its
  // own start toggle but sees a reset only through the done synchronizer.
  always_ff @(posedge clk) begin
    if (start) begin
      fail_q <= 14'd0;
    end else if (check_q) begin
      fail_q <= fail_q | mismatch;
    end
  end

  assign bist_busy       = busy_q;
  assign bist_done       = done_q;
  assign bist_done_start = done_start_q;
  assign bist_fail       = fail_q;

endmodule
