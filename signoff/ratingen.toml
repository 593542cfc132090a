# ============================================================================
# ratingen.toml
# Sign-off configuration of the chip
# ============================================================================

include = "signoff/ratingen.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/synth/ratingen.v"
odb   = "build/flow/final/ratingen.odb"
gds   = "build/flow/final/ratingen.gds"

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
# Board loads on the output pads
# ----------------------------------------------------------------------------
[[timing.macro_pin]]
name   = ["u_pad_tnr_agc/pad", "u_pad_host_clk/pad", "u_pad_host_frame/pad", "u_pad_host_data_*/pad", "u_pad_jtag_tdo/pad", "u_pad_scan_out_*/pad"]
reason = "the 30 mA output pad's Liberty stops at about 2.6 pF, and the board budget is 10 pF on every output"

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# ----------------------------------------------------------------------------
# Power workload: the peak window of the workload run
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"
mode     = "func"
from_ns  = "busy_start_ns"
to_ns    = "busy_end_ns"
