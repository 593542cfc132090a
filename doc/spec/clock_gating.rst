12. Clock gating
================

Register banks that load in a small part of the cycles are clocked through a ``clk_gate`` and have no feedback
multiplexer. The plan below was chosen from the bank power table of the eight-station workload (power record of
release 1.1), in which the clock network and the flip-flops took 78.8 of 101.6 mW and most banks outside
``cfg_regs``, the link FIFO and the back end were clocked in every cycle.

12.1 Rules
----------

A bank, or a group of banks with one load condition, gets a gate when its load fraction in the workload's power window
is below 0.6 and it holds at least four flip-flops. The gate's clock pin draws about 1.5 uW at 119.07 MHz and its
area (30.8 um2) equals about two feedback multiplexers, so four flip-flops pay for it in power and area at any load
fraction below 0.6. Narrower banks, and banks that load in 60% of the cycles or more, stay on the free clock with
their feedback multiplexer.

Every new gate follows the same form:

- The enable is the bank's load condition as the RTL wrote it, computed from flip-flop outputs of the same clock in
  the cycle before the loading edge, and the gate's latch holds it while the clock is high. Most enables are a valid
  bit or a station decode. Some reach across units through three to five levels of logic (``rot_valid`` from
  ``hrg``, the CIC's ``run_now``, the back end's hand-shakes through ``buffer_stall``), exactly as the feedback
  multiplexers' selects did before, and STA times each of them at the gate.
- The test enable is ``scan_en``. Shift clocks every gated flip-flop. In capture, with ``scan_en`` low, a gated bank
  loads exactly when its functional enable is high, as the feedback multiplexer made it do before. The existing
  gates of ``cfg_regs``, the link FIFO, the packet store and the back end keep ``test_mode`` as their test enable.
- The gated bank keeps its reset, which is asynchronous in every gated bank. The enable of a gate in front of a bank
  with a reset also holds while that reset is asserted, as the gates of ``cfg_regs`` do, so that the bank is clocked
  in reset. A reset that is low from time zero has no falling edge, and the simulators then set a flip-flop to its
  reset value only on a clock edge.
- A per-station array (one word for each of the eight stations, written one station at a time) gets one gate for
  each station, enabled by the write condition and the station decode.

A pipeline without valid bits gets one where a pipeline stage holds data that is read only in known cycles. Each
stage then loads only when the stage before it holds a valid operation, and the stage's value is unchanged in the
other cycles. The consumers read a stage only in the cycle in which an operation that they issued reaches it, so the
values they read are those of the ungated pipeline. The lockstep check of section 12.6 compares every port against
release 1.1's RTL in every cycle.

12.2 Gates by unit
------------------

