# ============================================================================
# uoq_block.toml : sign-off settings shared by every layout of the block
# ============================================================================

# Modes, budgets, crossings, macros, power, scan and structure hold for the
# routed block and for each release's hand-off. Each configuration adds its
# own design description, files and comparison.

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/uoq_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/uoq_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/uoq_mbist.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# The specification's budgets in every mode, and those that the limits leave
# out (ren_credit, ren_reset, the fetch outputs and the scan ports)
[[timing.port]]
name      = "fetch_*"
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "dec_*"
output_ns = [0.0, 0.39]

[[timing.port]]
name     = "uop_*"
input_ns = [0.0, 0.39]

[[timing.port]]
name      = "ren_*"
input_ns  = [0.0, 0.61]
output_ns = [0.0, 0.56]

[[timing.port]]
name     = "redir_*"
input_ns = [0.0, 0.61]

[[timing.port]]
name       = "scan_*"
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# ============================================================================
# Crossings
# ============================================================================

# Synthesis names a register that drives a module output after that output
# (u_mbist.bist_active holds bist_select_q)

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request_q*", "u_apb.ack_q*", "u_tap.bist_select*", "u_tap.bist_start*",
          "u_mbist.bist_active*", "u_mbist.bist_busy*", "u_mbist.bist_done*"]
reason = "APB request and acknowledge toggles, BIST select and start from the TAP, BIST status to the TAP, each into a uoq_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.write_q*", "u_apb.word_q*", "u_apb.wdata_q*",
          "u_apb.answer_error_q*", "u_apb.answer_rdata_q*", "u_mbist.bist_fail*"]
reason = "APB request and answer held while their toggle crosses, BIST fail flags changed only by a run, which the TAP masks from its own start toggle until the engine returns that toggle with done"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
to     = ["u_tap.*"]
reason = "IEEE 1149.1 resets the TAP controller and registers directly, and the set_max_delay brings the release to them within one core period"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn", "trst_n"]
to     = ["*_sync.stage*"]
modes  = ["func"]
reason = "asynchronous assertion, released through a uoq_reset_sync in each clock domain that uses the reset"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn", "trst_n"]
to     = ["*_sync.stage*"]
modes  = ["shift", "mbist"]
reason = "the same synchronizers in the test modes, where scan_mode forces only their outputs"

# ============================================================================
# Macros
# ============================================================================

# Timed and analysed by the flow's copy of the kit's Liberty without its
# placeholder power groups, so that each macro counts only macro_mw
[[macro]]
name  = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.v"]
lib   = "build/flow/lib/fakeregfile_64x64.lib"

# ============================================================================
# Power
# ============================================================================

[power]
workload = "test=workload"
mode     = "func"
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"

# Supply enters only at the package bumps (views/uoq_bumps.txt): five
# points along each M9 strap of the pad's net that lies wholly under the
# 16 um pad, printed by 'make bumps'
sources.VDD = [["M9", 23.4375, 19.000], ["M9", 23.4375, 22.000], ["M9", 23.4375, 25.000],
               ["M9", 23.4375, 28.000], ["M9", 23.4375, 31.000], ["M9", 29.6875, 19.000],
               ["M9", 29.6875, 22.000], ["M9", 29.6875, 25.000], ["M9", 29.6875, 28.000],
               ["M9", 29.6875, 31.000], ["M9", 123.4375, 19.000], ["M9", 123.4375, 22.000],
               ["M9", 123.4375, 25.000], ["M9", 123.4375, 28.000], ["M9", 123.4375, 31.000],
               ["M9", 129.6875, 19.000], ["M9", 129.6875, 22.000], ["M9", 129.6875, 25.000],
               ["M9", 129.6875, 28.000], ["M9", 129.6875, 31.000], ["M9", 73.4375, 69.000],
               ["M9", 73.4375, 72.000], ["M9", 73.4375, 75.000], ["M9", 73.4375, 78.000],
               ["M9", 73.4375, 81.000], ["M9", 79.6875, 69.000], ["M9", 79.6875, 72.000],
               ["M9", 79.6875, 75.000], ["M9", 79.6875, 78.000], ["M9", 79.6875, 81.000],
               ["M9", 173.4375, 69.000], ["M9", 173.4375, 72.000], ["M9", 173.4375, 75.000],
               ["M9", 173.4375, 78.000], ["M9", 173.4375, 81.000], ["M9", 179.6875, 69.000],
               ["M9", 179.6875, 72.000], ["M9", 179.6875, 75.000], ["M9", 179.6875, 78.000],
               ["M9", 179.6875, 81.000]]
sources.VSS = [["M9", 70.3125, 19.000], ["M9", 70.3125, 22.000], ["M9", 70.3125, 25.000],
               ["M9", 70.3125, 28.000], ["M9", 70.3125, 31.000], ["M9", 76.5625, 19.000],
               ["M9", 76.5625, 22.000], ["M9", 76.5625, 25.000], ["M9", 76.5625, 28.000],
               ["M9", 76.5625, 31.000], ["M9", 20.3125, 69.000], ["M9", 20.3125, 72.000],
               ["M9", 20.3125, 75.000], ["M9", 20.3125, 78.000], ["M9", 20.3125, 81.000],
               ["M9", 26.5625, 69.000], ["M9", 26.5625, 72.000], ["M9", 26.5625, 75.000],
               ["M9", 26.5625, 78.000], ["M9", 26.5625, 81.000], ["M9", 120.3125, 69.000],
               ["M9", 120.3125, 72.000], ["M9", 120.3125, 75.000], ["M9", 120.3125, 78.000],
               ["M9", 120.3125, 81.000], ["M9", 126.5625, 69.000], ["M9", 126.5625, 72.000],
               ["M9", 126.5625, 75.000], ["M9", 126.5625, 78.000], ["M9", 126.5625, 81.000]]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable", "apb_pwdata[9]",
          "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]",
          "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]",
          "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]",
          "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]",
          "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
          "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
          "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]",
          "apb_pwdata[31]"]
reason = "the APB port ignores address bits 1:0, apb_penable and write data above the widest field (bit 8)"

[[allow]]
what   = "constant_output"
names  = ["apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]",
          "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]",
          "apb_prdata[31]"]
reason = "no register field reaches above bit 24, so these read data bits are always 0"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from one clock to another"

# ============================================================================
# Committed views
# ============================================================================

# The bump view is generated from the die and keep-out by flow/bumps.tcl;
# make check-bumps writes a fresh copy beside the flow's results
[[rebuilt]]
committed = "views/uoq_bumps.txt"
built     = "build/flow/uoq_bumps.txt"
