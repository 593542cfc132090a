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

# DLY0 and DLY1 take the testbench's model, the PDK's with a cell fault that
# the memory test run switches on
[[macro]]
name  = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/sram_512x32_model.sv"]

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

# The TDO register takes TCK ahead of the TAP's tree
[[timing.offset]]
name   = ["u_core.u_jtag_tap.tdo_q_reg"]
reason = "the TDO register takes TCK from the pad through an inverter of its own, ahead of the TCK tree, since it launches on the falling edge into an output pad that takes 5 ns to drive the board's 10 pF within the 10 ns that the port budget leaves"

# The chain ends take core_clk from the spine, ahead of their region's tap.
# The flow picks them by place, so the names follow the run: 'make
# check-chain-ends' compares them with the clock tree stage's log.
[[timing.offset]]
name   = ["u_core.u_ofdm_buf.bank[7]_reg", "u_core.EQ2.read_q_reg"]
reason = "the registers at the ends of the scan chains are timed to the scan_out pins within the core period outside the shift mode, and the output pad takes 4.5 to 5 ns into the board's 10 pF, so each is clocked through a buffer of its own from the spine net ahead of its region's tap and the tap's balance buffers, over a nanosecond ahead of the register trees below the tap"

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
# Clock-domain crossings
# ----------------------------------------------------------------------------
# Link FIFO write pointer
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_tnr_rx.u_fifo.write_gray[*]_reg"]
reason = "cdc_fifo write pointer in Gray code, moved only by whole frames and registered a tuner cycle after the frame's last entry and its packet slot are written, so one bit changes per publish; u_write_sync (sync_2ff) on core_clk"

# Link FIFO read pointer
# Synthesis shares read_pointer[5] with the top Gray bit, which equals it.
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_tnr_rx.u_fifo.read_gray[*]_reg", "u_core.u_tnr_rx.u_fifo.read_pointer[5]_reg"]
reason = "cdc_fifo read pointer in Gray code, at most one step per core cycle; u_read_sync (sync_2ff) on tnr_clk"

# Link event toggles
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_tnr_rx.u_fifo.event_toggle[*]_reg"]
reason = "frame drop, frame error and packet error pulses cross as one toggle each, with each level held for a tuner cycle (over three core cycles); u_event_sync (sync_2ff) and an edge detector on core_clk"

# Gain code handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_tnr_agc_tx.request_reg", "u_core.u_tnr_agc_tx.acknowledge_reg"]
reason = "two-phase request and acknowledge toggles of tnr_agc_tx, each through its own sync_2ff: u_request_sync on tnr_clk, u_acknowledge_sync on core_clk"

# MBIST start and abort
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_jtag_tap.request_q_reg", "u_core.u_jtag_tap.abort_q_reg"]
reason = "four-phase start request, dropped by the TAP on the synchronized acknowledge, and the abort level; u_sync_control (sync_2ff) on core_clk. The TAP registers the abort from its next state and the ABORT bit being taken, so both change on one jtag_tck edge, and mbist judges the abort one core cycle after it first sees the request, so a cycle's difference in the two bits' resolution cannot start a run that an abort in the same word holds off, nor hold off one whose word clears the abort"

# MBIST status
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_mbist.acknowledge_q_reg", "u_core.u_mbist.done_q_reg", "u_core.u_mbist.busy_q_reg",
          "u_core.u_mbist.aborted_q_reg", "u_core.u_mbist.fail_q[*]_reg"]
reason = "start acknowledge, done, busy, aborted and the sticky per-macro fail flags, each a level through its own flop pair of u_sync_status (sync_2ff) on jtag_tck; the flags are final at least five core cycles before done rises"

# Link FIFO sample entries
[[crossing]]
scheme = "qualified"
from   = ["u_core.u_tnr_rx.u_fifo.g_entry[*].value[*]_reg"]
to     = ["u_core.u_crx.head_sample[*]_reg"]
reason = "FIFO words, written a tuner cycle before the write pointer publishes their frame, and rewritten only after the tuner side has seen the read pointer pass them (a frame starts only with room for all of it); the read select and link_pop follow from u_write_sync"

# Link FIFO packet slots
[[crossing]]
scheme = "qualified"
from   = ["u_core.u_tnr_rx.u_fifo.g_slot[*].valid_reg", "u_core.u_tnr_rx.u_fifo.g_slot[*].count[*]_reg",
          "u_core.u_tnr_rx.u_fifo.g_slot[*].addr[*]_reg", "u_core.u_tnr_rx.u_fifo.g_slot[*].data[*]_reg"]
to     = ["u_core.u_cfg_regs.packet_count[*]_reg", "u_core.u_cfg_regs.packet_addr[*]_reg",
          "u_core.u_cfg_regs.packet_data[*]_reg", "u_core.u_cfg_regs.sequence_busy_reg",
          "u_core.u_cfg_regs.sequence_index[*]_reg", "u_core.u_cfg_regs.u_latch_gate.u_cell.GATE"]