The gates and their enables are listed below by unit. Activity is the fraction of core_clk cycles in which the gate
opens over the workload's power window, as the enable activity tool measured the load conditions on release 1.1's
RTL (the read captures from the macros' read enables in the sign-off activity). The figures for a per-station gate
are for one station. A bank that loads in several cycles of a sequence gets one gate for each load condition.

=================  ==============================================  =====  =====  ==========================================  ========
Unit               Banks                                           Flops  Gates  Enable                                      Activity
=================  ==============================================  =====  =====  ==========================================  ========
crx                ``head_sample``, ``env_sample``                 48     2      ``link_pop``, ``v_issue``                   0.050
crx_cordic         operand and 17 stage registers (x, y, z)        1,074  18     valid bit of the stage before               0.20
crx_loop           stages 1 to 4, ``head_phase``                   284    5      ``loop_job``, ``s1_valid``, ``s2_valid``,   0.050
                                                                                 ``s3_valid``, ``head_job``
crx_loop           ``lock_count``, ``freq``, ``phase`` per         496    24     stage valid and station (``phase`` also     0.0063
                   station                                                       ``s4_enable``)
crx_agc            stage 1, stage 2                                101    2      ``loop_job``, ``s1_valid``                  0.050
crx_agc            ``gain`` per station                            128    8      ``s2_valid``, ``s2_active`` and station     0.0063
crx_sched          job records; ``sample_count`` and               124    9      ``slot_end``; ``loop_job`` and station      0.053,
                   ``sample_wrapped`` per station                                                                            0.0063
hrg_fir            ``partial`` ring and job registers;             472    3      ``start``, ``acc_last``, ``sum_valid``      0.050
                   ``lane_sum``; ``fir_out``
hrg_cic            job, running sums, operands, integrators,       499    11     the register's own write cycle of the CIC   0.003 to
                   combs, hold, decimator                                        sequence                                    0.21
hrg_regen          ``y_i``, ``y_q``                                36     1      ``difference_now``                          0.050
sram wrappers      read capture ``dout`` of DLY0, DLY1, FFT0 to    576    10     ``read_q``, a read issued at the edge       0.0005 to
                   FFT3, EQ0 to EQ3                                              before                                      0.26
ofdm_buf           ``position``, ``number``; saved parameters      360    16     sample of the station; queue entry of the   < 0.001
                   (per station)                                                 station
ofdm_buf           input, job, merge and port registers            184    5      their load conditions                       0.0001 to
                                                                                                                             0.16
host_tx            ``shift``, ``crc``, ``remaining``,              166    5      their load conditions                       0.05 to
                   ``nibble_q``, timer                                                                                       0.13
host_tx            ``agc_copy``, ``status_sequence``, error        104    5      their strobes and events                    < 0.007
                   counters
tnr_agc_tx         ``hold``                                        48     1      gain update with the hand-shake idle        0.006
mbist              controller; each of the three stage groups      383    4      MBIST busy, or a change of the              0 in
                                                                                 synchronized request or abort               function
fft                operand fields, twiddles, sums, accumulator     303    15     ``be_busy`` and the bank's condition        0.04 to
                                                                                                                             0.15
eq                 inputs, work, magnitude, noise, port            248    8      ``be_busy`` and the bank's condition        0.017 to
                   registers, carrier, step                                                                                  0.21
dmap               carrier inputs, accumulators, outputs, step,    201    9      ``be_busy`` and the bank's condition        0.009 to
                   queue                                                                                                     0.22
=================  ==============================================  =====  =====  ==========================================  ========

The table adds 161 gates, which clock 5,835 flip-flops, to the 151 of ``cfg_regs``, the link FIFO, the packet store
and the back end. The valid bits of the CORDIC pipeline and the read-capture enables (27 flip-flops) run on the free
clock, because
a valid bit on its own stage's gated clock could never clear. A back-end bank is gated from core_clk, not from the
back-end clock, so that no gate drives another gate. Its enable holds in reset by the rule of section 12.1, so that
the back end is clocked in reset as section 8.13 requires. The read capture's enable is a flip-flop
beside the wrapper, set by a functional or a BIST read at the edge before. The macro's output changes only on a read
(the kit's SRAM model writes its output register only when A_REN is high), so the capture holds the same value as
before in every cycle. That flip-flop has no reset, like the capture itself, because the capture must run while
MBIST holds the functional reset. The MBIST controller and each of its three stage groups, which lie in different
channels, get a gate each. Their enable is high from the acceptance of a start until done, and in each cycle in which
the synchronized request or abort changes, so that the drain after the last operation, the release of A_BIST_EN and
the hold, and an abort all run as before.

These banks stay on the free clock:

=====================================  =====  ==================================================================
Bank                                   Flops  Reason
=====================================  =====  ==================================================================
``hrg_fir`` lane 0 ``history``         208    a delay line that shifts in each of a job's 19 cycles (0.95)
``hrg_mac`` accumulators and products  about  load in 95% of the cycles
                                       250
``hrg_fir`` sequencer                  about  loads in 95% of the cycles
                                       30
ENV read capture                       64     the FIR reads 12 words a job, 0.60 of the cycles
``tnr_agc_tx`` ``word`` (tnr_clk)      48     a gate would lengthen the tuner tree's branch to ``tnr_agc_q``
                                              beyond the 3.5 ns insertion budget, for 0.13 mW
``tnr_rx`` assembly and CRC, the       about  tuner-side logic under the same insertion budget, and the FIFO's
``cdc_fifo`` read pointer              44     Gray pointer feeds a synchronizer; together under 0.1 mW
``crx_sched`` ``slot_cycle``           5      a counter that moves in every cycle
``jtag_tap`` data registers            119    jtag_tck is stopped in function, saving under 0.1 mW
reset synchronizers                    8      must run in reset
CORDIC valid bits, capture enables     about  their own stage's gate could not clear them
                                       30
=====================================  =====  ==================================================================

The ``cfg_regs`` packet latch and the ``tnr_rx`` pending packet register already run on gated clocks.

12.3 Clock tree
---------------

Every new gate takes its clock from the tap of its region's tree beside the region's register tap, as the existing
gates do, and the tree builder builds a tree below each gated net. The gated and free trees of a region are
balanced to the same insertion by the tap balance of the clock tree stage. The gate adds its own delay
(about 0.15 ns at the slow corner) to its branch, which the balance absorbs in the free branches. A gate whose bank
lies in two channels is moved into the west strip between them and drives a buffer at the west end of each, as the
existing rule of the floorplan document (section 5) does, so that no clock net has pins on both sides of a band.
A scan chain never ends on a gated register, because the chain's last register hangs on its region's tap for the
scan_out timing, and a gated register moved there would load in every cycle.

12.4 Timing
-----------

STA times each gate's enable against the gate's clock pin (the library's clock-gating setup and hold on
``sg13g2_slgcp_1``) in every mode and corner. The gate's clock arrives before its flip-flops' clocks by the depth of
the tree below it, so the enable path has about 0.5 ns less than a flip-flop path from the same launch. Enables that
follow the rules of section 12.1 have at least 5 ns of the 8.398 ns period to spare at the slow corner. In shift and
capture ``scan_en`` reaches every new gate, and it is timed as it is at the flip-flops' scan enable pins.

12.5 Reset, MBIST and errors
----------------------------

In reset every new gate in front of a bank with a reset is open, and the gated banks are reset asynchronously. The
gates of banks without a reset (the CORDIC stages, the FIR ring, the CIC integrators and combs, the read captures)
follow their enables, which come from flip-flops in reset. While MBIST owns the macros the core, tuner and host-output
domains are held in reset, so their banks with a reset are clocked and hold their reset values, and the banks
without one are not clocked. The read captures open on every BIST read, and the MBIST controller's gates stay open
from the start to done and on every change of the request or abort, so the drain, the release and an abort run as
before. On MBIST exit or abort the held units leave reset as before. The link's error paths (a cut or failed packet,
a lost frame) change no enable of a gated bank outside ``tnr_rx`` and ``host_tx``. The error counters of ``host_tx``
are gated by their own events, so each error still adds one in the cycle in which it did before.

12.6 Verification
-----------------

Each unit keeps its function cycle for cycle. The locked testbench (all eleven runs), gate-level simulation of the
synthesized and final netlists, the equivalence check, the four-state reset check, the shift simulation and the
MBIST checks are rerun unchanged. An own lockstep check runs every testbench run against a model made of release
1.1's RTL and compares every output port in every half cycle and every macro input on its clock edge.

12.7 Expected power
-------------------

The expected power is computed bank by bank from the power table of release 1.1. A closed gate is taken to leave a
flip-flop its leakage only (0.13 uW, as the gated banks of ``cfg_regs`` draw), and to stop the leaf buffers below it
in the same share of cycles. The trunk and the upper tree (16.5 of the 39.5 mW of the clock network) are taken to
stay, and each gate adds 1.5 uW. On these terms the plan saves 40.4 mW, which gives about 61 mW for the chip at the
workload and about 38 mW for the clock network and the flip-flops together. The saving by group is listed in the power
record of release 1.1 (bank table).
