// ============================================================================
// ICGx1_ASAP7_75t_L.sv : simulation model of the ASAP7 clock gate cell
// ============================================================================

module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  // enable latch, open while CLK is low
  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
