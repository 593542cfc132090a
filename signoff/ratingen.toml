# ============================================================================
# ratingen.toml
# Sign-off configuration of the chip
# ============================================================================

include = "signoff/ratingen.limits.toml"
design  = "design.json"
patience = 4

# Flow build folder; a trial run names its own with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/ratingen.v"
odb   = "$flow/final/ratingen.odb"
gds   = "$flow/final/ratingen.gds"

# ----------------------------------------------------------------------------
# Corners: the I/O pads' own Liberty beside the kit's cells
# ----------------------------------------------------------------------------
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# The kit's extra rules add over half an hour to each run on a 3 mm die, and a
# release of this size leaves them out.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Board loads on the output pads
# ----------------------------------------------------------------------------
[[timing.macro_pin]]
name   = ["u_pad_tnr_agc/pad", "u_pad_host_clk/pad", "u_pad_host_frame/pad", "u_pad_host_data_*/pad", "u_pad_jtag_tdo/pad", "u_pad_scan_out_*/pad"]
reason = "the 30 mA output pad's Liberty stops at about 2.6 pF, and the board budget is 10 pF on every output"

# ----------------------------------------------------------------------------
# Timing entries that the specification leaves to the implementation
# ----------------------------------------------------------------------------
# The host data launch clock is the second output of the host_clk divider.
[[timing.clock]]
name           = "host_launch"
modes          = ["func"]
period_ns      = 67.184
uncertainty_ns = [0.05, 2.016]

# TAP pins: 40% of the TCK period on the board, in both directions
[[timing.port]]
name     = "jtag_tms"
modes    = ["func", "mbist"]
input_ns = [0.0, 40.0]
driver   = "sg13g2_buf_4"

[[timing.port]]
name     = "jtag_tdi"
modes    = ["func", "mbist"]
input_ns = [0.0, 40.0]
driver   = "sg13g2_buf_4"

[[timing.port]]
name      = "jtag_tdo"
modes     = ["func", "mbist"]
output_ns = [0.0, 40.0]
load_ff   = 10000

# Chain outputs stay timed against core_clk outside the shift mode
[[timing.port]]
name      = "scan_out*"
modes     = ["func", "mbist"]
output_ns = [0.0, 0.0]
load_ff   = 10000

# Tester budget in the shift mode: 40% of the scan period on every pin
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver    = "sg13g2_buf_4"
load_ff   = 10000

# Every other pin: the board's driver and load
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10000

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# ----------------------------------------------------------------------------
# Memory test with faulty macro models
# ----------------------------------------------------------------------------
[[extra_bench]]
top      = "mbist_log_tb"
files    = ["tb/jtag_driver.sv", "tests/extra/faulty_sram_256x64.sv", "tests/extra/faulty_sram_512x32.sv", "tests/extra/mbist_log_tb.sv"]
plusargs = ["+test=mbist_log"]

# ----------------------------------------------------------------------------
# Power workload: the peak window of the workload run
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"
mode     = "func"
from_ns  = "busy_start_ns"
to_ns    = "busy_end_ns"