reason = "configuration packet slot of a frame group, written with the frame's publish a tuner cycle before the write pointer moves, and rewritten four frames later; cfg_regs takes it only at the start of a frame that the core sees as published, since link_pkt_valid needs the read count from u_write_sync"

# Gain code holding register
[[crossing]]
scheme = "qualified"
from   = ["u_core.u_tnr_agc_tx.hold[*]_reg"]
to     = ["u_core.u_tnr_agc_tx.word[*]_reg", "u_core.u_tnr_agc_tx.tnr_agc_q_reg"]
reason = "hold is loaded together with the request toggle and only once the previous request has been acknowledged, so it is still whenever the tuner side takes it; the take enable follows from u_request_sync"

# MBIST selection
[[crossing]]
scheme = "qualified"
from   = ["u_core.u_jtag_tap.select_q[*]_reg", "u_core.u_jtag_tap.quick_q_reg"]
to     = ["u_core.u_mbist.select_q[*]_reg", "u_core.u_mbist.quick_q_reg"]
reason = "SELECT and QUICK change at Update-DR only with no request pending, and stay still through the start handshake; mbist copies them on accept, which follows from the request out of u_sync_control. jtag_trst_n may clear them at any time, but it raises the abort with them, and a run so started stops before it reaches a macro"

# MBIST first-fail log
[[crossing]]
scheme = "qualified"
from   = ["u_core.u_mbist.log_valid_q_reg", "u_core.u_mbist.log_macro_q[*]_reg", "u_core.u_mbist.log_address_q[*]_reg",
          "u_core.u_mbist.log_background_q[*]_reg", "u_core.u_mbist.log_element_q[*]_reg",
          "u_core.u_mbist.log_operation_q_reg", "u_core.u_mbist.log_syndrome_q[*]_reg"]
to     = ["u_core.u_jtag_tap.dr_shift_q[*]_reg"]
reason = "held bus, final at least five core cycles before done rises and still while done is high; the TAP captures it only with the done out of u_sync_status high and no start handshake pending"

# Functional resets
[[crossing]]
scheme = "reset"
modes  = ["func", "mbist"]
from   = ["rst_n", "u_core.u_mbist.hold_q_reg"]
reason = "rst_n and the MBIST hold assert at once and release through rst_sync, two flops on each domain's own clock: core, func and host on core_clk, tuner on tnr_clk"

# TAP reset
[[crossing]]
scheme = "other"
modes  = ["func", "mbist"]
from   = ["jtag_trst_n"]
reason = "TRST of IEEE Std 1149.1, resetting only the TAP. In Test-Logic-Reset every TAP register's next state is its reset value, and the only step out (to Run-Test/Idle) changes state bit 0 alone, so a release at a jtag_tck edge ends in one of two legal states; the u_sync_status pairs resolve as synchronizers"

# Scan resets
# test_mode bypasses every rst_sync here, so the reset scheme has no structure to check.
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_n"]
reason = "with test_mode high rst_n resets every register and opens the reset clock gates directly, so scan shift cannot clear a domain; it is a tester pin in this mode, held high through shift and changed in capture only in cycles with no scan_clk edge, a rule of the pattern generation, so its recovery and removal against scan_clk need no timing"

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

[[allow]]
what   = "latch"
names  = ["scan_lockup_0"]
reason = "lockup latch ahead of the tuner registers on scan chain 0, open while the core clock is low, so that shift data reaches the later tuner clock half a period after its launch; it lies on the scan path only"

# ----------------------------------------------------------------------------
# Memory test with faulty macro models
# ----------------------------------------------------------------------------
[[extra_bench]]
top      = "mbist_log_tb"
files    = ["tb/jtag_driver.sv", "tests/extra/faulty_sram_256x64.sv", "tests/extra/faulty_sram_512x32.sv", "tests/extra/mbist_log_tb.sv"]
plusargs = ["+test=mbist_log"]

# ----------------------------------------------------------------------------
# Status packets during a discard, and the memory test's start and abort order
# ----------------------------------------------------------------------------
[[extra_bench]]
top      = "host_status_tb"
files    = ["tb/link_driver.sv", "tb/host_monitor.sv", "tests/extra/host_status_tb.sv"]
plusargs = ["+test=host_status"]

[[extra_bench]]
top      = "mbist_order_tb"
files    = ["tb/jtag_driver.sv", "tb/link_driver.sv", "tb/host_monitor.sv", "tests/extra/mbist_order_tb.sv"]
plusargs = ["+test=start_with_abort", "+test=start_clearing_abort", "+test=abort_tck_stopped_rti",
            "+test=abort_tck_stopped_tlr"]

# ----------------------------------------------------------------------------
# Power workload: the peak window of the workload run
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"
mode     = "func"
from_ns  = "busy_start_ns"
to_ns    = "busy_end_ns"
