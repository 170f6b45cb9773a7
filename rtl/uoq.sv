// ============================================================================
// uoq.sv : instruction queue, micro-op queue and fetch steering top
// ============================================================================

module uoq #(
  parameter int HEAD_DEPTH = 12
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

endmodule
