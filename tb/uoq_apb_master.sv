// ============================================================================
// uoq_apb_master.sv : APB master for the register checks
// ============================================================================

module uoq_apb_master (
  input  logic        pclk,
  output logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  import uoq_model_pkg::*;

  localparam int  MOST_WAIT = 8;
  localparam real DRIVE_NS  = 2.0;

  bit     armed;
  int     longest;
  longint transfers;

  initial begin
    presetn   = 0;
    psel      = 0;
    penable   = 0;
    pwrite    = 0;
    paddr     = 0;
    pwdata    = 0;
    armed     = 0;
    longest   = 0;
    transfers = 0;
  end

  // apb_pready stays low while presetn is low
  always @(negedge pclk)
    if (armed && !presetn && pready)
      bench_fail($sformatf("apb_pready high while presetn is low at %0.3f ns", $realtime));

  always @(negedge presetn) begin
    psel    = 0;
    penable = 0;
  end

  function automatic void idle();
    psel    = 0;
    penable = 0;
  endfunction

  // ==========================================================================
  // One transfer
  // ==========================================================================

  // Signals change DRIVE_NS after the rising edge and are sampled at the
  // falling edge. A transfer under way when presetn falls is abandoned.
  task automatic transfer(input bit write, input bit [11:0] address, input bit [31:0] data,
                          output bit [31:0] read_data, output bit error, output bit abandoned);
    int access_cycles;
    read_data = 0;
    error     = 0;
    abandoned = 0;

    @(posedge pclk);
    #(DRIVE_NS);
    if (!presetn) begin
      abandoned = 1;
      return;
    end
    psel    = 1;
    penable = 0;
    pwrite  = write;
    paddr   = address;
    pwdata  = write ? data : 32'(0);

    @(posedge pclk);
    #(DRIVE_NS);
    if (!presetn) begin
      idle();
      abandoned = 1;
      return;
    end
    penable = 1;

    access_cycles = 0;
    forever begin
      @(negedge pclk);
      if (!presetn) begin
        idle();
        abandoned = 1;
        return;
      end
      access_cycles++;
      if (pready) begin
        read_data = prdata;
        error     = pslverr;
        break;
      end
      if (access_cycles >= MOST_WAIT) begin
        bench_fail($sformatf("apb_pready not high within %0d pclk cycles of the access phase (address %h) at %0.3f ns",
                             MOST_WAIT, address, $realtime));
        return;
      end
    end
    if (access_cycles > longest)
      longest = access_cycles;
    transfers++;

    @(posedge pclk);
    #(DRIVE_NS);
    idle();
  endtask

endmodule
