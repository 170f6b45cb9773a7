# ============================================================================
# uoq.sdc : clocks, port budgets and crossings of the uoq block
# ============================================================================

# The flow reads this file alone. Each sign-off mode sets the core period and
# its case analysis first, then sources this file.
if {![info exists core_period]} {
  set core_period 1111

  # scan_mode only holds the synchronized resets inactive for test, and its
  # paths through the core reset are false in operation, so the flow holds
  # it at 0 to keep them out of timing repair. scan_en stays free, so that
  # the shift paths still get hold repair.
  set_case_analysis 0 [get_ports scan_mode]
}

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name pclk -period 10000        [get_ports pclk]
create_clock -name tck  -period 40000        [get_ports tck]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Drivers, loads and derates
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load         5                                  [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The register file has a typical view only, so its arcs take 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ============================================================================
# Ports
# ============================================================================

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock  [at_mean_arrival pclk]
set tap_clock  [at_mean_arrival tck]

# ----------------------------------------------------------------------------
# clk: fetch, north edge
# ----------------------------------------------------------------------------

set fetch_inputs  [get_ports {fetch_valid fetch_thread fetch_epoch fetch_bytes
                              fetch_start fetch_end fetch_taken fetch_tag fetch_stall}]
set fetch_outputs [get_ports {fetch_ready fetch_pick fetch_reset}]

set_input_delay  {*}$core_clock -max 500 $fetch_inputs
set_input_delay  {*}$core_clock -min 0   $fetch_inputs
set_output_delay {*}$core_clock -max 500 $fetch_outputs
set_output_delay {*}$core_clock -min 0   $fetch_outputs

# ----------------------------------------------------------------------------
# clk: decoder windows and micro-ops, east edge
# ----------------------------------------------------------------------------

set window_outputs [get_ports {dec_valid dec_window dec_thread dec_epoch dec_len dec_taken dec_tag}]
set uop_inputs     [get_ports {uop_valid uop_data uop_thread uop_epoch}]

set_output_delay {*}$core_clock -max 390 $window_outputs
set_output_delay {*}$core_clock -min 0   $window_outputs
set_input_delay  {*}$core_clock -max 390 $uop_inputs
set_input_delay  {*}$core_clock -min 0   $uop_inputs

# ----------------------------------------------------------------------------
# clk: rename slots and redirects, south edge
# ----------------------------------------------------------------------------

set rename_outputs [get_ports {ren_valid ren_slot ren_reset}]
set south_inputs   [get_ports {ren_credit redir_valid redir_thread}]

set_output_delay {*}$core_clock -max 560 $rename_outputs
set_output_delay {*}$core_clock -min 0   $rename_outputs
set_input_delay  {*}$core_clock -max 610 $south_inputs
set_input_delay  {*}$core_clock -min 0   $south_inputs

# ----------------------------------------------------------------------------
# clk: scan, west edge
# ----------------------------------------------------------------------------

# 40% of the core period in every mode, 4 ns in shift
set scan_budget  [expr {0.4 * $core_period}]
set scan_inputs  [get_ports {scan_en scan_mode scan_in}]
set scan_outputs [get_ports {scan_out}]

set_input_delay  {*}$core_clock -max $scan_budget $scan_inputs
set_input_delay  {*}$core_clock -min 0            $scan_inputs
set_output_delay {*}$core_clock -max $scan_budget $scan_outputs
set_output_delay {*}$core_clock -min 0            $scan_outputs

# ----------------------------------------------------------------------------
# pclk: APB, west edge, 40% of the period
# ----------------------------------------------------------------------------

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr}]

set_input_delay  {*}$apb_clock -max 4000 $apb_inputs
set_input_delay  {*}$apb_clock -min 0    $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# tck: TAP, west edge, 40% of the period
# ----------------------------------------------------------------------------

# tap_tdo leaves on the falling edge and the next device samples it on the
# rising one, so its output delay stays on the rising edge
set tap_inputs  [get_ports {tap_tms tap_tdi}]
set tap_outputs [get_ports {tap_tdo tap_tdo_en}]

set_input_delay  {*}$tap_clock -max 16000 $tap_inputs
set_input_delay  {*}$tap_clock -min 0     $tap_inputs
set_output_delay {*}$tap_clock -max 16000 $tap_outputs
set_output_delay {*}$tap_clock -min 0     $tap_outputs

# ============================================================================
# Crossings
# ============================================================================

# In functional and BIST operation clk and pclk are asynchronous, and every
# crossing between them is a two-flop synchronizer or data held behind a
# toggle handshake. Each direction is bounded to one core period, which keeps
# the skew between bits well inside the handshake, and has no hold check.
if {![info exists shift_clocks_related]} {
  set_max_delay  $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
  set_false_path -hold                              -from [get_clocks pclk] -to [get_clocks clk]
  set_max_delay  $core_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
  set_false_path -hold                              -from [get_clocks clk]  -to [get_clocks pclk]
}

# D inputs of the registers on one clock
proc functional_inputs {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -data_pins] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend pins $pin
    }
  }
  return $pins
}

# In shift the tester drives clk and pclk from one 100 MHz source on the same
# edge, so each chain's step between them, from its lockup latch into a scan
# input, is timed for setup and hold. The crossings' functional paths end on
# D inputs, which no scan flop samples while scan_en is high, so they keep
# the bound above with no hold check.
if {[info exists shift_clocks_related]} {
  # Functional crossings in shift: one period each way, no hold check
  set_max_delay  $core_period -ignore_clock_latency -from [get_clocks pclk] -to [functional_inputs clk]
  set_false_path -hold                              -from [get_clocks pclk] -to [functional_inputs clk]
  set_max_delay  $core_period -ignore_clock_latency -from [get_clocks clk]  -to [functional_inputs pclk]
  set_false_path -hold                              -from [get_clocks clk]  -to [functional_inputs pclk]
}

# tck is asynchronous in every mode
set_max_delay  $core_period -ignore_clock_latency -from [get_clocks tck]  -to [get_clocks clk]
set_false_path -hold                              -from [get_clocks tck]  -to [get_clocks clk]
set_max_delay  $core_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks tck]
set_false_path -hold                              -from [get_clocks clk]  -to [get_clocks tck]

# The resets assert asynchronously and are released through reset
# synchronizers (trst_n clears the TAP directly), so they take the same bound
set_max_delay  $core_period -ignore_clock_latency -from [get_ports {rst_n presetn trst_n}]
set_false_path -hold                              -from [get_ports {rst_n presetn trst_n}]
